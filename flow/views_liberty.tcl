# Hand-off timing model of one corner
source flow/route_settings.tcl
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/$design.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set corner $::env(VIEWS_CORNER)

# Only this corner's libraries are loaded. With several in one session the
# model of the fast corner takes the slow clock-to-output and hides hold
# misses at the top. The SRAMs' fast view is the one at -55 C.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $views_db
read_spef $views_dir/${design}_$corner.spef

# Functional constraints without the board drivers, since the model would
# count the clock port's driving cell into every arc
set ::clock_tree_built 1
read_sdc $views_dir/${design}_func_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: liberty $corner with [llength [get_ports *]] ports"
