# fails: outline
# edits: tseq.lef
# Width and height exchanged
s/^\(  SIZE\) \([^ ]*\) BY \([^ ]*\) ;/\1 \3 BY \2 ;/
