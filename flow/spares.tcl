# Spare cell groups for metal-only fixes
source flow/route_settings.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Standard cells, by centre in microns
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set instance_count [llength [$block getInsts]]

# The free rows count too, since the clock tree and repair add cells later:
# points every 20 um along every third row, clear of blockages and macros
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[incr row_index] % 3} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + 10 * $dbu}]} {$x < [$box xMax]} {incr x [expr {20 * $dbu}]} {
    set free 1
    foreach keepout $keepouts {
      if {$x >= [$keepout xMin] && $x <= [$keepout xMax] && $y >= [$keepout yMin] && $y <= [$keepout yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend cells [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
  }
}

# One group at the centroid of the cells of each tile
set origin_x [expr {double([$core xMin]) / $dbu}]
set origin_y [expr {double([$core yMin]) / $dbu}]
set tiles [dict create]
foreach {x y} $cells {
  set key [list [expr {int(($x - $origin_x) / $spare_pitch)}] [expr {int(($y - $origin_y) / $spare_pitch)}]]
  dict lappend tiles $key $x $y
}
set sites {}
dict for {key members} $tiles {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $members {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $members] / 2}]
  lappend sites [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A centroid can fall on a macro or leave a corner of its tile out of reach;
# every cell still uncovered then takes the centroid of the uncovered cells
# around it.
proc nearest_site {x y sites} {
  set best 1e12
  foreach {sx sy} $sites {
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
proc uncovered {cells sites reach} {
  set left {}
  foreach {x y} $cells {
    if {[nearest_site $x $y $sites] > $reach} {
      lappend left $x $y
    }
  }
  return $left
}
set left [uncovered $cells $sites $spare_reach_plan]
puts "spares: [expr {[llength $sites] / 2}] tile groups, [expr {[llength $left] / 2}] points out of reach"
while {[llength $left]} {
  lassign $left seed_x seed_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {x y} $left {
    if {hypot($x - $seed_x, $y - $seed_y) <= $spare_reach_plan} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set site_x [expr {$sum_x / $count}]
  set site_y [expr {$sum_y / $count}]
  if {[nearest_site $seed_x $seed_y [list $site_x $site_y]] > $spare_reach_plan} {
    set site_x $seed_x
    set site_y $seed_y
  }
  lappend sites $site_x $site_y
  set left [uncovered $left [list $site_x $site_y] $spare_reach_plan]
}

# Groups: one row of cells, ties first, centred on the site. The flop's
# tie drives its four data, scan and reset inputs, the other one the gates.
set clock_net [[$block findBTerm $spare_clock] getNet]
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}
set masters [concat $spare_flop $spare_gates]
set width 0
foreach name [concat $spare_tie $spare_tie $masters] {
  incr width [[$db findMaster $name] getWidth]
}
set row [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set spare_insts {}
set spare_flops {}
set group 0
foreach {x y} $sites {
  set prefix ${spare_prefix}_$group
  set ties {}
  foreach side {flop gates} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$side]
    set net [odb::dbNet_create $block ${prefix}_tie_${side}_net]
    [$tie findITerm $tie_pin] connect $net
    lappend ties $tie $net
    lappend spare_insts $tie
    set_dont_touch [list ${prefix}_tie_$side]
  }
  lassign $ties tie_flop net_flop tie_gates net_gates
  set insts [list $tie_flop $tie_gates]
  foreach name $masters {
    set master [$db findMaster $name]
    regsub {^sg13g2_} $name {} short
    set inst [odb::dbInst_create $block $master ${prefix}_$short]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$name eq $spare_flop ? $net_flop : $net_gates}]
      }
    }
    lappend insts $inst
    if {$name eq $spare_flop} {
      lappend spare_flops $inst
    } else {
      lappend spare_insts $inst
    }
  }

  set cursor [expr {(round(($x - $origin_x) * $dbu) - $width / 2) / $site_step * $site_step + [$core xMin]}]
  set index [expr {max(0, round(($y - $origin_y) * $dbu / $row - 0.5))}]
  foreach inst $insts {
    $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
    $inst setLocation $cursor [expr {[$core yMin] + $index * $row}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  incr group
}
set_dont_touch [lmap inst $spare_insts {$inst getName}]
global_connect

# Legalize, then freeze the groups
detailed_placement
foreach inst [concat $spare_insts $spare_flops] {
  $inst setPlacementStatus FIRM
}
check_placement

# Reach of the groups as placed
set centres [dict create]
foreach inst [concat $spare_insts $spare_flops] {
  regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> index
  set box [$inst getBBox]
  dict lappend centres $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set placed {}
dict for {index points} $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend placed [expr {$sum_x * 2 / [llength $points]}] [expr {$sum_y * 2 / [llength $points]}]
}
set farthest 0.0
foreach {x y} $cells {
  set farthest [expr {max($farthest, [nearest_site $x $y $placed])}]
}
set added [expr {[llength $spare_insts] + [llength $spare_flops]}]
puts [format "spares: %d groups, %d cells, %.2f%% of %d instances, farthest cell or free row %.1f um from a group" \
  $group $added [expr {100.0 * $added / ($instance_count + $added)}] [expr {$instance_count + $added}] $farthest]

save_stage spares
