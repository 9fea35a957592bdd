# tseq constraints, memory self-test, 156.25 MHz grade

# Clocks
create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan and reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Self-test port only
# The memories' port checks are conditional on A_MEN and A_BIST_MEN, while
# A_BIST_EN has no arc, so the functional port is switched off at A_MEN. The
# self-test bench tests/mbist/tseq_mbist_tb.sv, run by make sim-netlist, fails
# if any A_MEN is not low from just before A_BIST_EN rises to just after it
# falls. Functional mode keeps both ports checked, because the layout repairs
# against that mode alone.
set_case_analysis 0 [get_pins -hierarchical */A_MEN]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Sample bus, west
set_input_delay {*}$core_clock -max 4.55 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports smp_*]

# Capture link, east
set_output_delay {*}$core_clock -max 3.15 [get_ports {cap_data* cap_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cap_data* cap_valid}]
set_input_delay {*}$core_clock -max 2.8 [get_ports cap_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cap_ready]

# Trigger, north
set_output_delay {*}$core_clock -max 3.85 [get_ports trig_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports trig_*]

# Control ring, north
set_input_delay {*}$ring_clock -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Clock crossings
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable by the ring handshake, so the paths
# between the two domains are bounded to one core period instead of timed
# against an edge, and their hold checks are dropped.
# At 6.4 ns: a word staged by the ring node is held while the request is up,
# and the core takes it two core cycles after the request reaches its first
# synchronizer stage (12.8 ns); an answer is held until the request falls,
# which the node sees two ring cycles (80 ns) after the acknowledge. One core
# period, 6.4 ns, therefore still bounds every crossing with room, and it is
# under the specification's 7.0 ns bound.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n come from the board without a clock and only clear
# the reset synchronizers here, so their paths get the same bound as the
# crossings and no hold check.
# At 6.4 ns: the clears of the two-stage reset synchronizers must settle
# within the core cycle in which the release is sampled, so one core period,
# 6.4 ns, is the bound, under the specification's 7.0 ns.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
