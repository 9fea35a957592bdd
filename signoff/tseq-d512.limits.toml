# Trigger sequencer tseq, 512-group capture derivative: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half.
cells = 62000

[limits]
# The drop limit is 2% per rail at 1.25 times the workload's power. Static drop is linear in current, so 2% / 1.25 at the workload's own power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Sample bus, west
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.55]

# Capture link, east
[[timing.port]]
name = "cap_data*"
modes = ["func", "bist"]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "cap_valid"
modes = ["func", "bist"]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "cap_ready"
modes = ["func", "bist"]
input_ns = [0.0, 2.8]

# Trigger, north
[[timing.port]]
name = "trig_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.85]

# Control ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 16.0]

# Scan shift at 25 MHz: every other port gets 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: the workload run prints 'FIGURE groups_per_cycle X', groups processed by the state register per core cycle while smp_valid is held high
[[goal]]
figure = "bench_groups_per_cycle"
min = 1.0

# Trigger latency: every run that triggers prints 'FIGURE trigger_latency_cycles N'
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 9

# Outline, fixed at RTL freeze: the measured standard-cell area at 46% utilization and 3:2 gives a die of 1,550.40 x 2,325.60 um
[[goal]]
figure = "die_area_um2"
max = 3606000
