# Settings of the 512-group capture derivative, read after the release's by
# its build alone (GRADE_SETTINGS). Releases 1.0, 1.1 and 2.0 never read
# this file. runs/d512.rst records the runs named here.

# Macros
# The capture words and the entry word are 512-word macros; the lanes keep
# theirs. The column holds lanes and words, told apart by hierarchy name.
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set column_master RM_IHPSG13_1P_256x64_c2_bm_bist
set column_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set entry_master RM_IHPSG13_1P_512x32_c2_bm_bist

# Outline
# Fixed at the derivative's RTL freeze (doc/spec.rst, Derivative, RTL
# freeze): the standard-cell area of the first whole sign-off's final layout
# (run DW2), 951,852 um2, at 46% and 3:2 gives a die of 1,550.40 x
# 2,325.60 um. The first pass used 915,000 um2, planned before the freeze.
set frozen_cell_area [expr {[info exists ::env(FP_CELL_AREA)] ? $::env(FP_CELL_AREA) : 951852}]

# Column with pairs of two heights, channels sized from their cells. A
# channel's cells fill a third of it, since the pins of two macros route
# through it as well.
set column_script flow/d512_column.tcl
set channel_fill 0.35
set channel_cone_depth 2

# The die is wider than release 1.0's, and the width goes to the west
# strip, not the spine: with the release's 210 um strip, placement trial
# DP1 read 8,771 tracks of vertical overflow in the strip against 957 in a
# 514 um spine. The column's edges keep clear of the TopMetal1 straps'
# centres (every 51.68 um on the frozen outline, from x = 77.52 um): at
# 6.8 um from one (trial DP5) the power grid ran the SRAMs' Metal5 straps
# on past the halo into the rows, where they met the rails' via stacks (28
# router markers in run DR1). The macros are 784.48 um wide, 9.28 um more
# than 15 strap spacings, so both edges keep the most room, 21.2 um, with
# the west edge 21.2 um east of a strap: at 293.28 um the edges lie 21.04
# and 30.64 um (west) and 30.32 and 21.36 um (east) from the nearest
# straps. flow/d512_column.tcl stops where an edge comes within
# column_strap_clear of a strap's centre.
set west_strip 293.28
set column_strap_clear 11.0
# Rows narrower than this between the column and the entry macro are blocked
set entry_gap_min 30.0

# Placement
# The capture read registers are bare flops on A_DOUT, placed beside the
# pins as the lanes' MAPQ is
set pinned_read_patterns [list $lane_pattern $word_pattern]
set place_clock_sdc constraints/tseq_d512_place.sdc

# The settings below start from the 156.25 MHz grade's (flow/grade156.tcl,
# run G2), since the taller column moves the lanes 105 to 189 um north of
# the slices that drive their addresses.

# Setup repair on the placement aims 1.2 ns past zero: the map address
# paths lose about 0.9 ns from the placement's estimate to the extracted
# layout, and the aim lets repair size their gates while cells can still
# move (grade trials GP1 to GP9).
set place_repair_args {-setup_margin 1.2}

# After the tree, repair aims at 0.6 ns, the part of that loss still to come
# from routing and extraction
set cts_setup_margin 0.6

# SRAM clocks (design review S1): no SRAM clock comes later than the tree
# gives it, and a clock moves earlier only where a side keeps under 0.3 ns
# at the tree and both sides together keep both margins. The capture
# macros' clock comes from a branch of its own, planned capture_clock_early
# ahead of the registers' mean, and their read registers' clock gate is
# delayed by read_clock_late (flow/d512_clocks.tcl); the balancing leaves
# them alone. The reads need about 1.2 ns more than a lane's; the split
# keeps word 0's inputs, the capture's shortest, near the reads' margin
# (run DT4: inputs +0.59 ns and reads +0.18 ns at 0.65 and 0.38 ns).
set sram_clock_late_max 0.0
set sram_balance_below_cts 0.30
set sram_move_needs_sum 1
set early_clock_script flow/d512_clocks.tcl
set capture_clock_early 0.8
set read_clock_late 0.4
set sram_clock_planned [list $word_pattern]

# The clock nets above the leaves run on Metal4 and Metal5, whose
# resistance per micron is a quarter of Metal2's in the platform's RC
# table; the tree gives its upper half a rule of double spacing as well
set clock_layers Metal4-Metal5

# Placement repairs once more on global routes (flow/place_route_repair.tcl),
# and there and at the routing stage a second round takes the nets that the
# incremental route after the first moved round the crowded mouths (run
# DG3: +0.238 ns after repair, -1.387 ns after the incremental route)
set place_route_repair 1
set route_repair_rounds 2

# On the global routes, repair aims at 0.6 ns: extraction read release
# 1.0's routed layout 0.52 ns slower than the global routes' estimate
set route_setup_margin 0.60

# On the extracted wires, repair goes on until the setup margin is reached
set eco_setup_goal 0.05
set eco_rounds 4

# The last misses are mended by a timing ECO on the routed database
set final_from eco_timing
set eco_timing_margin 0.05
