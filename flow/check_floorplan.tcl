#!/usr/bin/env tclsh
# Floorplan and scan targets of a placed DEF: tclsh flow/check_floorplan.tcl DEF [SETTINGS]

if {[llength $argv] < 1} {
  puts stderr "usage: tclsh flow/check_floorplan.tcl DEF \[SETTINGS\]"
  exit 2
}
set def_file [lindex $argv 0]
set settings_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "flow/settings.tcl"}]
source $settings_file

set failures 0
proc item {name ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# Cell sizes and pin directions from the LEFs
set sizes [dict create]
set outputs [dict create]
foreach lef [concat [list $cell_lef] $macro_lefs] {
  set in [open $lef]
  set macro ""
  set pin ""
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {set macro [lindex $words 1]}
      SIZE {
        if {$macro ne "" && $pin eq ""} {
          dict set sizes $macro [list [lindex $words 1] [lindex $words 3]]
        }
      }
      PIN {set pin [lindex $words 1]}
      DIRECTION {
        if {$pin ne "" && [lindex $words 1] eq "OUTPUT"} {
          dict set outputs $macro $pin 1
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
  close $in
}

# DEF sections as lists of statements
set in [open $def_file]
set text [read $in]
close $in
proc section {name} {
  set start [string first "\n$name " $::text]
  set end [string first "\nEND $name" $::text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $::text [string first "\n" $::text [expr {$start + 1}]] $end]
  return [lrange [split $body ";"] 0 end-1]
}
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_lx die_ly die_ux die_uy
foreach var {die_lx die_ly die_ux die_uy} {
  set $var [expr {double([set $var]) / $dbu}]
}

# Rows give the core
set core_lx 1e9
set core_ly 1e9
set core_ux -1e9
set core_uy -1e9
set rows {}
foreach line [split $text "\n"] {
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y nx ny sx sy]} {
    set x1 [expr {double($x) / $dbu}]
    set y1 [expr {double($y) / $dbu}]
    set x2 [expr {$x1 + double($nx) * $sx / $dbu}]
    set y2 [expr {$y1 + $row_height}]
    lappend rows [list $x1 $y1 $x2 $y2]
    set core_lx [expr {min($core_lx, $x1)}]
    set core_ly [expr {min($core_ly, $y1)}]
    set core_ux [expr {max($core_ux, $x2)}]
    set core_uy [expr {max($core_uy, $y2)}]
  }
}

# Components
set cells [dict create]
set macros [dict create]
foreach statement [section COMPONENTS] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    continue
  }
  set name [lindex $words 1]
  set master [lindex $words 2]
  set entry [dict create master $master placed 0 halo {}]
  set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
  if {$at >= 0} {
    lassign [dict get $sizes $master] width height
    set x [expr {double([lindex $words $at+2]) / $dbu}]
    set y [expr {double([lindex $words $at+3]) / $dbu}]
    set orient [lindex $words $at+5]
    if {$orient in {E W FE FW}} {
      lassign [list $height $width] width height
    }
    dict set entry placed 1
    dict set entry orient $orient
    dict set entry box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  set at [lsearch -exact $words HALO]
  if {$at >= 0} {
    dict set entry halo [lmap value [lrange $words $at+1 $at+4] {expr {double($value) / $dbu}}]
  }
  if {[lsearch -exact $macro_masters $master] >= 0} {
    dict set macros $name $entry
  } else {
    dict set cells $name $entry
  }
}

