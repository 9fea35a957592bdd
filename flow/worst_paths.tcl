# Worst paths of the final layout at one corner, on sign-off's parasitics
source flow/route_settings.tcl
set corner $::env(PATHS_CORNER)
set paths_db [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/final/$design.odb"}]
set signoff_dir [expr {[info exists ::env(PATHS_SIGNOFF)] ? $::env(PATHS_SIGNOFF) : "build/signoff/$design"}]
set out_dir [expr {[info exists ::env(PATHS_DIR)] ? $::env(PATHS_DIR) : "$build_dir/paths"}]
file mkdir $out_dir

# What each corner reports: setup paths by mode at the slow corner, and at
# the fast one the worst hold path of every mode that sign-off judges
set plans {
  slow_1p08V_125C {libs slow_libs check max modes {func 5 bist 1}}
  fast_1p32V_m40C {libs fast_libs check min modes {func 1 shift 1 bist 1}}
}
if {![dict exists $plans $corner]} {
  error "worst_paths: no plan for corner $corner"
}
set libs [set ::[dict get $plans $corner libs]]
set check [dict get $plans $corner check]
set counts [dict get $plans $corner modes]
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  error "worst_paths: no parasitics at $spef"
}

# Only this corner's libraries, so that every delay comes from them
foreach lib $libs {
  read_liberty $lib
}
read_db $paths_db
read_spef $spef

# A scene for each mode, then its constraints on the propagated tree, as
# sign-off reads them
set ::clock_tree_built 1
foreach {mode count} $counts {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libs
}
foreach {mode count} $counts {
  read_sdc -mode $mode [dict get $modes $mode]
  set_mode $mode
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets asked for arrivals, after which the timer keeps each
# net's reduced load; reading the parasitics again times every set_load
read_spef $spef
report_parasitic_annotation

set_cmd_units -time ns -capacitance fF -resistance kohm

proc ns {seconds} {
  expr {$seconds * 1e9}
}

proc is_macro {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}
}

# Location of a pin in um: a port's first pin shape, or an instance pin's
# shapes, or the instance's centre for a pin without shapes
proc location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Arrival of a clock edge at a register's clock pin, late for setup and
# early for hold, in ns
proc clock_pin_arrival {pin scene check} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "worst_paths: no rising clock edge at [get_full_name $pin]"
  }
  expr {$check eq "max" ? $late : $early}
}

# The path's launch clock pin follows the startpoint in its list of pins,
# which runs from the endpoint back to the clock source
proc launch_clock_pin {end} {
  set pins [[$end path] pins]
  set at [lsearch -exact $pins [get_property $end startpoint]]
  if {$at < 0 || $at + 1 >= [llength $pins]} {
    return ""
  }
  lindex $pins [expr {$at + 1}]
}

# Load of a driver pin in fF, all of it and the wire's share, and the
# drive resistance that the library gives its output in kohm
proc load_of {pin} {
  set net [get_nets -of_objects $pin]
  with_output_to_variable text {report_net -digits 6 $net}
  if {![regexp {Wire capacitance: ([\d.]+)} $text -> wire] \
      || ![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> least total]} {
    error "worst_paths: no capacitance for [get_full_name $net]"
  }
  if {$total eq ""} {
    set total $least
  }
  set port [$pin liberty_port]
  set drive [expr {$port eq "NULL" ? "" : [get_property $port drive_resistance]}]
  list $total $wire $drive
}

# Each stage of the data path with its delay in ns and the wire's span in
# um: clock to output of an SRAM or a register, a cell arc, or the wire to
# a load pin. A port's first stage is its input delay.
proc stages {end scene check} {
  set points [$end points]
  set first [lindex $points 0]
  set start [$first pin]
  set edge [ns [lindex [[get_property $end startpoint_clock] waveform] 0]]
  if {[$start is_top_level_port]} {
    set launch ""
    set rows [list [list input $start [expr {[ns [$first arrival]] - $edge}] 0.0]]
  } else {
    set launch [expr {[clock_pin_arrival [launch_clock_pin $end] $scene $check] - $edge}]
    set kind [expr {[is_macro $start] ? "sram" : "cell"}]
    set rows [list [list $kind $start [expr {[ns [$first arrival]] - $edge - $launch}] 0.0]]
  }
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [ns [expr {[$point arrival] - [$previous arrival]}]]
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
      set kind [expr {[is_macro $pin] ? "sram" : "cell"}]
      set distance 0.0
    } else {
      set kind wire
      set distance [manhattan [location [$previous pin]] [location $pin]]
    }
    lappend rows [list $kind $pin $delay $distance]
    set previous $point
  }
  list $edge $launch $rows
}

