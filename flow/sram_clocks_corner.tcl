# Clock arrival of every SRAM at one corner on sign-off's layout and
# parasitics, against the mean arrival of clk at the registers that the
# port budgets count from, with its input and read setup slack; one session for each corner, since with several
# loaded a clock's arrival mixes them
source flow/settings.tcl
set corner $::env(CLOCKS_CORNER)
set signoff_dir $::env(CLOCKS_SIGNOFF)
set out_dir $::env(CLOCKS_DIR)
file mkdir $out_dir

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
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Midway between the early and late arrival of the rising edge, as the
# mean of the registers is taken
proc arrival_mid {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "sram_clocks: no rising clock edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Worst setup slack into the SRAM's inputs and out of its read
proc sram_slacks {inst} {
  set name [$inst getName]
  set worst_in 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $worst_in} {
        set worst_in $slack
      }
    }
  }
  set read [find_timing_paths -from [get_pins $name/A_CLK] -group_path_count 1 -endpoint_path_count 1]
  return [list $worst_in [get_property $read slack]]
}

set mean [mean_clock_arrival clk]
set file [open $out_dir/sram_clocks_$corner.csv w]
puts $file "corner,sram,arrival_ns,offset_ns,input_slack_ns,read_slack_ns"
puts $file [format "%s,registers of clk,%.4f,0.0000,," $corner $mean]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [arrival_mid [get_pins $name/A_CLK]]
  lassign [sram_slacks $inst] in_slack read_slack
  puts $file [format "%s,%s,%.4f,%.4f,%.4f,%.4f" $corner $name $arrival [expr {$arrival - $mean}] \
    $in_slack $read_slack]
  puts [format "sram_clocks: %-16s %-42s %7.3f %+7.3f %7.3f %7.3f" $corner $name $arrival \
    [expr {$arrival - $mean}] $in_slack $read_slack]
}
puts [format "sram_clocks: %-16s registers of clk, mean arrival %.3f ns" $corner $mean]
close $file
