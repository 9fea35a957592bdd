# ECO 1: a two-cycle trigger pulse, in metal alone on release 1.0's final
# database. Spare cells take the new register and gates; no cell is added,
# removed, moved or resized.
source flow/route_settings.tcl
set ::clock_tree_built 1
set eco_dir $build_dir
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/tseq"}]
set out_dir $eco_dir/final
file mkdir $out_dir

set build_dir $base_dir
load_stage final
set build_dir $eco_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Trigger register
set out_reg [$block findInst {u_state.trig_out$_DFF_PP0_}]
set sample_regs {}
foreach bit {0 1 2} {
  lappend sample_regs [$block findInst "u_state.trig_sample\[$bit\]\$_DFF_PP0_"]
}
foreach inst [concat $out_reg $sample_regs] {
  if {$inst eq "NULL"} {
    error "eco1: a trigger register is missing"
  }
}

# Spare groups, by the centre of their cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_(.*)$" [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict values [dict get $::groups $group]]
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
proc nearest_group {point exclude} {
  set best ""
  set best_distance 1e12
  foreach group [dict keys $::groups] {
    if {$group in $exclude} {
      continue
    }
    set d [distance $point [group_centre $group]]
    if {$d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  return $best
}

# The register, its gates and the trig_out multiplexer go in the group
# nearest trig_out's register; each sample bit's multiplexer in the group
# nearest its register, and the one of these nearest the first group
# repeats the first-cycle flag towards the others.
set hold_group [nearest_group [centre $out_reg] {}]
set used [list $hold_group]
set sample_groups {}
foreach inst $sample_regs {
  set group [nearest_group [centre $inst] $used]
  lappend used $group
  lappend sample_groups $group
}
set repeat_group [lindex $sample_groups 0]
foreach group $sample_groups {
  if {[distance [group_centre $group] [group_centre $hold_group]] < [distance [group_centre $repeat_group] [group_centre $hold_group]]} {
    set repeat_group $group
  }
}
foreach group $used {
  puts [format "eco1: group %s at (%.1f, %.1f) um" $group {*}[group_centre $group]]
}

# Timing of the trigger register before the change
use_lef_cut_resistance
define_process_corner -ext_model_index 0 X
proc extract {tag} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out_dir/$::design.spef
  foreach corner {slow fast} {
    write_scaled_spef $::out_dir/$::design.spef $::out_dir/${::design}_$corner.spef [set ::rc_scale_$corner]
    read_spef -name $corner $::out_dir/${::design}_$corner.spef
  }
  foreach {mode sdc} $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef fast
  }
  read_modes
  report_scenes $tag
}
proc path_slack {side scene args} {
  with_output_to_variable text {report_checks -path_delay $side -scene $scene {*}$args -digits 3}
  if {![regexp {([-\d.]+)\s+slack \(} $text -> slack]} {
    error "eco1: no path $args in $scene"
  }
  return $slack
}
proc report_trigger {tag registers} {
  set pins {}
  foreach inst $registers {
    lappend pins [$inst getName]/D
  }
  set file [open $::out_dir/trigger_$tag.rpt w]
  foreach scene {func_slow func_fast} side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scene $scene -to $pins -group_path_count 4 -digits 3}
    puts $file $text
    with_output_to_variable text {report_checks -path_delay $side -scene $scene -to [get_ports {trig_out trig_sample*}] -group_path_count 4 -digits 3}
    puts $file $text
    foreach pin $pins {
      puts [format "eco1: %s %-36s %s %s slack %7.3f ns" $tag $pin $scene $side [path_slack $side $scene -to $pin]]
    }
    foreach port {trig_out trig_sample[0] trig_sample[1] trig_sample[2]} {
      puts [format "eco1: %s %-36s %s %s slack %7.3f ns" $tag $port $scene $side [path_slack $side $scene -to [get_ports $port]]]
    }
  }
  close $file
}
extract before
report_trigger before [concat $out_reg $sample_regs]

global_route -start_incremental

# Reconnection
set touched [dict create]
proc attach {inst pin net} {
  $inst setDoNotTouch false
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block eco1_$name]
  $net setSigType SIGNAL
  return $net
}

set hold_reg [dict get $groups $hold_group sdfrbp_1]
set hold_nor [dict get $groups $hold_group nor2_1]
set hold_nand [dict get $groups $hold_group nand2_1]
set out_mux [dict get $groups $hold_group mux2_1]
set repeater [dict get $groups $repeat_group inv_1]

set out_q [net_of $out_reg Q]
set trigger [net_of $out_reg D]
set reset [net_of $out_reg RESET_B]
set hold [new_net trig_hold]
set hold_n [new_net trig_hold_n]
set out_n [new_net trig_out_n]
set first [new_net trig_first]
set first_n [new_net trig_first_n]
set first_far [new_net trig_first_far]
set out_next [new_net trig_out_next]

# Second-cycle register on the trigger register's reset
attach $hold_reg D $first
attach $hold_reg RESET_B $reset
attach $hold_reg Q $hold
attach $hold_reg Q_N $hold_n
attach $out_reg Q_N $out_n

# First cycle: trig_out high and the hold register low
attach $hold_nor A $out_n
attach $hold_nor B $hold
attach $hold_nor Y $first
attach $hold_nand A $out_q
attach $hold_nand B $hold_n
attach $hold_nand Y $first_n

# trig_out takes the trigger, or stays high in the first cycle
attach $out_mux S $first_n
attach $out_mux A1 $trigger
attach $out_mux A0 $first
attach $out_mux X $out_next
attach $out_reg D $out_next

# trig_sample holds in the first cycle and loads otherwise
attach $repeater A $first_n
attach $repeater Y $first_far
foreach inst $sample_regs group $sample_groups bit {0 1 2} {
  set mux [dict get $groups $group mux2_1]
  set position [net_of $inst D]
  set next [new_net trig_sample_next_$bit]
  attach $mux S $first_far
  attach $mux A1 [net_of $inst Q]
  attach $mux A0 $position
  attach $mux X $next
  attach $inst D $next
}

# Every net whose pins changed is routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $drt_time_limit \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1

set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set file [open $out_dir/drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco1: $markers router markers, $antennas antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

extract after
report_trigger after [concat $out_reg $sample_regs $hold_reg]
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end > $out_dir/$scene.setup.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -format end > $out_dir/$scene.hold.rpt
}

# The netlist leaves out cells without logic, as in the final stage
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [concat $filler_cells $decap_cells]} {
    dict set physical $name 1
  }
}
save_stage final
write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
puts "eco1: [llength [$block getInsts]] instances written"