# Worst ends of each mode, one path to each endpoint. Checks into ports are
# sign-off's output checks and stay out, as do recovery and removal.
set role [dict get {max setup min hold} $check]
set summary [open $out_dir/paths_$corner.tsv w]
puts $summary [join {corner mode check rank slack startpoint endpoint launch_edge launch capture crpr
  library uncertainty input sram cell wire stages wire_um span_um} \t]
set details [open $out_dir/stages_$corner.tsv w]
puts $details [join {corner mode rank kind pin delay wire_um x_um y_um load_ff wire_ff drive_kohm} \t]
set report $out_dir/paths_$corner.rpt
close [open $report w]

foreach {mode count} $counts {
  set found {}
  foreach end [find_timing_paths -path_delay $check -scenes $mode -group_path_count [expr {$count + 100}] \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] eq $role && ![[$end pin] is_top_level_port]} {
      lappend found [list [$end slack] $end]
    }
  }
  if {[llength $found] < $count} {
    error "worst_paths: $mode has [llength $found] $role ends, fewer than $count"
  }
  set rank 0
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    set end [lindex $item 1]
    incr rank
    set startpoint [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    lassign [stages $end $mode $check] edge launch rows

    set sums [dict create input 0.0 sram 0.0 cell 0.0 wire 0.0]
    set cells 0
    set wire_um 0.0
    foreach row $rows {
      lassign $row kind pin delay distance
      dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
      if {$kind in {sram cell}} {
        incr cells
      }
      set wire_um [expr {$wire_um + $distance}]
      lassign [location $pin] x y
      set load {}
      if {$kind in {sram cell}} {
        set load [load_of $pin]
      }
      puts $details [join [list $corner $mode $rank $kind [get_full_name $pin] [format %.6f $delay] \
        [format %.2f $distance] [format %.2f $x] [format %.2f $y] {*}$load] \t]
    }

    # The parts must add up to the timer's own arrival
    set arrival [ns [$end data_arrival_time]]
    set parts [expr {$edge + ($launch eq "" ? 0.0 : $launch) + [tcl::mathop::+ {*}[dict values $sums]]}]
    if {abs($parts - $arrival) > 1e-4} {
      error [format "worst_paths: the stages of %s add up to %.6f ns, the arrival is %.6f ns" \
        [get_full_name $endpoint] $parts $arrival]
    }

    # Capture side: latency, the credit of pessimism removal, the library's
    # setup or hold time, and the uncertainty as what remains of the
    # required time
    set capture [ns [$end target_clk_delay]]
    set crpr [expr {($check eq "max" ? 1 : -1) * [ns [$end check_crpr]]}]
    set library [ns [$end margin]]
    set clock_at [ns [$end target_clk_arrival]]
    set required [ns [$end data_required_time]]
    if {$check eq "max"} {
      set uncertainty [expr {$clock_at + $crpr - $library - $required}]
    } else {
      set uncertainty [expr {$required - $clock_at + $crpr - $library}]
    }
    set span [manhattan [location $startpoint] [location $endpoint]]

    set values [list $corner $mode $check $rank [format %.6f [ns [$end slack]]] \
      [get_full_name $startpoint] [get_full_name $endpoint] [format %.6f $edge] \
      [expr {$launch eq "" ? "" : [format %.6f $launch]}] [format %.6f $capture] [format %.6f $crpr] \
      [format %.6f $library] [format %.6f $uncertainty]]
    foreach kind {input sram cell wire} {
      lappend values [format %.6f [dict get $sums $kind]]
    }
    lappend values $cells [format %.1f $wire_um] [format %.1f $span]
    puts $summary [join $values \t]

    set report_file [open $report a]
    puts $report_file "== $mode $role $rank"
    close $report_file
    report_checks -path_delay $check -scenes $mode -through $startpoint -to $endpoint \
      -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 4 >> $report
  }
}
close $summary
close $details
puts "worst_paths: $corner [llength [dict keys $counts]] modes, paths in $out_dir/paths_$corner.tsv"
