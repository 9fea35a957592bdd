# Early clock of the capture macros (design review D1), sourced by
# flow/cts.tcl, which calls early_clock_detach before the tree and
# early_clock_branch after it
#
# The 512-word macros read 1.27 ns slower than the lanes, so their clock
# comes capture_clock_early ahead of the mean arrival at the registers.
# Their clock pins leave clk before the tree is built, so that the tree
# neither balances them nor carries their load, and after it they get a
# branch of their own from the clock port: a buffer beside the port, hops
# toward the macros, a trunk buffer among them and one buffer beside each
# macro's pins, with delay cells behind the first buffer until the branch
# meets the plan. The read registers' clock gate gets a delay cell for the
# planned read_clock_late, since what they launch goes to the drain
# registers with several ns to spare. The first pass (run DT3) took the
# branch from a net of the tree instead: its load made lanes 1, 3 and 4
# late, and the repair of the tree's buffers moved the capture clocks
# again.

set capture_clock_net capture_clk
# Longest wire between two buffers of the branch
set capture_hop_length 1000.0
set capture_trunk_buffer sg13g2_buf_16

proc capture_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$::word_pattern* [$inst getName]]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc early_clock_detach {} {
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set net [odb::dbNet_create $block $::capture_clock_net]
  $net setSigType CLOCK
  set count 0
  foreach macro [capture_macros] {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $clk_net} {
        $iterm disconnect
        $iterm connect $net
        incr count
      }
    }
  }
  puts "early_clock: $count clock pins of [llength [capture_macros]] capture macros off clk for the tree"
}

# A placed buffer between two nets
proc branch_buffer {name master x y in_net out_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  return $inst
}

proc branch_mean {scene} {
  set sum 0.0
  set macros [capture_macros]
  foreach macro $macros {
    set sum [expr {$sum + [clock_arrival [get_pins [$macro getName]/A_CLK] $scene]}]
  }
  return [expr {$sum / [llength $macros]}]
}

proc early_clock_branch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set leaves [$block findNet $::capture_clock_net]
  set port [$block findBTerm clk]
  set port_net [$port getNet]

  # Each macro's pins on a net of their own, behind a buffer beside them
  set cx 0.0
  set cy 0.0
  set cells {}
  set index 0
  foreach macro [capture_macros] {
    set net [odb::dbNet_create $block ${::capture_clock_net}_$index]
    $net setSigType CLOCK
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $leaves} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [[$macro findITerm A_CLK] getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    lappend cells [branch_buffer capture_clock_$index $::sram_clock_buffer $x $y $leaves $net]
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
    incr index
  }
  set cx [expr {$cx / $index}]
  set cy [expr {$cy / $index}]

  # From the port to the trunk among the macros, in hops
  set box [[lindex [$port getBPins] 0] getBBox]
  set px [expr {max(double([$box xMax]), double([$core xMin])) / $dbu + 2.0}]
  set py [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($cx - $px) + abs($cy - $py)}]
  set hops [expr {max(1, int(ceil($distance / $::capture_hop_length)))}]
  set root_net [odb::dbNet_create $block ${::capture_clock_net}_root]
  $root_net setSigType CLOCK
  lappend cells [branch_buffer capture_clock_root $::capture_trunk_buffer $px $py $port_net $root_net]
  set net $root_net
  for {set hop 1} {$hop < $hops} {incr hop} {
    set x [expr {$px + ($cx - $px) * $hop / $hops}]
    set y [expr {$py + ($cy - $py) * $hop / $hops}]
    set next [odb::dbNet_create $block ${::capture_clock_net}_hop$hop]
    $next setSigType CLOCK
    lappend cells [branch_buffer capture_clock_hop$hop $::capture_trunk_buffer $x $y $net $next]
    set net $next
  }
  lappend cells [branch_buffer capture_clock_trunk $::capture_trunk_buffer $cx $cy $net $leaves]
  detailed_placement
  estimate_parasitics -placement

  # Delay cells behind the root buffer, the slowest first, each swapped
  # down while the branch comes later than the plan by half the least shift
  set target [expr {[mean_latency clk func_slow] - $::capture_clock_early}]
  set natural [branch_mean func_slow]
  set delays 0
  while {$target - [branch_mean func_slow] > $::clock_shift_min / 2.0 && $delays < 8} {
    set delay [insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [$root_net getName] \
      -buffer_name capture_clock_delay -net_name capture_clk_delay]
    set inst [$block findInst [get_full_name $delay]]
    foreach cell $::delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[branch_mean func_slow] - $target <= $::clock_shift_min / 2.0} {
        break
      }
    }
    lappend cells $inst
    incr delays
  }
  foreach inst $cells {
    set_dont_touch [$inst getName]
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_latency clk func_slow]
  puts [format "early_clock: %d hops and %d delay cells; branch %.3f ns without them, %.3f ns with, for a plan of %.3f ns (mean of clk %.3f ns less %.2f ns)" \
    $hops $delays $natural [branch_mean func_slow] $target $mean $::capture_clock_early]
  foreach macro [capture_macros] {
    set arrival [clock_arrival [get_pins [$macro getName]/A_CLK] func_slow]
    puts [format "early_clock: %s clock %.3f ns, %+.3f ns from the mean, %+.3f ns from the plan" \
      [$macro getName] $arrival [expr {$arrival - $mean}] [expr {$arrival - $target}]]
  }

  # The read registers' clock gate is delayed as planned, and by what the
  # branch could not give
  set missing [expr {max(0.0, [branch_mean func_slow] - $target)}]
  delay_read_gate [expr {$::read_clock_late + ($missing >= $::clock_shift_min ? $missing : 0.0)}]
}

# The net that drives a net, through the buffer or inverter between them
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return $input
        }
      }
    }
  }
  return NULL
}

proc delay_read_gate {wanted} {
  set block [ord::get_db_block]
  set gates {}
  foreach macro [capture_macros] {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[[$sink getMTerm] getName] ne "D"} {
          continue
        }
        set clock_input [driver_input [[[$sink getInst] findITerm CLK] getNet]]
        while {$clock_input ne "NULL" && [[[$clock_input getInst] getMaster] getName] ne $::clock_gate_cell} {
          set clock_input [driver_input [$clock_input getNet]]
        }
        if {$clock_input ne "NULL"} {
          dict set gates [[$clock_input getInst] getName] $clock_input
        }
      }
    }
  }
  dict for {gate iterm} $gates {
    set pin $gate/[[$iterm getMTerm] getName]
    set before [clock_arrival [get_pins $pin] func_slow]
    set delay [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [list $pin] \
      -buffer_name read_clock_delay -net_name read_clock_delay]
    set inst [$block findInst [get_full_name $delay]]
    foreach cell $::delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[clock_arrival [get_pins $pin] func_slow] - $before <= $wanted + 0.05} {
        break
      }
    }
    set_dont_touch $delay
    puts [format "early_clock: read clock gate %s delayed %.3f ns for %.3f ns wanted" \
      $gate [expr {[clock_arrival [get_pins $pin] func_slow] - $before}] $wanted]
  }
}
