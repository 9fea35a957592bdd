# Scan chains stitched by location, and the scan enable's tree
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/global_place/$design.odb
read_sdc $sdc_func
if {$place_clock_sdc ne ""} {
  read_sdc $place_clock_sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of every scan flop
set twins [dict values $scan_twins]
set domain [dict create]
set members [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock_name -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0} {
      dict set domain [$inst getName] $clock_name
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan_stitch: $name has no clock"
  }
  set box [$inst getBBox]
  lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict lappend members [dict get $domain $name] $name
}
if {[dict size $members] > 2} {
  error "scan_stitch: [dict size $members] clock domains; one lockup per chain handles two"
}

# The larger domain fills the chains; the other closes the last one behind a
# lockup latch
set main_clock ""
dict for {clock names} $members {
  if {$main_clock eq "" || [llength $names] > [llength [dict get $members $main_clock]]} {
    set main_clock $clock
  }
}
set other_clock ""
dict for {clock names} $members {
  if {$clock ne $main_clock} {
    set other_clock $clock
  }
}
set other_count [expr {$other_clock eq "" ? 0 : [llength [dict get $members $other_clock]]}]
set total [llength $flops]
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend lengths [expr {$total / $scan_chains + ($k >= $scan_chains - $total % $scan_chains)}]
}
puts "scan_stitch: $total flops, [expr {$total - $other_count}] on $main_clock and $other_count on $other_clock"

# Column and channels
set column_lx 1e9
set column_ux -1e9
set column {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $column_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    set column_lx [expr {min($column_lx, double([$box xMin]) / $dbu)}]
    set column_ux [expr {max($column_ux, double([$box xMax]) / $dbu)}]
    lappend column [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set channels {}
foreach {lower upper} [lsort -real -index 0 $column] {
  lappend channels [list [lindex $lower 1] [lindex $upper 0]]
}
set column_mid [expr {($column_lx + $column_ux) / 2.0}]
set depth_max [expr {$column_ux - $column_lx}]

proc channel_of {x y} {
  if {$x <= $::column_lx || $x >= $::column_ux} {
    return -1
  }
  set best 0
  set best_distance 1e9
  set index 0
  foreach channel $::channels {
    lassign $channel y1 y2
    set distance [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Points are {name x y channel}. Wires reach a channel only through its
# mouths, and cross from the west strip to the spine only through a channel.
proc distance {a b} {
  lassign $a - x1 y1 c1
  lassign $b - x2 y2 c2
  set dy [expr {abs($y1 - $y2)}]
  if {$c1 >= 0 && $c2 >= 0 && $c1 != $c2} {
    return [expr {min($x1 + $x2 - 2 * $::column_lx, 2 * $::column_ux - $x1 - $x2) + $dy}]
  }
  if {$c1 < 0 && $c2 < 0 && ($x1 - $::column_mid) * ($x2 - $::column_mid) < 0} {
    set detour 1e9
    foreach channel $::channels {
      set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
      set detour [expr {min($detour, abs($y1 - $y) + abs($y2 - $y))}]
    }
    return [expr {abs($x1 - $x2) + $detour}]
  }
  return [expr {abs($x1 - $x2) + $dy}]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $name [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] -1]
}

set points [dict create]
set main_flops {}
set other_flops {}
foreach flop $flops {
  lassign $flop name x y
  set point [list $name $x $y [channel_of $x $y]]
  dict set points $name $point
  if {[dict get $domain $name] eq $main_clock} {
    lappend main_flops $point
  } else {
    lappend other_flops $point
  }
}

# Sides: the west strip and the spine, each with the channel halves next to
# it, get chains in proportion to their flops
set main_flops [lsort -real -index 1 $main_flops]
set west_count 0
foreach point $main_flops {
  if {[lindex $point 1] < $column_mid} {
    incr west_count
  }
}
set west_chains [expr {max(1, min($scan_chains - 1, round(double($scan_chains) * $west_count / $total)))}]
set west_total 0
foreach length [lrange $lengths 0 [expr {$west_chains - 1}]] {
  incr west_total $length
}

# Lanes of equal count run north and south, two to a chain, so that most
# chains start and end near their ports on the south edge. Channel flops
# follow the lanes next to their mouth, as a loop into the channel and back
# out. The last chain has a single lane, north to the flops of the other
# clock.
proc channel_key {point mouth} {
  lassign $point - x y channel
  lassign [lindex $::channels $channel] y1 y2
  set depth [expr {abs($x - $mouth)}]
  return [list [expr {($y1 + $y2) / 2.0}] [expr {$y < ($y1 + $y2) / 2.0 ? $depth : 2 * $::depth_max - $depth}]]
}

proc lane_order {lane mouth} {
  set keyed {}
  foreach point $lane {
    if {[lindex $point 3] < 0} {
      lappend keyed [list $point [lindex $point 2] 0.0]
    } else {
      lappend keyed [list $point {*}[channel_key $point $mouth]]
    }
  }
  return [lmap item [lsort -real -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

proc side_chains {side mouth sizes ports} {
  set keyed {}
  foreach point $side {
    if {[lindex $point 3] < 0} {
      lappend keyed [list $point [lindex $point 1] [lindex $point 2] 0.0]
    } else {
      lappend keyed [list $point $mouth {*}[channel_key $point $mouth]]
    }
  }
  set keyed [lsort -real -index 1 [lsort -real -index 2 [lsort -real -index 3 $keyed]]]
  set chains {}
  set first 0
  foreach size $sizes port [lrange $ports 0 [expr {[llength $sizes] - 1}]] {
    set chain {}
    set end $port
    foreach lane $size {
      set order [lane_order [lmap item [lrange $keyed $first [expr {$first + $lane - 1}]] {lindex $item 0}] $mouth]
      if {[distance $end [lindex $order end]] < [distance $end [lindex $order 0]]} {
        set order [lreverse $order]
      }
      set chain [concat $chain $order]
      set end [lindex $chain end]
      incr first $lane
    }
    lappend chains $chain
  }
  return $chains
}

# Open 2-opt between fixed ends: a stretch of the path is turned round
# wherever that shortens it
proc untangle {path head tail window} {
  set nodes [concat [list $head] $path [list $tail]]
  set count [llength $nodes]
  set better 1
  while {$better} {
    set better 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $nodes $i]
      set b [lindex $nodes $i+1]
      set ab [distance $a $b]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $nodes $j]
        set d [lindex $nodes $j+1]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d] - 0.01} {
          set nodes [concat [lrange $nodes 0 $i] [lreverse [lrange $nodes $i+1 $j]] [lrange $nodes $j+1 end]]
          set b [lindex $nodes $i+1]
          set ab [distance $a $b]
          set better 1
        }
      }
    }
  }
  return [lrange $nodes 1 end-1]
}

set ports {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend ports [port_point "scan_in\[$k\]"]
}
set west_sizes {}
set east_sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [lindex $lengths $k]
  if {$k == $scan_chains - 1 && $other_count > 0} {
    lappend east_sizes [list [expr {$length - $other_count}]]
  } elseif {$k < $west_chains} {
    lappend west_sizes [list [expr {($length + 1) / 2}] [expr {$length / 2}]]
  } else {
    lappend east_sizes [list [expr {($length + 1) / 2}] [expr {$length / 2}]]
  }
}
set chains [concat \
  [side_chains [lrange $main_flops 0 [expr {$west_total - 1}]] $column_lx $west_sizes $ports] \
  [side_chains [lrange $main_flops $west_total end] $column_ux $east_sizes [lrange $ports $west_chains end]]]

