# Setup repair on the legal placement
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/detail_place/$design.odb
read_sdc $sdc_func
if {$place_clock_sdc ne ""} {
  read_sdc $place_clock_sdc
}
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# A speed grade may buffer long nets ahead of setup repair
estimate_parasitics -placement
if {[llength $place_design_args]} {
  repair_design {*}$place_design_args
}

# Setup repair resizes drivers, so slew is checked again behind it
estimate_parasitics -placement
repair_timing -setup {*}$place_repair_args
repair_design -slew_margin $repair_slew_margin
detailed_placement
if {$place_route_repair} {
  source flow/place_route_repair.tcl
}
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

file mkdir $build_dir/place
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v
