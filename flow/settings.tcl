# Layout settings of tseq, by stage

# Inputs
set design tseq
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tseq"}]
set netlist $build_dir/synth/tseq.v
set sdc_func constraints/tseq_func.sdc
set sdc_bist constraints/tseq_bist.sdc
set sdc_shift constraints/tseq_shift.sdc

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set rc_script $platform_dir/setRC.tcl

# Floorplan
# The outline follows the synthesized cell area. Scan twins are counted
# exactly from the netlist's flops, since at 7,200 flops they alone add
# about 15%. The clock tree and timing repair add another 15 to 20% on IHP,
# and we take the lower figure.
set util_target 0.46
set growth_repair 1.15
set die_aspect 1.5
set core_margin 12.0
set site CoreSite
set row_height 3.78
set site_width 0.48
# Cell area that fixes the outline, in um2: standard cells without fill and
# decap, measured on the final layout of the first whole sign-off run, after
# the RTL freeze
set frozen_cell_area [expr {[info exists ::env(FP_CELL_AREA)] ? $::env(FP_CELL_AREA) : 909350}]

# Tracks on the cells' grid: 0.48 um across, 0.42 um along the rows
set track_x_pitch 0.48
set track_y_pitch 0.42

# Macro column
set west_strip 210.0
set west_strip_min 150.0
set pair_gap 15.0
set channel_max 100.0
set channel_low 80.0
set channel_min 60.0
set column_end_min 40.0
set macro_halo 5.0
# Depth of the channels' ends, inside the column and out of it
set channel_mouth 40.0

proc column_channel {core_height macro_height} {
  set fixed [expr {12 * $macro_height + 5 * $::pair_gap}]
  set channel [expr {floor(($core_height - $::column_end_min - $fixed) / 6.0)}]
  return [expr {min($channel, $::channel_max)}]
}

# South to north, in pairs whose pin edges face one channel
set column_order {word0 word1 word2 word3 lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7}
# Macros are told apart by hierarchy name and numbered by the first index in it
set lane_pattern {u_lane}
set word_pattern {u_capture}
set column_master RM_IHPSG13_1P_256x64_c2_bm_bist
set column_masters [list $column_master]
set entry_master RM_IHPSG13_1P_256x32_c2_bm_bist
# A column of macros of more than one height is placed by a script of its
# own (column_script), which the derivative names

# Pins
set pin_layer_ns Metal2
set pin_layer_we Metal3
set pin_edge_margin 20.0

# Routing layers
set signal_layers Metal2-Metal5
# Layers of the clock nets above the registers' leaves; none: as signals
set clock_layers {}
set top_signal_layer Metal5

# Power grid
set rail_width 0.44
set m5_macro_width 2.0
set m5_macro_pitch 40.0
set m5_macro_offset 8.0
set tm1_width 12.0
# TopMetal1 straps alternate VDD and VSS at a third of the tap spacing, so
# every tap has a strap of its own net right under it.
set tm1_per_tap 3
set tm2_width 12.0
set tm2_pitch 100.0
set taps_per_edge 5
set tap_width 12.0
set tap_depth 8.0

# Scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_tie_net scan_tie_lo
set scan_tie_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi
set scan_chains 16
set scan_stitched 1
set clock_gate_cell sg13g2_slgcp_1
set lockup_cell sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
# Longest stretch of a chain, in flops, that the ordering turns round
set scan_untangle_window 30
# Registers that may not end a chain, besides those whose D comes from the
# other clock
set sync_first_stages {*.stages\[0\]* *_sync.meta*}

# Placement
# Clock gates come from the RTL only; the rest are barred as in the
# platform's own settings.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place_density 0.60
# Every port that switches gets a buffer of its own beside its pin
set input_buffer sg13g2_buf_2
set output_buffer sg13g2_buf_4
set clock_ports {clk ring_clk}
# Share of each slew limit that repairs keep in hand for the routed wires, in
# percent
set repair_slew_margin 20
# Sign-off's slow corner has 12% more wire capacitance than the extraction
# rules give, so load limits keep a margin beyond that
set repair_cap_margin 20
set tie_separation 0.5
# Registers that load an SRAM's A_DOUT directly are placed beside its pins
# for the macros whose names match these
set pinned_read_patterns [list $lane_pattern]
# Constraints that model planned SRAM clock offsets until the clock tree
# gives them, read after the mode's own before the tree; none in the release
set place_clock_sdc {}

# Setup repair on the placement: no margin beyond the repair's own, and no
# buffering for length alone (a speed grade sets these)
set place_design_args {}
set place_repair_args {}
# A build may repair once more on global routes before the placement is
# final (flow/place_route_repair.tcl), aiming at this setup margin
set place_route_repair 0
set place_route_setup_margin 0.6
set route_repair_rounds 1

# Global routing, used for the congestion estimate after placement
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_channel_adjustments {Metal3 0.3}

# Floorplan check: utilization band at placement, before the clock tree
# and timing repair add their 15%
set check_util_band {36.0 46.0}

# A speed grade's own settings, read after these by that grade's build alone
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
