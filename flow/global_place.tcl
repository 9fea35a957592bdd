# Global placement, timed on the functional mode
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/pdn/$design.odb
read_sdc $sdc_func
if {$place_clock_sdc ne ""} {
  read_sdc $place_clock_sdc
}
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# MAPQ: each register that loads a map lane's A_DOUT bit directly stands in
# the channel right beside that pin, in two rows next to the halo, so the
# SRAM read, over 5 ns from clock to output at slow, keeps its short wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [[$block getCoreArea] yMin]
set row [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set flops [dict values $scan_twins]
set pinned 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pinned_macro 0
  foreach pattern $pinned_read_patterns {
    if {[string match *$pattern* [$macro getName]]} {
      set pinned_macro 1
    }
  }
  if {!$pinned_macro} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first [expr {([$box yMax] + $halo - $core_ly + $row - 1) / $row}]
    set rows [list $first [expr {$first + 1}]]
  } else {
    set last [expr {([$box yMin] - $halo - $core_ly) / $row - 1}]
    set rows [list $last [expr {$last - 1}]]
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set flop [$sink getInst]
      if {[[$sink getMTerm] getName] ne "D" || [lsearch -exact $flops [[$flop getMaster] getName]] < 0} {
        continue
      }
      set index [lindex $rows [expr {$bit % 2}]]
      set x [expr {([[$iterm getBBox] xMin] - [[$flop getMaster] getWidth] / 2) / $site_step * $site_step}]
      $flop setOrient [expr {$index % 2 ? "MX" : "R0"}]
      $flop setLocation $x [expr {$core_ly + $index * $row}]
      $flop setPlacementStatus FIRM
      incr pinned
    }
  }
}
puts "global_place: $pinned MAPQ registers beside their SRAM pins"

# A tie cell for each tied pin, so that no constant net spans the die. A gap
# above zero keeps the later repairs from merging neighbouring ties again.
repair_tie_fanout -separation $tie_separation

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

file mkdir $build_dir/global_place
write_db $build_dir/global_place/$design.odb
write_def $build_dir/global_place/$design.def
