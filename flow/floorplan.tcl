# Outline, rows and tracks
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# Cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flop_count
  }
}
set placed_area [expr {($cell_area + $scan_area) * $growth_repair}]
if {$frozen_cell_area ne ""} {
  set placed_area $frozen_cell_area
}
puts [format "floorplan: netlist cells %.0f um2, scan twins +%.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_area $flop_count $macro_area]
puts [format "floorplan: expected placed cell area %.0f um2%s" $placed_area \
  [expr {$frozen_cell_area ne "" ? " (frozen)" : " (x $growth_repair for tree and repair)"}]]

# Die of 3:2, long edges west and east, core at the target utilization:
# (w - 2 margin) (aspect w - 2 margin) = core area, solved for the width w
set core_need [expr {$placed_area / $util_target + $macro_area}]
set margin $core_margin
set aspect $die_aspect
set die_width [expr {(2.0 * $margin * (1 + $aspect) + sqrt(4.0 * $margin * $margin * (1 + $aspect) * (1 + $aspect) \
  - 4.0 * $aspect * (4.0 * $margin * $margin - $core_need))) / (2.0 * $aspect)}]
set die_width [expr {floor($die_width / 0.96) * 0.96}]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]

# Rows and sites are whole, so grow the die until the core holds the target
while {1} {
  set die_height [expr {$die_width * $aspect}]
  set core_width [expr {floor(($die_width - 2 * $core_lx) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_ly) / $row_height) * $row_height}]
  if {$placed_area / ($core_width * $core_height - $macro_area) <= $util_target} {
    break
  }
  set die_width [expr {$die_width + 0.96}]
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
  $die_width $die_height $core_width $core_height $core_lx $core_ly]
puts [format "floorplan: free core %.0f um2, utilization %.1f%% at the expected area" \
  [expr {$core_width * $core_height - $macro_area}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height - $macro_area)}]]

# The column of twelve macros must fit with channels of at least 60 um
if {[info exists column_script]} {
  set column_macros 0.0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $column_masters [[$inst getMaster] getName]] >= 0} {
      set column_macros [expr {$column_macros + double([[$inst getMaster] getHeight]) / $dbu}]
    }
  }
  set channel [expr {floor(($core_height - $column_end_min - $column_macros - 5 * $pair_gap) / 6.0)}]
  puts [format "floorplan: %.2f um of column macros, channels of %.0f um on average in a core of %.2f um" \
    $column_macros $channel $core_height]
} else {
  set macro_height [expr {double([[$db findMaster $column_master] getHeight]) / $dbu}]
  set channel [column_channel $core_height $macro_height]
  puts [format "floorplan: macro column %.2f um with channels of %.0f um in a core of %.2f um" \
    [expr {12 * $macro_height + 5 * $pair_gap + 6 * $channel}] $channel $core_height]
}
if {$channel < $channel_min} {
  error "floorplan: channels of $channel um are under $channel_min um; the core is too short for the macro column"
}
if {$channel < $channel_low} {
  puts "floorplan: warning, channels of $channel um are under $channel_low um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
