# Timing ECO on the routed database: the last setup misses of the extracted
# layout are mended by sizing alone, then the changed nets are routed again.
# Only a build whose settings name this stage runs it (final_from).
source flow/route_settings.tcl
set ::clock_tree_built 1
load_stage detail_route
set out_dir $build_dir/eco_timing
file mkdir $out_dir

proc route_nets {} {
  detailed_route -output_drc $::out_dir/drc.rpt -droute_time_limit $::drt_time_limit \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::top_signal_layer \
    -verbose 1
}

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

# Extraction as the routing stage does it, each corner's capacitance scaled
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
extract before
sram_hold_uncertainty

# Sizing on the paths under the margin: drivers that charge long wires grow,
# no buffer is added, no cell shrinks and no logic is rebuilt, so cells move
# only where legalization makes room for a larger one
foreach scene {func_slow bist_slow} {
  report_checks -path_delay max -scene $scene -group_path_count 10 -format end > $out_dir/$scene.before.rpt
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_timing_margin -skip_size_down -skip_buffering -skip_pin_swap \
  -skip_gate_cloning
detailed_placement
check_placement
global_connect
global_route -end_incremental
route_nets
extract sized

set markers [markers_in $out_dir/drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco_timing: $markers router markers, $antennas antenna violations"
report_scenes final
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end > $out_dir/$scene.setup.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $out_dir/$scene.hold.rpt
}
save_stage eco_timing
