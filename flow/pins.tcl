# Signal pins by edge
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/macros/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Bits of a bus, lowest first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits $index
    }
  }
  return [lmap index [lsort -integer $bits] {format "%s\[%d\]" $name $index}]
}

# Spreads pins evenly over part of one edge, in list order (south to north,
# west to east)
proc place_edge {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set position $from
  foreach name $names {
    switch $edge {
      west  {set location [list 0 $position]; set layer $::pin_layer_we}
      east  {set location [list $::die_ux $position]; set layer $::pin_layer_we}
      south {set location [list $position 0]; set layer $::pin_layer_ns}
      north {set location [list $position $::die_uy]; set layer $::pin_layer_ns}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Column and entry macro edges
set column_right $core_lx
set entry_top $core_ly
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $column_master} {
    set column_right [expr {max($column_right, double([$box xMax]) / $dbu)}]
  } elseif {[[$inst getMaster] getName] eq $entry_master} {
    set entry_top [expr {double([$box yMax]) / $dbu}]
  }
}

# West: samples channel-major, all eight samples of channel 0 first, with
# the clock, reset and valid in the middle
set samples [bus smp_data]
set channels 32
set west {}
for {set c 0} {$c < $channels} {incr c} {
  if {$c == $channels / 2} {
    lappend west smp_valid clk rst_n
  }
  for {set i 0} {$i < [llength $samples] / $channels} {incr i} {
    lappend west [lindex $samples [expr {$channels * $i + $c}]]
  }
}
place_edge $west west [expr {$core_ly + $pin_edge_margin}] [expr {$core_uy - $pin_edge_margin}]

# East: capture link over the southern half, above the entry macro
set east [concat [bus cap_data] cap_valid cap_ready]
place_edge $east east [expr {$entry_top + $pin_edge_margin}] [expr {$die_uy / 2.0}]

# North: trigger and ring over the east spine
set north [concat trig_out [bus trig_sample] ring_clk ring_rst_n ring_in_valid ring_in_first \
  [bus ring_in_data] [bus ring_out_data] ring_out_valid ring_out_first]
place_edge $north north [expr {$column_right + $pin_edge_margin}] [expr {$core_ux - $pin_edge_margin}]

# South: scan, chain by chain, under the west strip and the column
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set south {}
foreach in $scan_in out $scan_out {
  if {[llength $south] == [llength $scan_in]} {
    lappend south scan_en test_mode
  }
  lappend south $in $out
}
place_edge $south south [expr {$core_lx + $pin_edge_margin}] [expr {$column_right - $pin_edge_margin}]

# Every port must have found its edge
set placed [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"

file mkdir $build_dir/pins
write_db $build_dir/pins/$design.odb
