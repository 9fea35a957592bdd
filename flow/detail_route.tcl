# Detailed route
source flow/route_settings.tcl
set ::clock_tree_built 1
load_stage global_route
set out_dir $build_dir/detail_route
file mkdir $out_dir

proc route_nets {} {
  detailed_route -output_drc $::out_dir/drc.rpt -droute_time_limit $::drt_time_limit \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::top_signal_layer \
    -verbose 1
}
route_nets

# Markers left by the router
proc markers_in {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set markers [markers_in $out_dir/drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "detail_route: $markers router markers, $antennas antenna violations"

# Timing on extracted wires. The constraints are read again once the
# parasitics are in, since the port budgets follow the routed tree.
use_lef_cut_resistance
define_process_corner -ext_model_index 0 X
proc extract {tag} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out_dir/$::design.spef
  foreach corner {slow fast} {
    write_scaled_spef $::out_dir/$::design.spef $::out_dir/${::design}_$corner.spef [set ::rc_scale_$corner]
    read_spef -name $corner $::out_dir/${::design}_$corner.spef
  }
  foreach {mode sdc} $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef fast
  }
  read_modes
  report_scenes $tag
}
extract routed

# Repair on the extracted wires where timing misses, then an incremental
# route of the nets that changed
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [list [worst_over_scenes max] [worst_over_scenes min]]
  if {[lindex $before 0] >= $eco_setup_goal && [lindex $before 1] >= 0} {
    break
  }
  global_route -start_incremental
  sram_hold_uncertainty
  repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_size_down
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  route_nets
  extract eco$round
  if {!$eco_past_worse_rounds && [worst_over_scenes max] <= [lindex $before 0] \
      && [worst_over_scenes min] <= [lindex $before 1]} {
    break
  }
}
# SRAM reads that still miss take back some of their clock delay
global_route -start_incremental
if {[ease_sram_delays func_slow detail_route] > 0} {
  detailed_placement
  global_route -end_incremental
  route_nets
  extract eased
} else {
  global_route -end_incremental
}

# Slew and load on the extracted wires. The scan enable and test mode are
# held by case analysis in every mode, so the timer gives their trees no
# slew and every repair passes them by, while sign-off reads their slew.
# Case analysis is lifted for this repair; the extraction below reads the
# constraints again.
global_route -start_incremental
set case_ports {scan_en test_mode}
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $case_ports]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
route_nets
extract electrical

set markers [markers_in $out_dir/drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "detail_route: $markers router markers, $antennas antenna violations after repair"
report_scenes final
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end > $out_dir/$scene.setup.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $out_dir/$scene.hold.rpt
}

save_stage detail_route