# Pins, the power taps among them
set pins [dict create]
foreach statement [section PINS] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    continue
  }
  set name [lindex $words 1]
  set net [lindex $words [expr {[lsearch -exact $words NET] + 1}]]
  set use [expr {[lsearch -exact $words USE] >= 0 ? [lindex $words [lsearch -exact $words USE]+1] : "SIGNAL"}]
  set direction [lindex $words [expr {[lsearch -exact $words DIRECTION] + 1}]]
  set shapes {}
  set layer ""
  set rect {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      LAYER {
        set layer [lindex $words $i+1]
        set rect [lmap value [list [lindex $words $i+3] [lindex $words $i+4] [lindex $words $i+7] [lindex $words $i+8]] {expr {double($value) / $dbu}}]
      }
      PLACED - FIXED {
        set x [expr {double([lindex $words $i+2]) / $dbu}]
        set y [expr {double([lindex $words $i+3]) / $dbu}]
        lappend shapes [list $layer [expr {$x + ([lindex $rect 0] + [lindex $rect 2]) / 2}] [expr {$y + ([lindex $rect 1] + [lindex $rect 3]) / 2}]]
      }
    }
  }
  dict set pins $name [dict create net $net use $use direction $direction shapes $shapes]
}

# Nets: pins on each net, and the driver of each net
set net_pins [dict create]
set driver [dict create]
set pin_net [dict create]
foreach statement [section NETS] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    continue
  }
  set net [lindex $words 1]
  foreach {all comp pin} [regexp -all -inline {\( (\S+) (\S+) \)} $statement] {
    dict lappend net_pins $net [list $comp $pin]
    dict set pin_net $comp/$pin $net
    if {$comp eq "PIN"} {
      if {[dict exists $pins $pin] && [dict get $pins $pin direction] eq "INPUT"} {
        dict set driver $net [list PIN $pin]
      }
    } elseif {[dict exists $cells $comp]} {
      if {[dict exists $outputs [dict get $cells $comp master] $pin]} {
        dict set driver $net [list $comp $pin]
      }
    }
  }
  set layers [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement]
  foreach {all layer} $layers {
    dict set routed_layers $layer 1
  }
}
if {![info exists routed_layers]} {
  set routed_layers [dict create]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

# Outline
set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]
item outline [expr {abs($height / $width - $die_aspect) < 0.005 && $height > $width}] \
  [format "die %.2f x %.2f um, height over width %.3f (%.1f wanted, long edges west and east)" \
    $width $height [expr {$height / $width}] $die_aspect]

# Utilization
set cell_area 0.0
set macro_area 0.0
dict for {name entry} $cells {
  set master [dict get $entry master]
  if {[regexp {_(fill|decap)_} $master]} {
    continue
  }
  lassign [dict get $sizes $master] w h
  set cell_area [expr {$cell_area + $w * $h}]
}
dict for {name entry} $macros {
  lassign [dict get $sizes [dict get $entry master]] w h
  set macro_area [expr {$macro_area + $w * $h}]
}
set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
lassign $check_util_band low high
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less macros), band %.0f to %.0f%% at placement, target %.0f%% after the clock tree and repair" \
    $utilization $cell_area $free $low $high [expr {100 * $util_target}]]

# Every cell placed
set unplaced [llength [lmap {name entry} $cells {expr {[dict get $entry placed] ? [continue] : $name}}]]
item placed [expr {$unplaced == 0}] "$unplaced of [dict size $cells] cells unplaced"

# Macros: orientations, column order, pairs facing their channels
set column {}
set entry_macro ""
set bad_orient {}
dict for {name entry} $macros {
  if {![dict get $entry placed]} {
    lappend bad_orient "$name unplaced"
    continue
  }
  if {[dict get $entry orient] ni {N FS}} {
    lappend bad_orient "$name [dict get $entry orient]"
  }
  if {[dict get $entry master] eq $entry_master} {
    set entry_macro $name
  } else {
    lappend column [list [lindex [dict get $entry box] 1] $name]
  }
}
item orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? "not R0 or MX: [join $bad_orient {, }]" : "all [dict size $macros] macros R0 or MX"}]

