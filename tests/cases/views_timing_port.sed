# fails: port
# edits: tseq_slow_1p08V_125C.lib
# The trigger output renamed in the model alone
s/^\( *pin("\)trig_out")/\1trig_output")/
