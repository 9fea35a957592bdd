# Early clock of the capture macros, sourced by flow/cts.tcl after the tree
#
# The 512-word macros read 1.27 ns slower than the lanes, so their clock
# pins move onto a net higher up their branch whose arrival lies about
# capture_clock_early before the tree's, through a buffer beside the pins.
# Where the branch has no such net, the read registers' clock gate gets a
# delay cell for the part that is missing instead, since what they launch
# goes to the drain registers with several ns to spare.

set dbu [$block getDbUnitsPerMicron]
set capture_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *$word_pattern* [$inst getName]]} {
    lappend capture_macros $inst
  }
}
puts "early_clock: [llength $capture_macros] capture macros, [format %.2f $capture_clock_early] ns early planned"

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

set missing 0.0
foreach macro $capture_macros {
  set name [$macro getName]
  set before [clock_arrival [get_pins $name/A_CLK] func_slow]
  set leaf [[$macro findITerm A_CLK] getNet]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getInst] eq $macro} {
      lappend sinks $name/[[$iterm getMTerm] getName]
    }
  }

  # Up the branch to the first net early enough, allowing for the new
  # buffer and its wire. Nets behind an odd number of inverters carry no
  # rising edge and are passed over.
  set chosen NULL
  set net $leaf
  while {1} {
    set input [driver_input $net]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upper [clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] func_slow]
    if {![string is double -strict $upper]} {
      continue
    }
    set chosen $net
    if {$upper <= $before - $capture_clock_early - $early_buffer_allowance} {
      break
    }
  }
  if {$chosen eq "NULL"} {
    puts "early_clock: $name keeps its clock, its leaf net is the root"
    continue
  }
  foreach pin $sinks {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $chosen
  }
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sinks \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name capture_clock -net_name capture_clock]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set after [clock_arrival [get_pins $name/A_CLK] func_slow]
  set missing [expr {max($missing, $capture_clock_early - ($before - $after))}]
  puts [format "early_clock: %s clock %.3f ns, %.3f ns before the tree's %.3f ns, from net %s" \
    $name $after [expr {$before - $after}] $before [$chosen getName]]
}

# The read registers' clock gate takes what the branches could not give
if {$missing >= $clock_shift_min} {
  set gates {}
  foreach macro $capture_macros {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[[$sink getMTerm] getName] ne "D"} {
          continue
        }
        set clock_input [driver_input [[[$sink getInst] findITerm CLK] getNet]]
        while {$clock_input ne "NULL" && [[[$clock_input getInst] getMaster] getName] ne $clock_gate_cell} {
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
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
      -buffer_name read_clock_delay -net_name read_clock_delay]
    set inst [$block findInst [get_full_name $delay]]
    foreach cell $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[clock_arrival [get_pins $pin] func_slow] - $before <= $missing + 0.05} {
        break
      }
    }
    set_dont_touch $delay
    puts [format "early_clock: read clock gate %s delayed %.3f ns for %.3f ns missing" \
      $gate [expr {[clock_arrival [get_pins $pin] func_slow] - $before}] $missing]
  }
}