set column [lsort -real -index 0 $column]
set order_ok [expr {[llength $column] == [llength $column_order]}]
set found {}
set xs {}
set problems {}
foreach pair $column slot $column_order {
  set name [lindex $pair 1]
  if {$name eq ""} {
    continue
  }
  regexp {(\d+)} $name -> index
  if {[string match *$lane_pattern* $name]} {
    set kind lane$index
  } elseif {[string match *$word_pattern* $name]} {
    set kind word$index
  } else {
    set kind ?
  }
  lappend found $kind
  if {$kind ne $slot} {
    set order_ok 0
  }
  lappend xs [lindex [dict get $macros $name box] 0]
}
if {[llength [lsort -unique -real $xs]] != 1} {
  set order_ok 0
  lappend problems "not in one column"
}
set spacing {}
for {set i 0} {$i + 1 < [llength $column]} {incr i} {
  set lower [dict get $macros [lindex $column $i 1]]
  set upper [dict get $macros [lindex $column $i+1 1]]
  set gap [expr {[lindex [dict get $upper box] 1] - [lindex [dict get $lower box] 3]}]
  if {$i % 2 == 0} {
    if {[dict get $lower orient] ne "FS" || [dict get $upper orient] ne "N"} {
      set order_ok 0
      lappend problems "pair [expr {$i / 2}] pins not facing"
    }
    if {$gap < $channel_min} {
      set order_ok 0
      lappend problems [format "channel %d of %.1f um" [expr {$i / 2}] $gap]
    }
    lappend spacing [format "c%.0f" $gap]
  } else {
    if {$gap < $pair_gap - 5 || $gap > $pair_gap + 5} {
      set order_ok 0
      lappend problems [format "gap %.1f um" $gap]
    }
    lappend spacing [format "g%.0f" $gap]
  }
}
set column_box {}
if {[llength $column]} {
  set bottom [dict get $macros [lindex $column 0 1]]
  set top [dict get $macros [lindex $column end 1]]
  set column_box [list [lindex [dict get $bottom box] 0] [lindex [dict get $bottom box] 1] \
    [lindex [dict get $top box] 2] [lindex [dict get $top box] 3]]
  set slack [expr {($core_uy - $core_ly) - ([lindex $column_box 3] - [lindex $column_box 1])}]
  if {$slack < $column_end_min} {
    set order_ok 0
    lappend problems [format "column only %.1f um shorter than the core" $slack]
  }
}
item column $order_ok [format "south to north %s, spacing %s%s" [join $found " "] [join $spacing " "] \
  [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]

set entry_ok 0
if {$entry_macro ne "" && [llength $column_box]} {
  set box [dict get $macros $entry_macro box]
  set entry_ok [expr {[dict get $macros $entry_macro orient] eq "FS" && [lindex $box 0] >= [lindex $column_box 2] \
    && [lindex $box 1] < [lindex $column_box 1] + 0.5 * ([lindex $column_box 3] - [lindex $column_box 1]) / 6}]
}
item entry $entry_ok "$entry_master at the south end of the east spine with its pins facing north"

# Keep-outs: halos on every macro, no rows and no cells in them, blockages
# over the column's ends and the gaps between pairs
set halo_problems {}
set keep_outs {}
dict for {name entry} $macros {
  set halo [dict get $entry halo]
  if {[llength $halo] != 4 || [tcl::mathfunc::min {*}$halo] < $macro_halo - 1e-6} {
    lappend halo_problems "$name halo [expr {[llength $halo] ? $halo : {missing}}]"
    continue
  }
  lassign [dict get $entry box] x1 y1 x2 y2
  lassign $halo left bottom right top
  lappend keep_outs [list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 + $right}] [expr {$y2 + $top}]]
}
set row_hits 0
foreach row $rows {
  foreach box $keep_outs {
    if {[overlaps $row $box]} {
      incr row_hits
    }
  }
}
set cell_hits 0
dict for {name entry} $cells {
  if {![dict get $entry placed]} {
    continue
  }
  foreach box $keep_outs {
    if {[overlaps [dict get $entry box] $box]} {
      incr cell_hits
    }
  }
}
item halos [expr {[llength $halo_problems] == 0 && $row_hits == 0 && $cell_hits == 0}] \
  [format "%d macros with halos of %.0f um or more, %d rows and %d cells inside them%s" \
    [llength $keep_outs] $macro_halo $row_hits $cell_hits \
    [expr {[llength $halo_problems] ? "; [join $halo_problems {; }]" : ""}]]

