# Power grid and supply taps
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/scan/$design.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Supply nets; the array supply of the SRAMs joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Taps: VDD and VSS alternate at even spacing along the north and south edges
set tm1_pitch [expr {round($die_ux / $taps_per_edge / $tm1_per_tap / 0.02) * 0.02}]
set tap_step [expr {$tm1_pitch * $tm1_per_tap / 2.0}]
set tap_first [expr {round(($die_ux - (2 * $taps_per_edge - 1) * $tap_step) / 2.0 / 0.01) * 0.01}]
set tm1_offset [expr {$tap_first - $tm1_width / 2.0 - $core_lx}]

# Core grid. Metal5 straps stay over the macros, because in the rows they
# stop the rails' via stacks to TopMetal1 (pdngen cannot repair the rails
# within 8 um of each strap).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_pitch / 4.0}] -starts_with POWER
# The rails' via stacks stay 6 um wide under the wider straps, since each
# carries only microamperes and wider stacks would block Metal2 to Metal4
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 14
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins. The offset
# puts a VDD strap over the periphery supply and others over the array
# supply in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER -halo 1
add_pdn_stripe -grid sram -layer Metal5 -width $m5_macro_width -pitch $m5_macro_pitch \
  -offset $m5_macro_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Tap pins: a TopMetal2 tab at the die edge over a TopMetal1 strap of its net
set tm2 [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
}
set half [expr {round($tap_width / 2.0 * $dbu)}]
set depth [expr {round($tap_depth * $dbu)}]
for {set i 0} {$i < 2 * $taps_per_edge} {incr i} {
  set net [$block findNet [expr {$i % 2 ? "VSS" : "VDD"}]]
  set bterm [$block findBTerm [$net getName]]
  set swire [lindex [$net getSWires] 0]
  set x [expr {round(($tap_first + $i * $tap_step) * $dbu)}]
  foreach {y1 y2} [list 0 $depth [expr {[$die yMax] - $depth}] [$die yMax]] {
    odb::dbSBox_create $swire $tm2 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm2 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
    $pin setPlacementStatus FIRM
  }
}

# Vias from the tabs down to TopMetal1
pdngen -reset
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
