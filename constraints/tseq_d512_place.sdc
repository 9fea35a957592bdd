# The 512-group derivative before its clock tree: the capture macros' clock
# is planned 1.0 ns early (the tree then takes it from an earlier point of
# their branch), so placement and its repair see the same offset
set_clock_latency -1.0 [get_pins {u_capture*/A_CLK u_capture*/A_BIST_CLK}]
