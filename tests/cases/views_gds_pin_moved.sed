# fails: pin
# edits: tseq.lef
# The sample-valid pin moved from the west edge to the south edge
/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT  \([^ ]*\) \([^ ]*\) \([^ ]*\) \([^ ]*\) ;/RECT  \2 \1 \4 \3 ;/
