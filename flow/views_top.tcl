# The hand-off views read as chip assembly reads them: a top of one tseq,
# every port wired straight to a top port, timed from the Liberty model at
# one corner
source flow/settings.tcl
source flow/views_ports.tcl
set corner $::env(VIEWS_CORNER)
set check_dir $::env(VIEWS_CHECK_DIR)
set views_dir $::env(VIEWS_CHECK_FROM)/views
file mkdir $check_dir

# Top netlist from the block's LEF pins, buses whole
set file [open $views_dir/$design.lef]
set lef [read $file]
close $file
set directions {}
set bits {}
set lef_pins {}
foreach {match pin direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $lef] {
  if {$use in {POWER GROUND}} {
    continue
  }
  lappend lef_pins $pin
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit
  dict set directions $base [string tolower $direction]
  if {$bit ne ""} {
    dict lappend bits $base $bit
  }
}
set top ${design}_top
set netlist $check_dir/$top.v
set file [open $netlist w]
puts $file "module $top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set index [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $index end]:[lindex $index 0]\] "
  }
  puts $file "  $direction $range$base;"
}
puts $file "  $design u_$design ([join [lmap base [dict keys $directions] {string cat . $base ( $base )}] {, }]);"
puts $file "endmodule"
close $file

read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/$design.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $views_dir/${design}_$corner.lib

# The model's pins must be the LEF's signal pins
set lib_pins [lmap pin [get_lib_pins $design/*] {get_full_name $pin}]
set strays 0
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    puts "FAIL port     $pin is in the LEF and not in the model"
    incr strays
  }
}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    puts "FAIL port     $pin is in the model and not in the LEF"
    incr strays
  }
}
if {$strays} {
  exit 1
}
puts "views: [llength $lef_pins] signal pins in the LEF and the model alike"

read_verilog $netlist
link_design $top

# The top reads the block's functional SDC, since the board drivers stand at
# the top's ports in front of the model and count once there. The model's
# SDC in the views must be that SDC less its drivers, or the budgets read
# here are not those the model was written with.
proc sdc_statements {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  lmap line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match set_driving_cell* $line]} continue
    set line
  }
}
set model_sdc $views_dir/${design}_func_model.sdc
set block_statements [sdc_statements $sdc_func]
set model_statements [sdc_statements $model_sdc]
if {$block_statements ne $model_statements} {
  foreach block_line $block_statements model_line $model_statements {
    if {$block_line ne $model_line} {
      puts "FAIL sdc      $model_sdc has \"$model_line\" where $sdc_func has \"$block_line\""
      exit 1
    }
  }
}
puts "views: [llength $model_statements] statements of ${design}_func_model.sdc match $sdc_func"

# Mean clock arrival inside the block at this corner, from its own timing
set arrival {}
set file [open $check_dir/block_$corner.csv]
foreach line [split [read $file] \n] {
  lassign [split $line ,] row_corner clock kind check value
  if {$kind eq "clock" && $check eq "arrival"} {
    dict set arrival $clock $value
  }
}
close $file
foreach clock $port_clocks {
  if {![dict exists $arrival $clock]} {
    error "views: no mean arrival of $clock in block_$corner.csv"
  }
}

# Port budgets restated for a top without a tree
# The block's budgets count from the mean clock arrival at its registers,
# and the model's arcs hold the block's own insertion. Here the clock edge
# reaches the model's clock pin at once, so each port delay moves by the
# mean arrival of its clock: later for inputs, earlier for outputs.
rename set_input_delay block_input_delay
rename set_output_delay block_output_delay
proc restated_delay {command sign args} {
  set at [lsearch -exact $args -clock]
  set delay [lindex $args end-1]
  if {$at >= 0 && [string is double -strict $delay]} {
    set clock [lindex $args $at+1]
    lset args end-1 [expr {$delay + $sign * [dict get $::arrival $clock]}]
  }
  $command {*}$args
}
interp alias {} set_input_delay {} restated_delay block_input_delay 1
interp alias {} set_output_delay {} restated_delay block_output_delay -1

# Clocks are propagated, as in the block. With ideal clocks the reader puts
# the model's clock pin at minus its clock-tree path, the short one for
# setup capture and the long one for launch, which favours every port path.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
puts "views: top $corner, [check_port_groups] ports in groups, mean arrival $arrival"

set file [open $check_dir/top_$corner.csv w]
puts $file "corner,group,direction,check,slack,startpoint,endpoint"
dict for {clock value} $arrival {
  puts $file [join [list $corner $clock clock arrival $value "" ""] ,]
}
write_group_rows $file $corner

# Paths inside the block reach the model only as a least clock period
with_output_to_variable text {report_check_types -min_period -digits 4}
foreach {match pin period least slack} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text] {
  puts $file [join [list $corner internal all setup $slack $pin "least period $least of $period"] ,]
}
close $file

write_group_reports $check_dir/top_$corner.rpt
puts "views: top $corner written"
