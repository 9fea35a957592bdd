# Macro column of the 512-group derivative, sourced by flow/macros.tcl
#
# The capture words are 191.34 um tall and the lanes 118.78 um, so the pairs
# differ in height and each channel is sized from the cells that it holds:
# those on the signal pins of its two macros (a lane channel: both lanes'
# MAPQ and their address drive; a capture channel: the read registers and
# the write data and address drive of two words). The height left over once
# the column is 40 um shorter than the core is shared in proportion to those
# areas, with no channel under 60 um or over 100 um.

# Macro sizes by slot
set macro_width 0.0
set heights [dict create]
foreach slot $column_order {
  set master [[$block findInst [dict get $slots $slot]] getMaster]
  dict set heights $slot [expr {double([$master getHeight]) / $dbu}]
  set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
}

# Cells that each macro's signal pins hold in its channel: the registers
# that load its read data, and on its inputs the drive back to the first
# registers (write data and address registers with the gates between).
# Nets of more than 64 pins (ties, resets, the self-test's shared data)
# hold nothing of their own.
proc input_cone {iterm depth} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
    return $cells
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    lappend cells $cell
    if {[dict exists $::scan_twins [[$cell getMaster] getName]] || $depth <= 1} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && ![$input isClocked]} {
        lappend cells {*}[input_cone $input [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set touches [dict create]
foreach slot $column_order {
  set inst [$block findInst [dict get $slots $slot]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > 64} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set cells {}
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          lappend cells [$other getInst]
        }
      }
    } else {
      set cells [input_cone $iterm $channel_cone_depth]
    }
    foreach cell $cells {
      dict set touches [$cell getName] $slot 1
    }
  }
}
set pin_area [dict create]
dict for {name slots_touched} $touches {
  set master [[$block findInst $name] getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set share [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu / [dict size $slots_touched]}]
  foreach slot [dict keys $slots_touched] {
    set before [expr {[dict exists $pin_area $slot] ? [dict get $pin_area $slot] : 0.0}]
    dict set pin_area $slot [expr {$before + $share}]
  }
}

# Channel needs and the height they share
set needs {}
set macros_height 0.0
foreach {lower upper} $column_order {
  set area [expr {[dict get $pin_area $lower] + [dict get $pin_area $upper]}]
  lappend needs [expr {$area / ($macro_width * $channel_fill)}]
  set macros_height [expr {$macros_height + [dict get $heights $lower] + [dict get $heights $upper]}]
}
set pairs [expr {[llength $column_order] / 2}]
set available [expr {$core_uy - $core_ly - $column_end_min - $macros_height - ($pairs - 1) * $pair_gap}]
if {$available < $pairs * $channel_min} {
  error [format "macros: %.1f um for %d channels is under %.0f um each" $available $pairs $channel_min]
}

# Proportional shares, with channels at the floor and then at the cap
# taken out until every share lies between them
set widths [lrepeat $pairs ""]
while {1} {
  set free $available
  set open_need 0.0
  foreach width $widths need $needs {
    if {$width ne ""} {
      set free [expr {$free - $width}]
    } else {
      set open_need [expr {$open_need + $need}]
    }
  }
  set low {}
  set high {}
  set index 0
  foreach width $widths need $needs {
    if {$width eq ""} {
      set share [expr {$open_need > 0 ? $free * $need / $open_need : $free}]
      if {$share < $channel_min} {
        lappend low $index
      } elseif {$share > $channel_max} {
        lappend high $index
      }
    }
    incr index
  }
  if {[llength $low]} {
    foreach index $low {
      lset widths $index $channel_min
    }
  } elseif {[llength $high]} {
    foreach index $high {
      lset widths $index $channel_max
    }
  } else {
    break
  }
}
set index 0
foreach width $widths need $needs {
  if {$width eq ""} {
    set width [expr {$open_need > 0 ? $free * $need / $open_need : $free}]
  }
  lset widths $index [expr {floor($width)}]
  incr index
}
set column_height [expr {$macros_height + ($pairs - 1) * $pair_gap + [tcl::mathop::+ {*}$widths]}]

