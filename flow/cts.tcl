# Clock trees, timing repair at both corners
source flow/route_settings.tcl
load_stage spares
set block [ord::get_db_block]
set out_dir $build_dir/cts
file mkdir $out_dir

# A build may plan an early branch for some SRAM clocks: their pins leave
# clk here and get a branch of their own once the tree stands
if {[info exists early_clock_script]} {
  source $early_clock_script
  early_clock_detach
}

# Trees for clk and ring_clk. Leaves drive eight pins at most, the kit's
# fanout limit. The tree builder buffers long wires by itself; a fixed
# buffer distance made the clk tree over 40 levels deep.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
report_cts -out_file $out_dir/cts.rpt
check_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree

# Ring clock tree
# In shift mode both clocks come from one tester clock, so paths from the
# ring to the core must hold against the core's later tree. Hold repair
# would pad them by the difference, while their functional bound is one
# core period. Delay cells at the ring clock's root bring its tree up to
# the core tree's mean latency instead.
proc mean_latency {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      set sum [expr {$sum + [clock_arrival $pin $scene]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# A drop-in layout keeps the core clock's insertion that the chip balances
# to: where a target is set, delay cells at the root of clk bring the tree's
# mean latency up to it, each the slowest that does not overshoot it by more
# than half the least shift
if {$clk_latency_target ne ""} {
  set clk_net [[$block findBTerm clk] getNet]
  set before [mean_latency clk func_slow]
  while {$clk_latency_target - [mean_latency clk func_slow] > $clock_shift_min / 2.0} {
    set gap [expr {$clk_latency_target - [mean_latency clk func_slow]}]
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$clk_net getName] \
      -buffer_name clk_delay -net_name clk_delay]
    set inst [$block findInst [get_full_name $delay]]
    foreach cell $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[mean_latency clk func_slow] - $clk_latency_target <= $clock_shift_min / 2.0} {
        break
      }
    }
    set_dont_touch $delay
    set clk_net [[$block findBTerm clk] getNet]
    if {[mean_latency clk func_slow] - $clk_latency_target > $clock_shift_min / 2.0} {
      break
    }
  }
  puts [format "cts: clk mean latency %.3f ns, %.3f ns before the root's delay cells, for a target of %.3f ns" \
    [mean_latency clk func_slow] $before $clk_latency_target]
}

set core_latency [mean_latency clk func_slow]
set ring_net [[$block findBTerm ring_clk] getNet]
foreach cell $delay_cells {
  set gap [expr {$core_latency - [mean_latency ring_clk func_slow]}]
  if {$gap < $clock_shift_min} {
    break
  }
  set delay [insert_buffer -buffer_cell $cell -net [$ring_net getName] \
    -buffer_name ring_clk_delay -net_name ring_clk_delay]
  estimate_parasitics -placement
  if {$core_latency - [mean_latency ring_clk func_slow] < -$clock_shift_min} {
    [$block findInst [get_full_name $delay]] swapMaster [[ord::get_db] findMaster [lindex $delay_cells end]]
    estimate_parasitics -placement
  }
  set_dont_touch $delay
}
puts [format "cts: ring_clk mean latency %.3f ns against %.3f ns of clk" \
  [mean_latency ring_clk func_slow] $core_latency]

# The planned early branch
if {[info exists early_clock_script]} {
  early_clock_branch
}

# SRAM clocks, shifted by the slack on both sides of each SRAM
balance_sram_clocks func_slow cts $sram_balance_below_cts
detailed_placement
estimate_parasitics -placement

sram_hold_uncertainty

# Repair at both corners and in every mode
repair_design
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
report_scenes repair
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [sram_slacks $inst func_slow] in_slack out_slack
    puts [format "cts: %s inputs %.3f ns, read %.3f ns" [$inst getName] $in_slack $out_slack]
  }
}

# Reports
report_clock_skew > $out_dir/skew.rpt
report_clock_skew -hold >> $out_dir/skew.rpt
report_clock_latency > $out_dir/latency.rpt
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end > $out_dir/$scene.setup.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $out_dir/$scene.hold.rpt
}

# Clock arrival at the registers of each clock, and at those on port paths,
# against the mean that the port budgets count from
proc arrival_mid {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}
set port_registers {}
foreach end [find_timing_paths -from [all_inputs] -scene func_slow -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
}
foreach end [find_timing_paths -to [all_outputs] -scene func_slow -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
}
set report [open $out_dir/clock_arrival.rpt w]
foreach clock {clk ring_clk} {
  foreach scene {func_slow func_fast} {
    set all {}
    set ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[get_property [get_cells $cell] is_macro]} {
        continue
      }
      set time [arrival_mid $pin $scene]
      if {$time eq ""} {
        continue
      }
      lappend all $time
      if {[dict exists $port_registers $cell]} {
        lappend ports $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set line [format "clock_arrival: %-8s %-9s %4d registers, insertion %.3f ns mean, %.3f to %.3f ns" \
      $clock $scene [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    if {[llength $ports]} {
      set spread [expr {max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports])}]
      append line [format ", %d on port paths within %.3f ns of the mean" [llength $ports] $spread]
    }
    puts $line
    puts $report $line
  }
}
close $report

save_stage cts