# The other clock's flops in nearest-neighbour order from the end of the
# last chain
set lockup_after ""
if {$other_count > 0} {
  set last [lindex $chains end]
  set lockup_after [lindex $last end]
  set point $lockup_after
  set left $other_flops
  set tail {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach candidate $left {
      set d [distance $point $candidate]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set point [lindex $left $best]
    lappend tail $point
    set left [lreplace $left $best $best]
  }
  set tail [untangle $tail $lockup_after [port_point "scan_out\[[expr {$scan_chains - 1}]\]"] $other_count]
  lset chains end [concat $last $tail]
}

# Short reversals straighten the lanes' zigzags
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set split [expr {$lockup_after ne "" && $k == $scan_chains - 1 ? [lsearch -exact $chain $lockup_after] : [llength $chain] - 1}]
  set head [lrange $chain 0 $split]
  set head [untangle $head [port_point "scan_in\[$k\]"] \
    [expr {$split < [llength $chain] - 1 ? [lindex $chain $split+1] : [port_point "scan_out\[$k\]"]}] $scan_untangle_window]
  if {$lockup_after ne "" && $k == $scan_chains - 1} {
    set lockup_after [lindex $head end]
  }
  lset chains $k [concat $head [lrange $chain $split+1 end]]
}
set chains [lmap chain $chains {lmap point $chain {lindex $point 0}}]
set lockup_after [lindex $lockup_after 0]

