# Timing, utilization and congestion after placement
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
read_db $build_dir/$stage/$design.odb
read_sdc -mode func $sdc_func
read_sdc -mode bist $sdc_bist
if {$place_clock_sdc ne ""} {
  read_sdc -mode func $place_clock_sdc
  read_sdc -mode bist $place_clock_sdc
}
define_scene func_slow -mode func -liberty $slow_libs
define_scene bist_slow -mode bist -liberty $slow_libs
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set out_dir $build_dir/$stage
set summary [open $out_dir/summary.rpt w]
proc note {text} {
  puts $::summary $text
  puts $text
}

# Regions: west strip, macro column and east spine
set column_lx 1e9
set column_ux 0
set column_ly 1e9
set column_uy 0
set column_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $column_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    set column_lx [expr {min($column_lx, [$box xMin])}]
    set column_ux [expr {max($column_ux, [$box xMax])}]
    set column_ly [expr {min($column_ly, [$box yMin])}]
    set column_uy [expr {max($column_uy, [$box yMax])}]
    lappend column_boxes [list [$box yMin] [$box yMax]]
  }
}
set channel_spans {}
foreach {lower upper} [lsort -integer -index 0 $column_boxes] {
  lappend channel_spans [list [lindex $lower 1] [lindex $upper 0]]
}

# Setup at the slow corner, mode by mode
foreach scene {func_slow bist_slow} {
  note [format "%-10s worst slack %7.3f ns, TNS %9.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  report_checks -path_delay max -scene $scene -group_path_count 30 -endpoint_path_count 1 \
    -format end > $out_dir/$scene.end.rpt
  report_checks -path_delay max -scene $scene -group_path_count 5 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 3 > $out_dir/$scene.paths.rpt
}

# Worst endpoints of the core clock, with the regions that their paths cross
proc place_of {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[lsearch -exact $::macro_masters $master] >= 0} {
    regexp {(\d+)} [$inst getName] -> index
    set region [expr {[string match *$::lane_pattern* [$inst getName]] ? "lane$index SRAM" : ([string match *$::word_pattern* [$inst getName]] && $master ne $::entry_master ? "word$index SRAM" : "entry SRAM")}]
  } elseif {$x < $::column_lx} {
    set region west
  } elseif {$x > $::column_ux} {
    set region spine
  } else {
    set region "channel ?"
    set index 0
    foreach span $::channel_spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set region "channel $index"
      }
      incr index
    }
  }
  return [list $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$iterm isOutputSignal]]
}
set worst {}
foreach end [find_timing_paths -path_delay max -scene func_slow -path_group clk -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [$end slack] $end]
}
set worst_paths [open $out_dir/worst_paths.rpt w]
puts $worst_paths "slack_ns  wire_um  startpoint  endpoint  regions"
foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
  set end [lindex $item 1]
  set crossed {}
  set length 0.0
  set last {}
  foreach pin [lreverse [[$end path] pins]] {
    set place [place_of $pin]
    if {[llength $place] == 0} {
      continue
    }
    lassign $place region x y output
    if {[llength $last] && [lindex $last 2] && !$output} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y $output]
    if {[lindex $crossed end] ne $region} {
      lappend crossed $region
    }
  }
  puts $worst_paths [format "%7.3f  %6.0f  %s  %s  %s" [expr {[$end slack] * 1e9}] $length \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] [join $crossed " > "]]
}
close $worst_paths

# SRAM read into MAPQ, the planned critical path
set mapq {}
foreach pin [get_pins -hierarchical *map_q*/D] {
  if {[string match *u_lane* [get_full_name $pin]]} {
    lappend mapq $pin
  }
}
if {[llength $mapq] == 0} {
  error "report_place: no MAPQ register found"
}
report_checks -path_delay max -scene func_slow -to $mapq -fields {capacitance slew fanout} -digits 3 \
  > $out_dir/mapq.rpt
set worst_mapq [lindex [lsort -real [lmap pin $mapq {get_property $pin slack_max}]] 0]
note [format "MAPQ       %d registers, worst slack %.3f ns" [llength $mapq] $worst_mapq]

# Each SRAM's worst input (address, data, enables) and its read, whose
# clock they share: moving the clock trades one for the other, so only
# their sum tells whether the clock can close both
set sram_table [open $out_dir/sram_slacks.rpt w]
puts $sram_table "sram  inputs_ns  read_ns  sum_ns  worst_input_pin"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set worst_in 1e9
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst_in} {
        set worst_in $slack
        set worst_pin [[$iterm getMTerm] getName]
      }
    }
  }
  set read [find_timing_paths -from [get_pins $name/A_CLK] -scene func_slow -group_path_count 1 -endpoint_path_count 1]
  set out_slack [get_property $read slack]
  puts $sram_table [format "%s  %.3f  %.3f  %.3f  %s" $name $worst_in $out_slack [expr {$worst_in + $out_slack}] $worst_pin]
}
close $sram_table

