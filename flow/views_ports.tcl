# Port groups of the views check, each with its direction and port patterns

set port_groups {
  sample  input  {smp_*}
  capture input  {cap_ready}
  capture output {cap_data* cap_valid}
  trigger output {trig_*}
  ring    input  {ring_in_*}
  ring    output {ring_out_*}
  reset   input  {rst_n ring_rst_n}
  scan    input  {scan_in* scan_en test_mode}
  scan    output {scan_out*}
}
set port_clocks {clk ring_clk}

# Every signal port must fall in exactly one group or be a clock
proc check_port_groups {} {
  set owner {}
  foreach {group direction patterns} $::port_groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[dict exists $owner $name]} {
        error "views: port $name is in groups [dict get $owner $name] and $group"
      }
      dict set owner $name $group
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $owner $name] && $name ni $::port_clocks && $name ni {VDD VSS}} {
      error "views: port $name is in no group"
    }
  }
  return [dict size $owner]
}

# Worst path for one check, as {slack startpoint endpoint}, or empty where
# no constrained path matches the options
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# One CSV row a group and check
proc write_group_rows {file corner} {
  foreach {group direction patterns} $::port_groups {
    foreach {side check} {max setup min hold} {
      set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst [worst_path $side $side_option [get_ports $patterns]]
      if {$worst eq ""} {
        puts $file [join [list $corner $group $direction $check untimed "" ""] ,]
      } else {
        puts $file [csv_row $corner $group $direction $check $worst]
      }
    }
  }
}

proc csv_row {corner group direction check worst} {
  lassign $worst slack from to
  join [list $corner $group $direction $check [format %.4f $slack] $from $to] ,
}

# Worst path of each group and check in full
proc write_group_reports {path} {
  close [open $path w]
  foreach {group direction patterns} $::port_groups {
    set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks -path_delay $side $side_option [get_ports $patterns] -format full_clock_expanded \
        -digits 4 >> $path
    }
  }
}
