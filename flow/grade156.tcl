# Settings of the 156.25 MHz grade (6.4 ns core clock), read after the
# release's by the grade's build alone (GRADE_SETTINGS). Release 1.0's and
# 1.1's layouts never read this file. runs/grade156.rst records the runs
# named here.

# The grade's functional and self-test constraints at 6.4 ns; shift mode is
# the release's, since the tester's 40 ns clock is the same
set sdc_func constraints/tseq156_func.sdc
set sdc_bist constraints/tseq156_bist.sdc
if {[info exists modes]} {
  set modes [list func $sdc_func shift $sdc_shift bist $sdc_bist]
}

# These are the settings of run G2, the best routed layout of the grade's
# attempts. Run G3 changed four of them (placement aim 1.5 ns, lane clocks
# held by a threshold of 0.15 ns, repair rounds past a worse round, delay
# cells at the root of clk); its clock tree came out 0.45 ns later than
# G2's, hold repair on the global routes took 2,562 buffers against G2's
# 1,143, and it left -2.826 ns of setup and -0.284 ns of hold there, against
# G2's -2.387 and +0.007 ns, so it was stopped before detailed routing.

# Setup repair on the placement aims 1.2 ns past zero. Release 1.0's map
# address paths (runs/clean-rebuild.rst, F1 to F5) lost about 0.9 ns from
# the placement's estimate to the extracted layout: the clock tree's skew,
# hold buffers at the SRAM pins and longer, heavier wires, charged by small
# gates. With this aim the repair sizes and buffers those gates while the
# cells can still move (placement trials GP1 to GP9: a margin of 0.9 left
# the worst lane's address 1.09 ns and 1.2 left 1.31 ns, for 0.2% more cell
# area; buffering every net over 150 um, a higher price of area for period
# or a higher repair effort gained nothing more).
set place_repair_args {-setup_margin 1.2}

# After the tree, repair aims at 0.6 ns, the part of that loss still to come
# from routing and extraction
set cts_setup_margin 0.6

# SRAM clocks (design review S1). No SRAM clock comes later than the tree
# gives it, so no delay cell goes in front of one; a clock moves earlier only
# where a side keeps under 0.3 ns at the tree, which takes the capture reads
# (0.72 ns for wire and setup at 6.4 ns; -0.08 to +0.14 ns at G2's tree),
# and only if its inputs and its read together keep both margins. In G2 this
# also moved lane 2's clock 0.40 ns earlier (read 0.268 ns, inputs 1.322 ns),
# which left its address 0.56 ns at the tree; the other lanes keep theirs.
set sram_clock_late_max 0.0
set sram_balance_below_cts 0.30
set sram_move_needs_sum 1

# On the global routes, repair aims at 0.6 ns: extraction read release 1.0's
# routed layout 0.52 ns slower than the global routes' estimate after that
# repair (+0.546 ns on the routes, +0.022 ns extracted).
set route_setup_margin 0.60

# On the extracted wires, repair goes on until the setup margin is reached,
# not only zero: release 1.0's rounds stopped at +0.034 ns by their own
# extraction, under the 0.05 ns margin. In G2 the rounds gave -0.247,
# +0.040 and -0.043 ns and stopped after the third.
set eco_setup_goal 0.05
set eco_rounds 4

# The last misses are mended by a timing ECO on the routed database
# (flow/eco_timing.tcl), sizing only: G2's routed layout missed by 0.042 ns
# (0.007 ns at sign-off) on one map address, through an inv_1 driving
# 0.189 pF, a nand4_1 driving 0.054 pF and an or3_1 driving 0.129 pF.
set final_from eco_timing
set eco_timing_margin 0.05

# Clock insertion (design review S4): G2's tree gives clk a mean insertion
# 0.27 ns earlier than release 1.1's at the slow corner; the tree is left
# as built and doc/integration.rst gives the grade's balance.
