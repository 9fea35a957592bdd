# Hand-off parasitics of each corner and constraints of each mode
source flow/route_settings.tcl
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# Corners, the SRAMs' corner and the scale on capacitance
# The SRAMs' fast view is the one at -55 C. The kit's extraction rules are
# nominal, so the slow and fast corners take 12% more and 12% less
# capacitance, the spread of the kit's other rule sets. Sign-off scales
# them the same way.
set corners {
  slow_1p08V_125C slow_1p08V_125C 1.12
  typ_1p20V_25C typ_1p20V_25C 1.0
  fast_1p32V_m40C fast_1p32V_m55C 0.88
}

# Libraries read first, since the database names their cells
foreach {corner sram_corner scale} $corners {
  set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
  foreach master $macro_masters {
    lappend libs($corner) $sram_dir/lib/${master}_$sram_corner.lib
  }
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}
read_db $views_db

use_lef_cut_resistance

# Extraction
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "views: $views_db holds no routed net"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set nominal $views_dir/$design.nominal.spef
write_spef $nominal

foreach {corner sram_corner scale} $corners {
  set spef($corner) $views_dir/${design}_$corner.spef
  if {$scale == 1.0} {
    file copy -force $nominal $spef($corner)
  } else {
    write_scaled_spef $nominal $spef($corner) $scale
  }
  puts "views: spef $corner, capacitance x$scale"
}
file delete $nominal

# Constraints of each mode
# They are read after the tree with every corner's parasitics loaded, so
# that the port budgets refer to the one register nearest the mean clock
# arrival at all corners.
foreach {corner sram_corner scale} $corners {
  read_spef -name $corner $spef($corner)
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set_mode $mode
  foreach {corner sram_corner scale} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  set written $views_dir/${design}_$mode.sdc
  write_sdc -mode $mode $written

  # write_sdc names the first library read, the slow one, in each
  # set_driving_cell, and such a line fails at any other corner. The name
  # is dropped so that the loaded library supplies the cell.
  set file [open $written]
  set text [read $file]
  close $file
  set file [open $written w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file
  puts "views: sdc $mode from $sdc"
}
report_parasitic_annotation
