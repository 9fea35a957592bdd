# SRAM column, entry macro, halos and blockages
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/floorplan/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the macros by master and hierarchy name
set slots [dict create]
set entry ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $entry_master} {
    set entry $name
    continue
  }
  if {[lsearch -exact $column_masters $master] < 0} {
    continue
  }
  if {![regexp {(\d+)} $name -> index]} {
    error "macros: no index in $name"
  }
  if {[string match *$lane_pattern* $name]} {
    dict set slots lane$index $name
  } elseif {[string match *$word_pattern* $name]} {
    dict set slots word$index $name
  } else {
    error "macros: $name is neither a map lane nor a capture word"
  }
}
foreach slot $column_order {
  if {![dict exists $slots $slot]} {
    error "macros: no macro for $slot"
  }
}
if {[dict size $slots] != [llength $column_order] || $entry eq ""} {
  error "macros: expected [llength $column_order] column macros and one entry macro"
}

# A column of macros of two heights has its own placement script
if {[info exists column_script]} {
  source $column_script
} else {
  # Column geometry
  set column [$db findMaster $column_master]
  set macro_width [expr {double([$column getWidth]) / $dbu}]
  set macro_height [expr {double([$column getHeight]) / $dbu}]
  set channel [column_channel [expr {$core_uy - $core_ly}] $macro_height]
  if {$channel < $channel_min} {
    error "macros: channels of $channel um are under $channel_min um"
  }
  set column_height [expr {12 * $macro_height + 6 * $channel + 5 * $pair_gap}]
  set entry_width [expr {double([[$db findMaster $entry_master] getWidth]) / $dbu}]
  set entry_x [expr {floor(($core_ux - $entry_width) / $site_width) * $site_width}]

  # The west strip gives way where the spine is too narrow for the entry
  # macro beside the column, with two halos between them
  set strip [expr {min($west_strip, $entry_x - 2 * $macro_halo - $macro_width - $core_lx)}]
  if {$strip < $west_strip_min} {
    error "macros: a west strip of [format %.1f $strip] um is under $west_strip_min um; the core is too narrow"
  }
  if {$strip < $west_strip} {
    puts [format "macros: west strip narrowed to %.1f um to fit the entry macro in the spine" $strip]
  }
  set column_x [expr {floor(($core_lx + $strip) / $site_width) * $site_width}]
  set column_y [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2.0}]
  puts [format "macros: column at x %.2f, y %.2f to %.2f, channels %.0f um, gaps %.0f um" \
    $column_x $column_y [expr {$column_y + $column_height}] $channel $pair_gap]

  # Pairs: the lower macro mirrored so that its pins face up into the channel
  set y $column_y
  foreach {lower upper} $column_order {
    set y_lower [expr {round($y * 100) / 100.0}]
    set y_upper [expr {round(($y + $macro_height + $channel) * 100) / 100.0}]
    place_macro -macro_name [dict get $slots $lower] -location [list $column_x $y_lower] -orientation MX -exact
    place_macro -macro_name [dict get $slots $upper] -location [list $column_x $y_upper] -orientation R0 -exact
    set y [expr {$y + 2 * $macro_height + $channel + $pair_gap}]
  }

  # Entry macro in the south-east corner, pins facing north
  place_macro -macro_name $entry -location [list $entry_x $core_ly] -orientation MX -exact
}

# Halos, written to the DEF, and rows cut around them
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# No cells above or below the column, nor in the gaps between pairs
set x1 [expr {$column_x - $macro_halo}]
set x2 [expr {$column_x + $macro_width + $macro_halo}]
set edges [list $core_ly]
foreach {lower upper} $column_order {
  lappend edges [expr {double([[[$block findInst [dict get $slots $lower]] getBBox] yMin]) / $dbu}]
  lappend edges [expr {double([[[$block findInst [dict get $slots $upper]] getBBox] yMax]) / $dbu}]
}
lappend edges $core_uy
foreach {y1 y2} $edges {
  if {$y2 > $y1} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

file mkdir $build_dir/macros
write_db $build_dir/macros/$design.odb
