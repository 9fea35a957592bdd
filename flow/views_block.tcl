# Block-level timing of the final layout at one corner, by port group, as
# sign-off reads it: its database and parasitics, the functional SDC
source flow/settings.tcl
source flow/views_ports.tcl
set corner $::env(VIEWS_CORNER)
set check_dir $::env(VIEWS_CHECK_DIR)
set signoff_dir $::env(VIEWS_CHECK_SIGNOFF)
file mkdir $check_dir

# The SRAMs' fast view is the one at -55 C
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef

# The SDC asks for arrivals after set_load, so the parasitics are read again
# once it is in, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
puts "views: block $corner, [check_port_groups] ports in groups"

set file [open $check_dir/block_$corner.csv w]
puts $file "corner,group,direction,check,slack,startpoint,endpoint"

# Mean clock arrival at the registers, which the port budgets count from,
# and the early and late arrival at the register that stands for it
foreach clock $port_clocks {
  puts $file [join [list $corner $clock clock arrival [format %.4f [mean_clock_arrival $clock]] "" ""] ,]
  set reference [lindex [at_mean_arrival $clock] end]
  foreach {check property} {early arrival_min_rise late arrival_max_rise} {
    set value [format %.4f [get_property $reference $property]]
    puts $file [join [list $corner $clock clock $check $value [get_full_name $reference] ""] ,]
  }
}

write_group_rows $file $corner
write_group_reports $check_dir/block_$corner.rpt

# Whole block, then the paths that neither start nor end at a port
foreach {side check} {max setup min hold} {
  puts $file [csv_row $corner block all $check [worst_path $side]]
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $port_clocks} continue
  set port
}]
set_false_path -from $data_inputs
set_false_path -to [all_outputs]
foreach {side check} {max setup min hold} {
  puts $file [csv_row $corner internal all $check [worst_path $side]]
}
close $file
puts "views: block $corner written"
