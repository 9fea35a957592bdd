# Filler cells and the final database, DEF and netlist
source flow/route_settings.tcl
set ::clock_tree_built 1
load_stage $final_from
set out_dir $build_dir/final
file mkdir $out_dir

# Fill cells only: decap cells in the fill would break M1.b
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The netlist leaves out cells without logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact [concat $filler_cells $decap_cells] $name] >= 0} {
    dict set physical $name 1
  }
}

save_stage final
write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
puts "final: [llength [[ord::get_db_block] getInsts]] instances written"