# Utilization: cells over the core less the macros, without fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note [format "cells      %d, %.0f um2, utilization %.1f%% of %.0f um2 (core less macros)" \
  $cell_count $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
  [expr {$core_area - $macro_area}]]

# Global route with the routing stage's adjustments
source flow/routing_layers.tcl
# The router writes a congestion report only when some gcell edge is over
# capacity, so an old report is removed first
file delete -force $out_dir/congestion.rpt
global_route -allow_congestion -verbose -guide_file $out_dir/$design.guide \
  -congestion_report_file $out_dir/congestion.rpt
if {![file exists $out_dir/congestion.rpt]} {
  close [open $out_dir/congestion.rpt w]
}

# Wires crossing horizontal cuts at every gcell edge, per region, on the
# vertical layers, from the guides. A horizontal cut through the west strip
# carries the event trees and the delay line, and one through the spine the
# composition and the capture link.
set guide [open $out_dir/$design.guide]
set cuts [dict create]
set rows [dict create]
set crossings [dict create]
while {[gets $guide line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {$layer in {Metal2 Metal4}} {
    set x [expr {($x1 + $x2) / 2}]
    if {$x < $column_lx} {
      set region west
    } elseif {$x > $column_ux} {
      set region spine
    } else {
      continue
    }
    dict lappend rows $region [list $y1 $y2]
  } elseif {$layer in {Metal3 Metal5}} {
    set y [expr {($y1 + $y2) / 2}]
    set x [expr {($column_lx + $column_ux) / 2}]
    if {$x1 < $x && $x2 > $x && $y > $column_ly && $y < $column_uy} {
      dict incr crossings $layer
    }
  }
}
close $guide

set gcell 0
foreach pair [dict get $rows west] {
  lassign $pair y1 y2
  if {$gcell == 0 || $y2 - $y1 < $gcell} {
    set gcell [expr {$y2 - $y1}]
  }
}
foreach region {west spine} {
  set demand [dict create]
  foreach pair [dict get $rows $region] {
    lassign $pair y1 y2
    for {set y [expr {$y1 + $gcell}]} {$y < $y2} {incr y $gcell} {
      dict incr demand $y
    }
  }
  if {$region eq "west"} {
    set width [expr {double($column_lx - [$core xMin]) / $dbu}]
  } else {
    set width [expr {double([$core xMax] - $column_ux) / $dbu}]
  }
  set raw [expr {2 * int($width / $track_x_pitch)}]
  set usable [expr {int($width / $track_x_pitch * (2.0 - [dict get $grt_adjustments Metal2] \
    - [dict get $grt_adjustments Metal4]))}]
  set worst 0
  set worst_y 0
  set total 0
  dict for {y count} $demand {
    incr total $count
    if {$count > $worst} {
      set worst $count
      set worst_y $y
    }
  }
  note [format "%-10s %3.0f um wide: worst horizontal cut %d wires at y %.0f um, mean %.0f, against %d Metal2 and Metal4 tracks (%d after adjustment)" \
    $region $width $worst [expr {double($worst_y) / $dbu}] [expr {double($total) / max([dict size $demand], 1)}] $raw $usable]
}
# Overflow of the global route by region and direction, counting only edges
# over capacity. The mouths reach into the channels and out of them.
set mouth [expr {round($channel_mouth * $dbu)}]
set regions {west {west mouths} channels {east mouths} {over macros} spine}
set overflow [dict create]
foreach region $regions {
  dict set overflow $region [dict create H 0 V 0]
}
set report [open $out_dir/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\w)} $line -> direction]} {
    continue
  }
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {$usage - $capacity}]
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    if {$excess <= 0} {
      continue
    }
    set x [expr {($x1 + $x2) / 2.0 * $dbu}]
    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
    set channel 0
    foreach span $channel_spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set channel 1
      }
    }
    if {$channel && abs($x - $column_lx) <= $mouth} {
      set region {west mouths}
    } elseif {$channel && abs($x - $column_ux) <= $mouth} {
      set region {east mouths}
    } elseif {$x < $column_lx} {
      set region west
    } elseif {$x > $column_ux} {
      set region spine
    } else {
      set region [expr {$channel ? "channels" : "over macros"}]
    }
    dict set overflow $region $direction [expr {[dict get $overflow $region $direction] + $excess}]
  }
}
close $report
set total 0
set parts {}
foreach region $regions {
  lappend parts [format "%s %d/%d" $region [dict get $overflow $region H] [dict get $overflow $region V]]
  incr total [expr {[dict get $overflow $region H] + [dict get $overflow $region V]}]
}
note "overflow   $total tracks, horizontal/vertical by region: [join $parts {, }]"

set column_height [expr {double($column_uy - $column_ly) / $dbu}]
note [format "column     %.0f um tall: %d wires cross it on Metal5 and %d on Metal3, against %d Metal5 tracks" \
  $column_height [expr {[dict exists $crossings Metal5] ? [dict get $crossings Metal5] : 0}] \
  [expr {[dict exists $crossings Metal3] ? [dict get $crossings Metal3] : 0}] \
  [expr {int($column_height / $track_y_pitch)}]]

close $summary
