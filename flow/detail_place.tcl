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
if {$place_clock_sdc ne ""} {
  read_sdc -mode func $place_clock_sdc
}
read_sdc -mode shift $sdc_shift
define_scene func_slow -mode func -liberty $slow_libs
define_scene shift_slow -mode shift -liberty $slow_libs
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Port buffers. Ports that are constant in the functional mode (scan and
# test ports) are left out by buffer_ports, though they switch in test, so
# they get theirs one by one.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [$first getName]]} {
    continue
  }
  set cell [expr {[$bterm getIoType] eq "INPUT" ? $input_buffer : $output_buffer}]
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "detail_place: $port_buffers ports buffered one by one"

# Port buffers stay, since a later setup repair would take out the one on
# a port path with time to spare
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    foreach iterm [$net getITerms] {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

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
