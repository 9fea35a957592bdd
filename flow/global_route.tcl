# Decap, global route, timing repair on the routes and antenna repair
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
# Each tile gets decap cells for its share of the tile's logic area, laid
# into the free stretches of its rows one row after the other, so that
# every window of logic has some and no row fills up.
set row_height_dbu [expr {round($row_height * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [expr {([$box yMin] - [$core yMin]) / $row_height_dbu}] \
    [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set taken [dict create]
set tile_logic [dict create]
set tile [expr {round($decap_tile * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    set first [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $row_height_dbu)}]
    set last [expr {([$box yMax] + $halo - [$core yMin] - 1) / $row_height_dbu}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
    continue
  }
  dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height_dbu}] [list [$box xMin] [$box xMax]]
  if {![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}] \
      [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]]
    dict incr tile_logic $key [expr {[$box dx] * [$box dy]}]
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height_dbu)}]
  set last [expr {([$box yMax] - [$core yMin] - 1) / $row_height_dbu}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}

# Free stretches of each row, cut at the tile edges. Rows may be split
# where macros stand.
set site_dbu [expr {round($site_width * $dbu)}]
set gaps [dict create]
dict for {index segments} $rows {
  set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
  foreach segment $segments {
    lassign $segment row_lx row_ux row_y orient
    set cursor $row_lx
    foreach span [concat $spans [list [list $row_ux $row_ux]]] {
      lassign $span lx ux
      set start $cursor
      while {$start < min($lx, $row_ux)} {
        set edge [expr {([$core xMin] + (($start - [$core xMin]) / $tile + 1) * $tile)}]
        set end [expr {min($lx, $edge, $row_ux)}]
        set key [list [expr {($start - [$core xMin]) / $tile}] [expr {($row_y - [$core yMin]) / $tile}]]
        dict lappend gaps $key [list $row_y $orient $start $end]
        set start $end
      }
      set cursor [expr {max($cursor, $ux)}]
    }
  }
}

set decap_masters [lmap name $decap_cells {$db findMaster $name}]
set decap_count 0
set decap_area 0
set short_tiles 0
dict for {key logic} $tile_logic {
  set need [expr {$decap_share * $logic}]
  set stretches [expr {[dict exists $gaps $key] ? [dict get $gaps $key] : {}}]
  set placed_area 0
  while {$placed_area < $need && [llength $stretches]} {
    set left {}
    foreach stretch $stretches {
      if {$placed_area >= $need} {
        lappend left $stretch
        continue
      }
      lassign $stretch row_y orient start end
      set start [expr {[$core xMin] + ($start - [$core xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
      foreach master $decap_masters {
        if {$end - $start >= [$master getWidth]} {
          set inst [odb::dbInst_create $block $master decap_$decap_count]
          $inst setOrient $orient
          $inst setLocation $start $row_y
          $inst setPlacementStatus PLACED
          incr decap_count
          set area [expr {[$master getWidth] * [$master getHeight]}]
          incr placed_area $area
          incr decap_area $area
          lappend left [list $row_y $orient [expr {$start + [$master getWidth]}] $end]
          break
        }
      }
    }
    set stretches $left
  }
  if {$placed_area < $need} {
    incr short_tiles
  }
}
global_connect
set logic_total [tcl::mathop::+ {*}[dict values $tile_logic]]
puts [format "decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of logic; %d tiles short of room" \
  $decap_count [expr {double($decap_area) / $dbu / $dbu}] [expr {100.0 * $decap_area / $logic_total}] \
  [expr {double($logic_total) / $dbu / $dbu}] $short_tiles]
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

# Global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -guide_file $out_dir/$design.guide -congestion_report_file $out_dir/congestion.rpt

# Overflow, summed over the gcell edges of the congestion report
proc overflow_of {report} {
  set total 0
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
global_route -start_incremental
balance_sram_clocks func_slow global_route
estimate_parasitics -global_routing
sram_hold_uncertainty
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_size_down
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes repair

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
