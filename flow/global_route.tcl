# Global route, timing repair on the routes, decap and antenna repair
source flow/route_settings.tcl
set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out_dir $build_dir/global_route
file mkdir $out_dir

# Decap
# Decap cells go into the free stretches of the rows, one row after the
# other so that no row fills up: first a share of each 50 um tile's logic
# area, then what each 100 um window of four tiles still lacks from the
# room left in it. They are laid before the global route, while the
# channels still have room, and topped up once timing is repaired.
set row_height_dbu [expr {round($row_height * $dbu)}]
set tile [expr {round($decap_tile * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set decap_masters [lmap name $decap_cells {$db findMaster $name}]
set decap_count 0

proc tile_of {x y} {
  list [expr {($x - [$::core xMin]) / $::tile}] [expr {($y - [$::core yMin]) / $::tile}]
}

proc take {lx ly ux uy} {
  set first [expr {max(0, ($ly - [$::core yMin]) / $::row_height_dbu)}]
  set last [expr {($uy - [$::core yMin] - 1) / $::row_height_dbu}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::taken $index [list $lx $ux]
  }
}

# Lays decap cells into the stretches of the given tiles until need (dbu2)
# is met; returns the area placed
proc lay_decap {keys need} {
  set stretches {}
  foreach key $keys {
    if {[dict exists $::gaps $key]} {
      foreach stretch [dict get $::gaps $key] {
        lappend stretches $key $stretch
      }
      dict set ::gaps $key {}
    }
  }
  set placed 0
  while {$placed < $need && [llength $stretches]} {
    set left {}
    foreach {key stretch} $stretches {
      lassign $stretch row_y orient start end
      if {$placed >= $need} {
        lappend left $key $stretch
        continue
      }
      set start [expr {[$::core xMin] + ($start - [$::core xMin] + $::site_dbu - 1) / $::site_dbu * $::site_dbu}]
      foreach master $::decap_masters {
        if {$end - $start >= [$master getWidth]} {
          set inst [odb::dbInst_create [ord::get_db_block] $master decap_$::decap_count]
          $inst setOrient $orient
          $inst setLocation $start $row_y
          $inst setPlacementStatus PLACED
          incr ::decap_count
          incr placed [expr {[$master getWidth] * [$master getHeight]}]
          lappend left $key [list $row_y $orient [expr {$start + [$master getWidth]}] $end]
          break
        }
      }
    }
    set stretches $left
  }
  foreach {key stretch} $stretches {
    dict lappend ::gaps $key $stretch
  }
  return $placed
}

proc add_decap {} {
  set block [ord::get_db_block]
  set core $::core

  # Taken stretches of each row: cells, macros with their halos and hard
  # blockages; logic and decap area by tile
  set ::taken [dict create]
  set tile_logic [dict create]
  set tile_decap [dict create]
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
      continue
    }
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[lsearch -exact $::decap_cells $name] >= 0} {
      dict incr tile_decap $key [expr {[$box dx] * [$box dy]}]
    } elseif {[lsearch -exact $::filler_cells $name] < 0} {
      dict incr tile_logic $key [expr {[$box dx] * [$box dy]}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Free stretches of each row segment, cut at the tile edges
  set ::gaps [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $::row_height_dbu}]
    set spans [expr {[dict exists $::taken $index] ? [lsort -integer -index 0 [dict get $::taken $index]] : {}}]
    set cursor [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span lx ux
      set start $cursor
      while {$start < min($lx, [$box xMax])} {
        set edge [expr {[$core xMin] + (($start - [$core xMin]) / $::tile + 1) * $::tile}]
        set end [expr {min($lx, $edge, [$box xMax])}]
        dict lappend ::gaps [tile_of $start [$box yMin]] [list [$box yMin] [$row getOrient] $start $end]
        set start $end
      }
      set cursor [expr {max($cursor, $ux)}]
    }
  }

  # Tiles, then windows
  set windows [dict create]
  dict for {key logic} $tile_logic {
    set have [expr {[dict exists $tile_decap $key] ? [dict get $tile_decap $key] : 0}]
    set need [expr {$::decap_share * $logic - $have}]
    set placed [expr {$need > 0 ? [lay_decap [list $key] $need] : 0}]
    lassign $key x y
    set window [list [expr {$x / 2}] [expr {$y / 2}]]
    dict set windows $window [expr {([dict exists $windows $window] ? [dict get $windows $window] : 0) \
      + $need - $placed}]
  }
  set short 0
  dict for {window lacking} $windows {
    lassign $window x y
    set tiles [list [list [expr {2 * $x}] [expr {2 * $y}]] [list [expr {2 * $x + 1}] [expr {2 * $y}]] \
      [list [expr {2 * $x}] [expr {2 * $y + 1}]] [list [expr {2 * $x + 1}] [expr {2 * $y + 1}]]]
    if {$lacking > 0 && [lay_decap $tiles $lacking] < $lacking} {
      incr short
    }
  }
  global_connect
  return $short
}

proc decap_summary {tag short} {
  set logic 0
  set decap 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [lsearch -exact $::filler_cells $name] >= 0} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[lsearch -exact $::decap_cells $name] >= 0} {
      incr decap $area
    } else {
      incr logic $area
    }
  }
  puts [format "decap: %s %d cells, %.0f um2, %.2f%% of %.0f um2 of logic; %d windows short of room" \
    $tag $::decap_count [expr {double($decap) / $::dbu / $::dbu}] [expr {100.0 * $decap / $logic}] \
    [expr {double($logic) / $::dbu / $::dbu}] $short]
}

