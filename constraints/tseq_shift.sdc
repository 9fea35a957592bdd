# tseq constraints, scan shift

# Clocks
# The tester drives clk and ring_clk from one scan clock in the same phase,
# so paths between them, such as chains that cross at a lockup latch, are
# timed as ordinary paths.
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name ring_clk -period 40.0 -waveform {0 20} [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Control ring, north
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Every other port, 40% of the shift period
# The tester moves the resets in step with the scan clock, and in test mode
# they reach the register clears directly, so they are timed like data.
set core_inputs [get_ports {smp_* cap_ready rst_n scan_en test_mode scan_in*}]
set core_outputs [get_ports {cap_data* cap_valid trig_* scan_out*}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