# No chain may end on a synchronizer's first stage: a register whose D comes
# from the other clock, or one named as such
proc from_other_clock {name} {
  set clock [dict get $::domain $name]
  set seen [dict create]
  set nets [list [[[[ord::get_db_block] findInst $name] findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set source [$inst getName]
      if {[dict exists $::domain $source]} {
        if {[dict get $::domain $source] ne $clock} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}
proc chain_end_allowed {name} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 0
    }
  }
  return [expr {![from_other_clock $name]}]
}
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set index [expr {[llength $chain] - 1}]
  while {![chain_end_allowed [lindex $chain $index]]} {
    incr index -1
    if {$index < 0 || [lindex $chain $index] eq $lockup_after} {
      error "scan_stitch: chain $k has no register that may end it"
    }
  }
  if {$index < [llength $chain] - 1} {
    set moved [lindex $chain $index]
    lset chains $k [concat [lreplace $chain $index $index] [list $moved]]
    puts "scan_stitch: chain $k ends on $moved, not on a synchronizer"
  }
}

# Stitching
proc new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Ties left on scan inputs and on the scan outputs' drivers
proc drop_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
      return
    }
  }
}

set test_net [port_net $test_mode_port]
set lockups 0
set chain_file [open $build_dir/scan/chains.txt w]
puts $chain_file "# Each chain from scan input to scan output, with names as in the netlist"
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"

  # The chain's start, like its end, passes a gate on test mode, so that the
  # scan input reaches no register outside shift and needs no budget there
  lassign [dict get $points [lindex $chain 0]] - x y
  set gate [new_inst $scan_out_gate scan_in_gate_$k $x [expr {$y + $row_height}]]
  [$gate findITerm A] connect [port_net "scan_in\[$k\]"]
  [$gate findITerm B] connect $test_net
  set net [odb::dbNet_create $block scan_in_gated_$k]
  [$gate findITerm X] connect $net
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SCD]
    drop_tie $scan_input
    $scan_input connect $net
    puts $chain_file [string map {\\ {}} $name]
    set net [output_net $inst Q]
    if {$name eq $lockup_after} {
      lassign [dict get $points $name] - x y
      set latch [new_inst $lockup_cell scan_lockup_$k $x [expr {$y + $row_height}]]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      set tie [new_inst $tie_high_cell scan_lockup_${k}_tie [expr {$x + 8.0}] [expr {$y + $row_height}]]
      set tie_net [odb::dbNet_create $block scan_lockup_${k}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [output_net $latch Q]
      puts $chain_file "lockup [$latch getName] $other_clock"
      incr lockups
    }
  }

  # The chain's end reaches its port only in test mode, so that the port is
  # constant in the other modes. The gate takes the place of the tie ahead of
  # the port's buffer.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set out_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  } elseif {$driver ne ""} {
    error "scan_stitch: scan_out\[$k\] is driven by [[$driver getInst] getName], not a tie"
  }
  lassign [dict get $points [lindex $chain end]] - x y
  set gate [new_inst $scan_out_gate scan_out_gate_$k $x [expr {$y - $row_height}]]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $out_net
}
close $chain_file

# Scan enable tree. The buffers that placement strung along the enable net
# give way to a tree of clusters, built by halving the loads by location, so
# that every load is a few stages from the port.
proc tree_loads {net inverted} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      lassign [tree_loads [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] more more_buffers
      set loads [concat $loads $more]
      set buffers [concat $buffers [list $inst] $more_buffers]
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc halves {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $index $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set first [expr {$size * (($groups + 1) / 2)}]
  return [concat [halves [lrange $points 0 [expr {$first - 1}]] $size] \
    [halves [lrange $points $first end] $size]]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
lassign [tree_loads $enable_net 0] loads buffers
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      if {$net ne $enable_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
set level {}
foreach iterm $loads {
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend level [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set depth 0
set count 0
while {[llength $level] > $scan_enable_fanout} {
  incr depth
  set next {}
  foreach group [halves $level $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set buffer [new_inst $scan_enable_buffer scan_enable_${depth}_$count $x $y]
    set net [odb::dbNet_create $block scan_enable_net_${depth}_$count]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr count
  }
  set level $next
}
foreach point $level {
  [lindex $point 0] connect $enable_net
}
puts "scan_stitch: scan enable to [llength $loads] pins through $count buffers in $depth levels, in place of [llength $buffers]"

global_connect

# Any tie still on a scan input would mean a flop outside the chains
set tied 0
foreach flop $flops {
  set net [[[$block findInst [lindex $flop 0]] findITerm SCD] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
if {$tied} {
  error "scan_stitch: $tied scan inputs still tied"
}
puts "scan_stitch: $scan_chains chains of [join [lsort -unique -integer [lmap chain $chains {llength $chain}]] { or }] flops, $lockups lockup latch(es)"

file mkdir $build_dir/scan_stitch
write_db $build_dir/scan_stitch/$design.odb
