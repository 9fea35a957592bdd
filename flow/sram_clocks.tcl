# Read and input slack and clock arrival of every SRAM, after the tree: on
# the placement's wire estimate at the tree, on the stage's own extraction
# once routed
source flow/route_settings.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(SRAM_REPORT_STAGE)] ? $::env(SRAM_REPORT_STAGE) : "cts"}]
load_stage $stage
if {[file exists $build_dir/$stage/${design}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -name $corner $build_dir/$stage/${design}_$corner.spef
  }
  foreach {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
  }
  read_modes
} elseif {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

# Mean arrival of clk at the registers, against which each SRAM's offset
# is given
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    set sum [expr {$sum + [clock_arrival $pin func_slow]}]
    incr count
  }
}
set mean [expr {$sum / $count}]

# The clock paths carry the constraints' derates (cell and wire delays 5%
# late and early), so the part of an early branch that no register shares
# is timed with its own spread
set report [open $build_dir/$stage/sram_clocks.rpt w]
set line [format "%-42s %-32s %8s %8s %8s %8s %8s" macro master "clk ns" "offset" "inputs" "read" "bist rd"]
puts $report $line
puts $line
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [clock_arrival [get_pins $name/A_CLK] func_slow]
  lassign [sram_slacks $inst func_slow] in_slack out_slack
  lassign [sram_slacks $inst bist_slow] bist_in bist_out
  set line [format "%-42s %-32s %8.3f %+8.3f %8.3f %8.3f %8.3f" $name [[$inst getMaster] getName] \
    $arrival [expr {$arrival - $mean}] $in_slack $out_slack $bist_out]
  puts $report $line
  puts "sram_clocks: $line"
}
set line [format "registers of clk: %d, mean arrival %.3f ns at func_slow" $count $mean]
puts $report $line
puts "sram_clocks: $line"
close $report
