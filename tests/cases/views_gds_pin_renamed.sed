# fails: label
# edits: tseq.lef
# The trigger output renamed in the LEF alone
s/^\(  PIN\|  END\) trig_out$/\1 trig_output/
