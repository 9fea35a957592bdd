# Utilization, decap and spare cells of a final layout, read from its DEF
# tclsh flow/check_physical.tcl FINAL.def flow/route_settings.tcl [ITEM ...]
# An item named after the settings may miss its target without failing the
# check; it is printed as MISS, for a target that an ECO is allowed to miss.
lassign $argv def_file settings_file
set allowed_misses [lrange $argv 2 end]
source $settings_file

# Cell sizes and classes from the LEF files
set sizes [dict create]
set classes [dict create]
foreach lef [concat [list $cell_lef] $macro_lefs] {
  set file [open $lef]
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s+CLASS\s+([^;]+?)\s*;} $line -> class]} {
      dict set classes $macro $class
    }
    if {$macro ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $file
}

# Placed components and the core rows
set file [open $def_file]
set dbu 1000
set components {}
set core_lx 1e18
set core_ly 1e18
set core_ux -1e18
set core_uy -1e18
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y orient count_x count_y step_x step_y]} {
    set core_lx [expr {min($core_lx, $x)}]
    set core_ly [expr {min($core_ly, $y)}]
    set core_ux [expr {max($core_ux, $x + $count_x * $step_x)}]
    set core_uy [expr {max($core_uy, $y + round($row_height * $dbu))}]
    continue
  }
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    set in_components 0
    continue
  }
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
    lappend components $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient
    continue
  }
  if {[regexp {^NETS \d+} $line]} {
    break
  }
}

# Spare cells in use: any pin but a flop's clock on a net other than the
# group's ties
set used_spares [dict create]
set net ""
set in_connections 0
while {[gets $file line] >= 0} {
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net rest]} {
    set in_connections 1
    set line $rest
  }
  if {!$in_connections} {
    continue
  }
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $line "+;"] 0]] {
    if {[string match "${spare_prefix}_*" $inst] && $pin ne "CLK" && ![string match "${spare_prefix}_*_tie_*" $net]} {
      dict set used_spares $inst 1
    }
  }
  if {[string first "+" $line] >= 0 || [string first ";" $line] >= 0} {
    set in_connections 0
  }
}
close $file

proc report {item pass value target} {
  if {!$pass && $item in $::allowed_misses} {
    puts [format "MISS %-20s %s (target %s), allowed for this layout" $item $value $target]
    return
  }
  puts [format "%s %-20s %s (target %s)" [expr {$pass ? "PASS" : "FAIL"}] $item $value $target]
  if {!$pass} {
    set ::failed 1
  }
}
set failed 0

# Sort the cells: logic counts every standard cell but fill and decap
set logic_area 0.0
set decap_area 0.0
set macro_area 0.0
set instances 0
set cells {}
set decaps {}
set spare_cells 0
set groups [dict create]
set used_groups [dict create]
foreach {name master x y orient} $components {
  if {![dict exists $sizes $master]} {
    puts "FAIL lef                  no size for $master"
    exit 1
  }
  lassign [dict get $sizes $master] width height
  set area [expr {$width * $height}]
  set centre_x [expr {$x + ($orient in {E W FE FW} ? $height : $width) / 2.0}]
  set centre_y [expr {$y + ($orient in {E W FE FW} ? $width : $height) / 2.0}]
  if {[string match "BLOCK*" [dict get $classes $master]]} {
    set macro_area [expr {$macro_area + $area}]
    incr instances
  } elseif {[lsearch -exact $decap_cells $master] >= 0} {
    set decap_area [expr {$decap_area + $area}]
    lappend decaps $centre_x $centre_y $area
  } elseif {[lsearch -exact $filler_cells $master] < 0} {
    set logic_area [expr {$logic_area + $area}]
    lappend cells $centre_x $centre_y $area
    incr instances
    if {[regexp "^${spare_prefix}_(\\d+)_" $name -> group]} {
      if {[dict exists $used_spares $name]} {
        dict set used_groups $group 1
      } else {
        incr spare_cells
      }
      dict lappend groups $group $centre_x $centre_y
    }
  }
}

# Utilization over the core less the macros
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly) / $dbu / $dbu}]
set utilization [expr {100.0 * $logic_area / ($core_area - $macro_area)}]
lassign $check_utilization_band low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2)" $utilization $logic_area [expr {$core_area - $macro_area}]] \
  "$low to $high%"

# Decap overall and in every window of logic
set share [expr {100.0 * $decap_area / $logic_area}]
report decap_share [expr {$share >= 100.0 * $check_decap_share}] [format "%.2f%% of cell area" $share] \
  [format ">= %.1f%%" [expr {100.0 * $check_decap_share}]]
set window $check_decap_window
set window_logic [dict create]
set window_decap [dict create]
set lx [expr {double($core_lx) / $dbu}]
set ly [expr {double($core_ly) / $dbu}]
foreach {x y area} $cells {
  dict incr window_logic [list [expr {int(($x - $lx) / $window)}] [expr {int(($y - $ly) / $window)}]] [expr {round($area)}]
}
foreach {x y area} $decaps {
  dict incr window_decap [list [expr {int(($x - $lx) / $window)}] [expr {int(($y - $ly) / $window)}]] [expr {round($area)}]
}
set least 1e9
set least_at {}
set counted 0
dict for {key logic} $window_logic {
  if {$logic < $check_decap_window_logic * $window * $window} {
    continue
  }
  incr counted
  set decap [expr {[dict exists $window_decap $key] ? [dict get $window_decap $key] : 0}]
  set ratio [expr {100.0 * $decap / $logic}]
  if {$ratio < $least} {
    set least $ratio
    set least_at [lmap index $key {expr {$index * $window}}]
  }
}
report decap_window [expr {$least >= 100.0 * $check_decap_window_share}] \
  [format "%.2f%% least over %d windows of %.0f um, at %s um" $least $counted $window $least_at] \
  [format ">= %.1f%%" [expr {100.0 * $check_decap_window_share}]]

# Spare groups: the share of unused spare cells in the instances, and the
# farthest cell from a group with no cell in use
foreach group [dict keys $used_groups] {
  dict unset groups $group
}
set group_count [dict size $groups]
set spare_share [expr {100.0 * $spare_cells / $instances}]
lassign $check_spare_share low high
report spare_share [expr {$spare_share >= 100.0 * $low && $spare_share <= 100.0 * $high}] \
  [format "%.2f%% (%d unused cells, %d groups wholly unused, of %d instances; %d cells in use in %d groups)" \
    $spare_share $spare_cells $group_count $instances [dict size $used_spares] [dict size $used_groups]] \
  [format "%.1f to %.1f%%" [expr {100.0 * $low}] [expr {100.0 * $high}]]
set centres {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [expr {$sum_x * 2 / [llength $points]}] [expr {$sum_y * 2 / [llength $points]}]
}
set farthest 0.0
set farthest_at {}
foreach {x y area} $cells {
  set nearest 1e9
  foreach {group_x group_y} $centres {
    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_at [list [format %.0f $x] [format %.0f $y]]
  }
}
report spare_reach [expr {$group_count > 0 && $farthest <= $spare_reach}] \
  [format "%.1f um from the cell at %s um to its nearest unused group" $farthest $farthest_at] "<= $spare_reach um"

exit $failed
