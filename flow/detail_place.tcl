# Repair of slew and load, and legal placement
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/scan_stitch/$design.odb
# Shift mode too, since the scan outputs' gates are constant in the
# functional mode and their nets would go unrepaired
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_slow -mode func -liberty $slow_libs
define_scene shift_slow -mode shift -liberty $slow_libs
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# The scan enable and test mode are held by case analysis in every mode, yet
# reach thousands of pins, so their nets are buffered too.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin
detailed_placement
improve_placement
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

file mkdir $build_dir/detail_place
write_db $build_dir/detail_place/$design.odb
