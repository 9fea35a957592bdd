#!/usr/bin/env tclsh
# Worst-path tables and their slacks against sign-off's: tclsh flow/paths_table.tcl PATHS_DIR REPORT_JSON [RST]

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh flow/paths_table.tcl PATHS_DIR REPORT_JSON \[RST\]"
  exit 2
}
lassign $argv paths_dir report_file rst_file
if {$rst_file eq ""} {
  set rst_file $paths_dir/paths.rst
}
package require json

# Sign-off prints its figures to the picosecond, so a few ps cover the
# rounding and what its timer computes apart from the layout tool's
set tolerance 0.003
set corners {slow_1p08V_125C fast_1p32V_m40C}

proc read_tsv {file} {
  set in [open $file]
  gets $in header
  set header [split $header \t]
  set rows {}
  while {[gets $in line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $in
  return $rows
}

set paths {}
set stage_rows {}
foreach corner $corners {
  foreach {kind file} [list paths $paths_dir/paths_$corner.tsv stage_rows $paths_dir/stages_$corner.tsv] {
    if {![file exists $file]} {
      puts stderr "paths_table: $file is missing"
      exit 2
    }
    lappend $kind {*}[read_tsv $file]
  }
}
set in [open $report_file]
set report [json::json2dict [read $in]]
close $in
if {![dict exists $report figures]} {
  puts stderr "paths_table: $report_file has no figures"
  exit 2
}
set figures [dict get $report figures]

# Cell delay spent on charging wire, estimated stage by stage as the
# library's drive resistance times the wire capacitance (kohm x fF = ps)
proc wire_load {corner mode rank} {
  set total 0.0
  foreach stage $::stage_rows {
    if {[dict get $stage corner] eq $corner && [dict get $stage mode] eq $mode && [dict get $stage rank] == $rank
        && [dict get $stage drive_kohm] ne ""} {
      set total [expr {$total + [dict get $stage drive_kohm] * [dict get $stage wire_ff] / 1000.0}]
    }
  }
  return $total
}

# Slacks against sign-off's figures: the worst of each mode and corner
set failures 0
proc item {name ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}
foreach path $paths {
  if {[dict get $path rank] != 1} {
    continue
  }
  dict with path {
    set role [dict get {max setup min hold} $check]
    set name $role/$mode/$corner
    set key ${role}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      item $name 0 "sign-off's report has no $key"
      continue
    }
    set theirs [dict get $figures $key]
    set off [expr {$slack - $theirs}]
    item $name [expr {abs($off) <= $tolerance}] [format "%.6f ns, sign-off %.6f ns, %+.1f ps apart (at most %.0f)" \
      $slack $theirs [expr {$off * 1000}] [expr {$tolerance * 1000}]]
  }
}

# Hold: the worst over the modes, one row for the modes that share it
set labelled {}
set counters [dict create]
set hold {}
foreach path $paths {
  if {[dict get $path check] eq "min" && ($hold eq "" || [dict get $path slack] < [dict get $hold slack])} {
    set hold $path
  }
}
foreach path $paths {
  dict with path {
    if {$check eq "min"} {
      if {$startpoint ne [dict get $hold startpoint] || $endpoint ne [dict get $hold endpoint] || $slack != [dict get $hold slack]} {
        continue
      }
      if {[llength $labelled] && [dict get [lindex $labelled end] check] eq "min"} {
        set last [lindex $labelled end]
        dict lappend last modes $mode
        lset labelled end $last
        continue
      }
      set label H1
    } else {
      set letter [string toupper [string index $mode 0]]
      dict incr counters $letter
      set label $letter[dict get $counters $letter]
    }
  }
  dict set path label $label
  dict set path modes [list [dict get $path mode]]
  lappend labelled $path
}

# Simple RST tables, each column as wide as its longest entry
proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set at 0
    foreach cell $row {
      lset widths $at [expr {max([lindex $widths $at], [string length $cell])}]
      incr at
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  join $lines \n
}

set listing {}
set parts {}
foreach path $labelled {
  dict with path {
    set corner_name [lindex [split $corner _] 0]
    set data [expr {$input + $sram + $cell + $wire}]
    lappend listing [list $label [join $modes ", "] $corner_name [dict get {max setup min hold} $check] \
      ``$startpoint`` ``$endpoint`` [format %+.3f $slack]]
    lappend parts [list $label [format %.3f $data] [format %.3f $sram] [format %.3f $cell] [format %.3f $wire] \
      [format %.1f [expr {100.0 * $wire / $data}]] [format %.2f [wire_load $corner $mode $rank]] $stages \
      [format %.0f $wire_um] [format %.0f $span_um] \
      [expr {$launch eq "" ? "port" : [format %.3f $launch]}] [format %.3f $capture] [format %.3f $crpr] \
      [format %+.3f $library] [format %.3f $uncertainty]]
  }
}
set rst [open $rst_file w]
puts $rst [table {Path Modes Corner Check Startpoint Endpoint {Slack (ns)}} $listing]
puts $rst ""
puts $rst [table {Path Data SRAM Cells Wires {Wire %} {Wire load} Stages {Wire um} {Span um} Launch Capture CRPR Library Uncertainty} $parts]
puts $rst "
Times are in ns at the path's corner, on the parasitics that sign-off
extracted. Data runs from the launching clock pin to the endpoint: SRAM is
the clock to output of a macro, Cells every other cell arc (clock to output
of a register included) and Wires the net delay from each driver to its
load pin. Wire load estimates how much of the cell delay goes into
charging wire, as the library's drive resistance times the wire
capacitance of each stage. Wire um adds up the Manhattan distance of every
net hop, and Span um is that from startpoint to endpoint. Launch and
Capture are the clock latencies at the two clock pins, CRPR the pessimism
that is given back, Library the endpoint's setup or hold time (a negative
setup time helps) and Uncertainty that of the constraints."
close $rst
puts [format "paths_table: %d paths in %s" [llength $labelled] $rst_file]

puts [expr {$failures ? "FAIL: $failures slack(s) apart from sign-off's" : "PASS: every worst slack within [format %.0f [expr {$tolerance * 1000}]] ps of sign-off's"}]
exit [expr {$failures ? 1 : 0}]
