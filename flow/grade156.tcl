# Settings of the 156.25 MHz grade (6.4 ns core clock), read after the
# release's by the grade's build alone (GRADE_SETTINGS). Release 1.0's and
# 1.1's layouts never read this file.

# The grade's functional and self-test constraints at 6.4 ns; shift mode is
# the release's, since the tester's 40 ns clock is the same
set sdc_func constraints/tseq156_func.sdc
set sdc_bist constraints/tseq156_bist.sdc
if {[info exists modes]} {
  set modes [list func $sdc_func shift $sdc_shift bist $sdc_bist]
}

# Setup repair on the placement aims 1.5 ns past zero. Release 1.0's map
# address paths (runs/clean-rebuild.rst, F1 to F5) lost about 0.9 ns from
# the placement's estimate to the extracted layout: the clock tree's skew,
# hold buffers at the SRAM pins and longer, heavier wires, charged by small
# gates. With this aim the repair sizes and buffers those gates while the
# cells can still move (placement trials GP1 to GP9 in runs/grade156.rst: a
# margin of 0.9 left the worst lane's address 1.09 ns, 1.2 left 1.31 ns and
# 1.5 left 1.37 ns with the other lanes 0.2 ns better, for 0.6% more cell
# area, while 1.8 left 1.30 ns; buffering every net over 150 um, a higher
# price of area for period, or a higher repair effort gained nothing more).
# Run G2, with 1.2, still ended its address paths at -0.04 to +0.08 ns.
set place_repair_args {-setup_margin 1.5}

# After the tree, repair aims at 0.6 ns, the part of that loss still to come
# from routing and extraction
set cts_setup_margin 0.6

# SRAM clocks (design review S1). No SRAM clock comes later than the tree
# gives it, so no delay cell goes in front of one; a clock moves earlier only
# where a side keeps under 0.15 ns at the tree (the capture reads, which have
# 0.72 ns for wire and setup at 6.4 ns and came out at -0.08 to +0.14 ns in
# run G2), and only if its inputs and its read together keep both margins.
# The map lanes' reads keep 0.27 to 0.38 ns at the tree and lose about
# 0.15 ns more to routing (release 1.0: 1.04 ns placed, 0.89 ns signed off),
# while their address paths lose about 0.9 ns; in G2 a threshold of 0.3 ns
# moved lane 2's clock 0.40 ns earlier and left its address 0.56 ns. So the
# lanes' clocks stay, and all the address paths' gain comes from repair.
set sram_clock_late_max 0.0
set sram_balance_below_cts 0.15
set sram_move_needs_sum 1

# On the global routes, repair aims at 0.6 ns: extraction read release 1.0's
# routed layout 0.52 ns slower than the global routes' estimate after that
# repair (+0.546 ns on the routes, +0.022 ns extracted).
set route_setup_margin 0.60

# On the extracted wires, repair goes on until the setup margin is reached,
# not only zero: release 1.0's rounds stopped at +0.034 ns by their own
# extraction, under the 0.05 ns margin
set eco_setup_goal 0.05
set eco_rounds 4
# In G2 the third round lost 0.083 ns of what the second had gained and the
# rounds stopped there, at -0.042 ns; a round after a worse one goes on from
# where that left the layout
set eco_past_worse_rounds 1

# Clock insertion (design review S4): the chip balances the block's clock
# pin to release 1.1's mean insertion. The grade's first tree (run G2) came
# out 0.283 ns earlier than release 1.0's at the same stage (1.707 against
# 1.990 ns, late at the slow corner after the tree), so delay cells at the
# root of clk make up the difference to release 1.0's figure.
set clk_latency_target 1.990
