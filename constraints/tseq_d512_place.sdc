# The 512-group derivative before its clock tree: the capture macros' clock
# is planned 0.8 ns early and their read registers' clock 0.4 ns late (the
# tree stage then builds both, flow/d512_clocks.tcl), so placement and its
# repair see the same offsets
set_clock_latency -0.8 [get_pins {u_capture*/A_CLK u_capture*/A_BIST_CLK}]
set_clock_latency 0.4 [get_pins {u_capture.cap_q*/CLK}]
