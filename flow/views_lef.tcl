# Hand-off abstract LEF and netlists
source flow/route_settings.tcl
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
read_db $views_db
set block [ord::get_db_block]

# Abstract
# Every layer from Metal1 to TopMetal2 carries the block's own wires or
# straps, so each is blocked over the whole outline. The top reaches the
# signal pins at the edges and the supply taps on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# Cells without signal pins (fill, decap, taps)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}

# Netlists, plain and with supplies
write_verilog -remove_cells [dict keys $physical] $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $views_dir/${design}_pg.v

set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins [llength [$bterm getBPins]]
  } else {
    incr signal_pins
  }
}
puts "views: lef $signal_pins signal pins, $supply_pins supply pins"
puts "views: netlist leaves out [lsort [dict keys $physical]]"
