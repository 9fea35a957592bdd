# fails: sdc
# edits: tseq_func_model.sdc
# A sample-bus budget that the block's SDC does not have
s/-max 4.55 \[get_ports smp_\*\]/-max 4.0 [get_ports smp_*]/