decap_summary placed [add_decap]
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

# Global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes a congestion report only when some gcell edge is over
# capacity, so an old report is removed first and a missing one means none
file delete -force $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -guide_file $out_dir/$design.guide -congestion_report_file $out_dir/congestion.rpt

# Overflow, summed over the gcell edges of the congestion report
proc overflow_of {report} {
  set total 0
  if {![file exists $report]} {
    puts "global_route: no gcell edge over capacity, so no [file tail $report]"
    return 0
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr total [expr {$usage - $capacity}]
    }
  }
  close $file
  return $total
}
set overflow [overflow_of $out_dir/congestion.rpt]
puts "global_route: overflow $overflow tracks"
if {$overflow > $route_overflow_limit} {
  write_db $out_dir/${design}_congested.odb
  error "global_route: $overflow tracks of overflow; see $out_dir/congestion.rpt"
}

# Timing on the routes
estimate_parasitics -global_routing
report_scenes routes

# Repair on the routes. The SRAM clocks are balanced only once setup has
# been repaired, since weak drivers on the first routes make the SRAM
# inputs look short of time.
# A build may take further rounds where the incremental route after a
# repair moved nets that then miss
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  strengthen_clock_buffers global_route
  repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $route_setup_margin -skip_size_down
  report_scenes setup
  # Only SRAMs with a side still short move, since each shift costs hold
  # buffers on the other inputs
  balance_sram_clocks func_slow global_route $sram_balance_below
  estimate_parasitics -global_routing
  sram_hold_uncertainty
  repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin -skip_size_down
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  strengthen_clock_buffers repair
  report_scenes repair
  if {[worst_over_scenes max] >= 0} {
    break
  }
}

# Decap for the cells that repair added
decap_summary topped [add_decap]

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
global_connect
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "global_route: $antennas antenna violations left"

set overflow [overflow_of $out_dir/congestion_repair.rpt]
puts "global_route: overflow after repair $overflow tracks"
if {$overflow > $route_overflow_limit} {
  write_db $out_dir/${design}_congested.odb
  error "global_route: $overflow tracks of overflow after repair"
}
estimate_parasitics -global_routing
report_scenes final
write_guides $out_dir/$design.guide
save_stage global_route