set blockages {}
foreach statement [section BLOCKAGES] {
  if {[regexp {PLACEMENT} $statement] && ![regexp {SOFT|PARTIAL} $statement]} {
    foreach {all x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
      lappend blockages [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]
    }
  }
}
set open_spans {}
if {[llength $column]} {
  set edges [list $core_ly]
  foreach {lower upper} [lmap pair $column {lindex $pair 1}] {
    lappend edges [lindex [dict get $macros $lower box] 1] [lindex [dict get $macros $upper box] 3]
  }
  lappend edges $core_uy
  foreach {y1 y2} $edges {
    if {$y2 - $y1 < 1e-6} {
      continue
    }
    set middle [list [expr {[lindex $column_box 0] + 1}] [expr {$y1 + 0.1}] [expr {[lindex $column_box 2] - 1}] [expr {$y2 - 0.1}]]
    set covered 0
    foreach box $blockages {
      if {[lindex $box 0] <= [lindex $middle 0] && [lindex $box 2] >= [lindex $middle 2] \
        && [lindex $box 1] <= [lindex $middle 1] && [lindex $box 3] >= [lindex $middle 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_spans [format "%.0f-%.0f" $y1 $y2]
    }
  }
}
set stray 0
if {[llength $column_box]} {
  dict for {name entry} $cells {
    if {![dict get $entry placed]} {
      continue
    }
    lassign [dict get $entry box] x1 y1 x2 y2
    if {$x2 > [lindex $column_box 0] && $x1 < [lindex $column_box 2] \
      && ($y1 >= [lindex $column_box 3] || $y2 <= [lindex $column_box 1])} {
      incr stray
    }
  }
}
item blockages [expr {[llength $blockages] > 0 && [llength $open_spans] == 0 && $stray == 0}] \
  [format "%d placement blockages, column ends and gaps %s, %d cells above or below the column" \
    [llength $blockages] [expr {[llength $open_spans] ? "open at y [join $open_spans {, }]" : "covered"}] $stray]

# Pin sides
proc edge_of {x y} {
  set distances [list [expr {$x - $::die_lx}] west [expr {$::die_ux - $x}] east \
    [expr {$y - $::die_ly}] south [expr {$::die_uy - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}
set sides {
  {smp_* clk rst_n} west
  {cap_*} east
  {trig_* ring_*} north
  {scan_* test_mode} south
}
set misplaced {}
set layer_problems {}
set counts [dict create west 0 east 0 north 0 south 0]
set west_order {}
set power [dict create]
dict for {name pin} $pins {
  set shapes [dict get $pin shapes]
  if {[llength $shapes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    foreach shape $shapes {
      lassign $shape layer x y
      if {$layer ne "TopMetal2"} {
        lappend layer_problems "$name on $layer"
      }
      dict lappend power [edge_of $x $y] [list $x [dict get $pin net]]
    }
    continue
  }
  lassign [lindex $shapes 0] layer x y
  set wanted ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set side [edge_of $x $y]
  dict incr counts $side
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  } elseif {$side eq "east" && $y > ($die_ly + $die_uy) / 2 + 1} {
    lappend misplaced "$name in the northern half"
  }
  if {$side eq "west" && [regexp {^smp_data\[(\d+)\]$} $name -> bit]} {
    lappend west_order [list $y [expr {($bit % 32) * 8 + $bit / 32}]]
  }
  set signal_layers_list {Metal1 Metal2 Metal3 Metal4 Metal5}
  if {[lsearch -exact $signal_layers_list $layer] < 0 \
    || [lsearch -exact $signal_layers_list $layer] > [lsearch -exact $signal_layers_list $top_signal_layer]} {
    lappend layer_problems "$name on $layer"
  }
}
item pin-sides [expr {[llength $misplaced] == 0}] \
  [format "west %d, east %d, north %d, south %d%s" [dict get $counts west] [dict get $counts east] \
    [dict get $counts north] [dict get $counts south] \
    [expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 9] {, }]" : ""}]]

set ranks [lmap pair [lsort -real -index 0 $west_order] {lindex $pair 1}]
set in_order [expr {[llength $ranks] == 256 && $ranks eq [lsort -integer $ranks]}]
item pin-order $in_order \
  [expr {$in_order ? "smp_data channel-major from south to north, all 8 samples of each channel together" \
    : "smp_data not channel-major ([llength $ranks] bits on the west edge)"}]

set tap_problems {}
foreach side {north south} {
  set taps [lsort -real -index 0 [expr {[dict exists $power $side] ? [dict get $power $side] : {}}]]
  set nets [lmap tap $taps {lindex $tap 1}]
  if {[llength $taps] != 2 * $taps_per_edge} {
    lappend tap_problems "[llength $taps] on $side"
    continue
  }
  for {set i 1} {$i < [llength $nets]} {incr i} {
    if {[lindex $nets $i] eq [lindex $nets $i-1]} {
      lappend tap_problems "$side not alternating"
      break
    }
  }
  set steps {}
  for {set i 1} {$i < [llength $taps]} {incr i} {
    lappend steps [expr {[lindex $taps $i 0] - [lindex $taps $i-1 0]}]
  }
  if {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > 0.02 * $width} {
    lappend tap_problems "$side unevenly spaced"
  }
}
foreach side {east west} {
  if {[dict exists $power $side]} {
    lappend tap_problems "supply pins on the $side edge"
  }
}
item supply-taps [expr {[llength $tap_problems] == 0}] \
  [expr {[llength $tap_problems] ? [join $tap_problems {, }] : "$taps_per_edge taps per rail on the north and south edges, TopMetal2, alternating, evenly spaced"}]

# Routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set too_high [lmap layer [dict keys $routed_layers] {expr {[lsearch -exact $allowed $layer] < 0 ? $layer : [continue]}}]
set settings_top [lindex [split $signal_layers -] end]
item layers [expr {$settings_top eq $top_signal_layer && $top_signal_layer eq "Metal5" \
  && [llength $too_high] == 0 && [llength $layer_problems] == 0}] \
  [format "signals on %s in the settings, pins on Metal1 to Metal5%s%s" $signal_layers \
    [expr {[dict size $routed_layers] ? ", wires on [join [lsort [dict keys $routed_layers]] {, }]" : ", no wires yet"}] \
    [expr {[llength $layer_problems] || [llength $too_high] ? "; [join [concat $layer_problems $too_high] {, }]" : ""}]]

# Scan: every flop a scan twin with its enable on the scan enable port,
# through buffers or pairs of inverters
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {![dict exists $::driver $net]} {
      return ""
    }
    lassign [dict get $::driver $net] comp pin
    if {$comp eq "PIN"} {
      return [expr {$inverted ? "$pin inverted" : $pin}]
    }
    set master [dict get $::cells $comp master]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind] || ![dict exists $::pin_net $comp/A]} {
      return "$comp ($master)"
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [dict get $::pin_net $comp/A]
  }
  return ""
}
set plain 0
set scan_flops {}
set twins [dict values $scan_twins]
dict for {name entry} $cells {
  set master [dict get $entry master]
  if {[dict exists $scan_twins $master]} {
    incr plain
  } elseif {[lsearch -exact $twins $master] >= 0} {
    lappend scan_flops $name
  }
}
set wrong_enable {}
set gates 0
dict for {name entry} $cells {
  set master [dict get $entry master]
  if {[lsearch -exact $twins $master] < 0 && $master ne $clock_gate_cell} {
    continue
  }
  if {$master eq $clock_gate_cell} {
    incr gates
  }
  set source [expr {[dict exists $pin_net $name/SCE] ? [source_of [dict get $pin_net $name/SCE]] : ""}]
  if {$source ne $scan_enable_port} {
    lappend wrong_enable "$name from [expr {$source eq {} ? {nothing} : $source}]"
  }
}
item scan-flops [expr {$plain == 0 && [llength $scan_flops] > 0 && [llength $wrong_enable] == 0}] \
  [format "%d scan flops and %d clock gates with SE from %s, %d plain flops left%s" \
    [llength $scan_flops] $gates $scan_enable_port $plain \
    [expr {[llength $wrong_enable] ? "; [llength $wrong_enable] wrong: [join [lrange $wrong_enable 0 4] {, }]" : ""}]]

# Chains: unstitched, every scan input tied low, or stitched from scan_in[k]
# to scan_out[k], balanced within one flop, with a lockup latch wherever the
# clock changes, and each ending on no synchronizer behind a gate on test mode
set tied 0
foreach name $scan_flops {
  if {[dict exists $pin_net $name/SCD]} {
    set net [dict get $pin_net $name/SCD]
    if {[dict exists $driver $net] && [lindex [dict get $driver $net] 0] ne "PIN"
      && [regexp {^sg13g2_tie} [dict get $cells [lindex [dict get $driver $net] 0] master]]} {
      incr tied
    }
  }
}
if {!$scan_stitched} {
  item scan-chains [expr {$tied == [llength $scan_flops]}] \
    "not stitched at this stage: $tied of [llength $scan_flops] scan inputs tied low for the stitching that follows global placement"
} else {
  # Clock of a register or latch: its clock net traced through buffers and
  # clock gates to a port
  proc clock_root {comp {pin CLK}} {
    if {![dict exists $::pin_net $comp/$pin]} {
      return ""
    }
    set net [dict get $::pin_net $comp/$pin]
    for {set depth 0} {$depth < 40 && [dict exists $::driver $net]} {incr depth} {
      lassign [dict get $::driver $net] source pin
      if {$source eq "PIN"} {
        return $pin
      }
      set master [dict get $::cells $source master]
      if {$master eq $::clock_gate_cell && [dict exists $::pin_net $source/CLK]} {
        set net [dict get $::pin_net $source/CLK]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [dict exists $::pin_net $source/A]} {
        set net [dict get $::pin_net $source/A]
      } else {
        return $source
      }
    }
    return ""
  }

  # Registers of another clock in the fan-in of a register's D
  set comp_pins [dict create]
  dict for {key net} $pin_net {
    set cut [string last / $key]
    dict lappend comp_pins [string range $key 0 [expr {$cut - 1}]] [string range $key [expr {$cut + 1}] end]
  }
  proc from_other_clock {comp} {
    set clock [clock_root $comp]
    set nets [expr {[dict exists $::pin_net $comp/D] ? [list [dict get $::pin_net $comp/D]] : {}}]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 50000} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net] || ![dict exists $::driver $net]} {
        continue
      }
      dict set seen $net 1
      set source [lindex [dict get $::driver $net] 0]
      if {$source eq "PIN"} {
        continue
      }
      set master [dict get $::cells $source master]
      if {[lsearch -exact $::twins $master] >= 0} {
        if {[clock_root $source] ne $clock} {
          return 1
        }
        continue
      }
      foreach pin [dict get $::comp_pins $source] {
        if {![dict exists $::outputs $master $pin]} {
          lappend nets [dict get $::pin_net $source/$pin]
        }
      }
    }
    return 0
  }

  set lengths {}
  set seen [dict create]
  set chain_problems {}
  set end_problems {}
  set lockups 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set length 0
    set net [expr {[dict exists $pin_net PIN/scan_out\[$k\]] ? [dict get $pin_net PIN/scan_out\[$k\]] : ""}]
    set head ""
    set gated 0
    set head_gated 0
    set capture ""
    set latch ""
    set inverted 0
    for {set depth 0} {$depth < 2 * [llength $scan_flops] && $net ne "" && [dict exists $driver $net]} {incr depth} {
      lassign [dict get $driver $net] comp pin
      if {$comp eq "PIN"} {
        set head $pin
        break
      }
      set master [dict get $cells $comp master]
      set net ""
      if {[lsearch -exact $twins $master] >= 0} {
        if {$inverted != ($pin eq "Q_N")} {
          lappend chain_problems "chain $k inverted after [string map {\\ {}} $comp]"
        }
        set inverted 0
        if {$length == 0} {
          if {!$gated} {
            lappend end_problems "chain $k reaches scan_out\[$k\] without a gate on $test_mode_port"
          }
          set name [string map {\\ {}} $comp]
          set synchronizer [from_other_clock $comp]
          foreach pattern $sync_first_stages {
            if {[string match $pattern $name]} {
              set synchronizer 1
            }
          }
          if {$synchronizer} {
            lappend end_problems "chain $k ends on the synchronizer $name"
          }
        }
        set clock [clock_root $comp]
        if {$capture ne "" && $clock ne [lindex $capture 1]} {
          if {$latch eq "" || [clock_root $latch GATE_N] ne $clock} {
            lappend chain_problems "chain $k goes from $clock to [lindex $capture 1] at [lindex $capture 0] without a lockup latch on the launching clock"
          }
        }
        set capture [list $comp $clock]
        set latch ""
        incr length
        dict incr seen $comp
        if {[dict exists $pin_net $comp/SCD]} {
          set net [dict get $pin_net $comp/SCD]
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && [dict exists $pin_net $comp/A]} {
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [dict get $pin_net $comp/A]
      } elseif {[regexp {^sg13g2_dllrq_} $master] && [dict exists $pin_net $comp/D]} {
        set latch $comp
        incr lockups
        set net [dict get $pin_net $comp/D]
      } elseif {[regsub {_\d+$} $master {}] eq [regsub {_\d+$} $scan_out_gate {}]} {
        set found 0
        foreach {chain_pin mode_pin} {A B B A} {
          if {[dict exists $pin_net $comp/$chain_pin] && !$found} {
            set net [dict get $pin_net $comp/$chain_pin]
            if {[dict exists $pin_net $comp/$mode_pin] && [source_of [dict get $pin_net $comp/$mode_pin]] eq $test_mode_port} {
              set found 1
            }
          }
        }
        if {$length == 0} {
          set gated $found
        } else {
          set head_gated $found
        }
      }
    }
    if {$head ne "scan_in\[$k\]"} {
      lappend chain_problems "chain $k does not reach scan_in\[$k\]"
    }
    if {!$head_gated} {
      lappend end_problems "chain $k starts at scan_in\[$k\] without a gate on $test_mode_port"
    }
    lappend lengths $length
  }
  set twice [llength [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]]
  set missing [expr {[llength $scan_flops] - [dict size $seen]}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  item scan-chains [expr {[llength $chain_problems] == 0 && $twice == 0 && $missing == 0 && $spread <= 1}] \
    [format "%d chains of %s flops, %d flops outside the chains, %d in two, %d lockup latches where a chain changes clock%s" \
      $scan_chains [join [lsort -unique -integer $lengths] " or "] $missing $twice $lockups \
      [expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 3] {, }]" : ""}]]
  item scan-ends [expr {[llength $end_problems] == 0}] \
    [format "every chain starts through a gate on %s and ends on a register that is no synchronizer, through another%s" $test_mode_port \
      [expr {[llength $end_problems] ? "; [join [lrange $end_problems 0 3] {, }]" : ""}]]
}

puts [expr {$failures ? "FAIL: $failures item(s) failed" : "PASS: every item met"}]
exit [expr {$failures ? 1 : 0}]