# West strip and spine, as for the release
set entry_width [expr {double([[$db findMaster $entry_master] getWidth]) / $dbu}]
set entry_x [expr {floor(($core_ux - $entry_width) / $site_width) * $site_width}]
set strip [expr {min($west_strip, $entry_x - 2 * $macro_halo - $macro_width - $core_lx)}]
if {$strip < $west_strip_min} {
  error [format "macros: a west strip of %.1f um is under %.0f um; the core is too narrow" $strip $west_strip_min]
}
set column_x [expr {floor(($core_lx + $strip) / $site_width) * $site_width}]
set column_y [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2.0}]

# Both column edges keep clear of the TopMetal1 straps' centres, which
# flow/pdn.tcl lays by the taps' rule: a strap whose centre lies just
# beyond an edge draws the SRAMs' Metal5 straps into the rows (run DR1)
set die_ux [expr {double([[$block getDieArea] xMax]) / $dbu}]
set tm1_pitch [expr {round($die_ux / $taps_per_edge / $tm1_per_tap / 0.02) * 0.02}]
set tap_step [expr {$tm1_pitch * $tm1_per_tap / 2.0}]
set tap_first [expr {round(($die_ux - (2 * $taps_per_edge - 1) * $tap_step) / 2.0 / 0.01) * 0.01}]
foreach edge [list $column_x [expr {$column_x + $macro_width}]] {
  set nearest 1e9
  for {set centre $tap_first} {$centre < $die_ux} {set centre [expr {$centre + $tm1_pitch / 2.0}]} {
    set nearest [expr {min($nearest, abs($edge - $centre))}]
  }
  puts [format "macros: column edge at x %.2f lies %.2f um from the nearest TopMetal1 strap centre" $edge $nearest]
  if {$nearest < $column_strap_clear} {
    error [format "macros: column edge at x %.2f is %.2f um from a TopMetal1 strap centre, under %.1f um" \
      $edge $nearest $column_strap_clear]
  }
}
puts [format "macros: column at x %.2f, y %.2f to %.2f, %.0f um shorter than the core, gaps %.0f um" \
  $column_x $column_y [expr {$column_y + $column_height}] [expr {$core_uy - $core_ly - $column_height}] $pair_gap]

# Pairs: the lower macro mirrored so that its pins face up into the channel
set y $column_y
foreach {lower upper} $column_order width $widths need $needs {
  set lower_height [dict get $heights $lower]
  set y_lower [expr {round($y * 100) / 100.0}]
  set y_upper [expr {round(($y + $lower_height + $width) * 100) / 100.0}]
  place_macro -macro_name [dict get $slots $lower] -location [list $column_x $y_lower] -orientation MX -exact
  place_macro -macro_name [dict get $slots $upper] -location [list $column_x $y_upper] -orientation R0 -exact
  puts [format "macros: channel %s/%s %.0f um, its cells need %.1f um" $lower $upper $width $need]
  set y [expr {$y + $lower_height + $width + [dict get $heights $upper] + $pair_gap}]
}

# Entry macro at the south end of the spine, pins facing north
place_macro -macro_name $entry -location [list $entry_x $core_ly] -orientation MX -exact

# The rows between the column's halo and the entry macro's are too narrow
# for a spare group, so they hold no cells: run DW1's cells there lay
# 202.7 um from the nearest group
set gap_x1 [expr {$column_x + $macro_width + $macro_halo}]
set gap_x2 [expr {$entry_x - $macro_halo}]
if {$gap_x2 > $gap_x1 && $gap_x2 - $gap_x1 < $entry_gap_min} {
  set entry_height [expr {double([[$db findMaster $entry_master] getHeight]) / $dbu}]
  create_blockage -region [list $gap_x1 $core_ly $gap_x2 [expr {$core_ly + $entry_height + $macro_halo}]]
  puts [format "macros: rows of %.1f um between the column and the entry macro blocked" [expr {$gap_x2 - $gap_x1}]]
}
