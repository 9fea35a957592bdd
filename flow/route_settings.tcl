# Settings of the stages after placement, by stage
source flow/settings.tcl

# Corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set sdc_shift constraints/tseq_shift.sdc
# Extraction as sign-off does it: the kit's nominal rules, with 12% more
# capacitance at the slow corner and 12% less at the fast one
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale_slow 1.12
set rc_scale_fast 0.88
set modes [list func $sdc_func shift $sdc_shift bist $sdc_bist]
set scenes {func_slow func_fast shift_slow shift_fast bist_slow bist_fast}

# Spares
# Each group holds one of every cell that a metal fix is likely to need. The
# flop takes its clock from clk and is left free of dont_touch, since the
# tree builder has to move its clock pin onto a leaf net.
set spare_flop sg13g2_sdfrbp_1
set spare_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
set spare_tie sg13g2_tielo
set spare_clock clk
set spare_prefix spare
# Groups stand at the centroid of the cells and free rows in each tile of
# this pitch; any point left farther than the reach gets a group of its
# own. The planned reach keeps 10 um in hand for legalization.
set spare_pitch 200.0
set spare_reach 150.0
set spare_reach_plan 140.0

# Clock tree
# Mean latency of clk, late at the slow corner after the tree, that delay
# cells at its root make up to; none for the release's own tree
set clk_latency_target ""
# The kit's fanout limit of 8 binds clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
# Clock buffers grow through these sizes where routing made their wires
# longer than planned
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_limit 0.20
# SRAM clocks are shifted to share the slack between the SRAM's inputs
# and its read, within these bounds, and never so far that either side
# keeps less than its margin; shifts under the least are left out. The
# margins cover the global route's estimate, which read the long address
# wires about 0.5 ns slow and the short SRAM reads 0.3 ns fast.
set sram_clock_early_max 0.40
set sram_clock_late_max 0.80
set sram_read_margin 0.60
set sram_input_margin 0.30
set clock_shift_min 0.10
# On the global routes only SRAMs with a side under this slack move
set sram_balance_below 0.10
# At the tree every SRAM may move; a speed grade can leave those alone
# whose sides both keep this much. With the rule of sums on, an SRAM moves
# only when its inputs and its read together keep both margins.
set sram_balance_below_cts 1e9
set sram_move_needs_sum 0
set sram_clock_buffer sg13g2_buf_4
# SRAMs, by hierarchy name, whose clock comes from a planned branch
set sram_clock_planned {}
# Delay cells for clock shifts, from the slowest down
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# Hold into the SRAMs needs extra margin at sign-off; it is given as
# uncertainty on their clock pins alone, so the registers pay none.
set sram_hold_margin 0.10
set sdc_hold_uncertainty 0.05
set hold_margin 0.02
set setup_margin 0.05
# Setup aim of the repair after the clock tree
set cts_setup_margin $setup_margin
# Setup aim on the global routes, for what extraction at sign-off's slow
# corner takes beyond the routes' estimate (0.5 ns on the map reads into
# the first composition level in the first whole run of the new RTL)
set route_setup_margin 0.30

# Decap
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.06
set decap_tile 50.0

# Global route
set grt_congestion_iterations 100
# The routing stage counts the full tracks of every signal layer. The
# placement estimate keeps pin-access reserves on Metal2 and Metal3, and with
# them the channels read about 12,000 tracks over; with the full tracks the
# global route is within about 100 tracks and the detailed router closes with no
# marker, so the reserves only hid room that the router uses.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# Residual overflow, in tracks summed over gcell edges, that the detailed
# router is left to clear; it must then end with no marker
set route_overflow_limit 250
# Rounds of repair on the global routes, each ended by an incremental route
set route_repair_rounds 1

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Detailed route
set drt_time_limit 5400
# Rounds of repair and incremental route on extracted wires
set eco_rounds 2
# The rounds end once the worst setup slack reaches this, or after a round
# that gained nothing, unless rounds go on past those
set eco_setup_goal 0.0
set eco_past_worse_rounds 0

# The routed stage that the final database is made from; a build may add a
# timing ECO stage (flow/eco_timing.tcl) with its setup aim
set final_from detail_route
set eco_timing_margin 0.05

# Filler cells; metal and active fill are added to the GDS
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Physical checks of the final layout. Utilization is the plan's 46% of
# the core less the macros, within three points. A window of 100 um counts
# as logic when a tenth of it holds standard cells.
set check_utilization_band {43.0 49.0}
set check_decap_share 0.05
set check_decap_window 100.0
set check_decap_window_logic 0.10
set check_decap_window_share 0.03
set check_spare_share {0.007 0.015}

# Load a saved stage with both corners and every mode
proc load_stage {stage} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::build_dir/$stage/$::design.odb
  read_modes
  foreach {mode sdc} $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  source $::rc_script
  if {$::clock_layers ne ""} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    set_routing_layers -signal $::signal_layers
  }
  set_dont_use $::dont_use
}

# Constraints of every mode; read again once the trees stand, since the
# port budgets count from the mean clock arrival
proc read_modes {} {
  foreach {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
  }
}

# Late arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  return $late
}

# Worst setup slack into an SRAM's inputs and out of its read, in ns
proc sram_slacks {macro scene} {
  set name [$macro getName]
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set worst_in 1e9
  foreach pin $inputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_in} {
      set worst_in $slack
    }
  }
  set read [find_timing_paths -from [get_pins $name/A_CLK] -scene $scene -group_path_count 1 -endpoint_path_count 1]
  return [list $worst_in [get_property $read slack]]
}

# SRAMs whose clock a build plans by a branch of its own, which the
# balancing leaves alone
proc sram_clock_planned {name} {
  foreach pattern $::sram_clock_planned {
    if {[string match *$pattern* $name]} {
      return 1
    }
  }
  return 0
}

# SRAM clocks: each SRAM's clock is moved so that its inputs and its read
# keep about the same slack. An earlier clock comes from a net higher up
# its branch that can take one more load, a later one from a delay cell in
# front of its clock pins; both stand beside the pins.
proc balance_sram_clocks {scene tag {below 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slacks {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      lappend slacks $macro {*}[sram_slacks $macro $scene]
    }
  }
  foreach {macro in_slack out_slack} $slacks {
    set name [$macro getName]
    if {[sram_clock_planned $name]} {
      continue
    }
    if {min($in_slack, $out_slack) >= $below} {
      continue
    }
    if {$::sram_move_needs_sum && $in_slack + $out_slack < $::sram_input_margin + $::sram_read_margin} {
      puts [format "%s: %s keeps its clock: inputs %.3f ns and read %.3f ns together keep less than both margins" \
        $tag $name $in_slack $out_slack]
      continue
    }
    set shift [expr {($out_slack - $in_slack) / 2.0}]
    set shift [expr {min($shift, $::sram_clock_late_max, $out_slack - $::sram_read_margin)}]
    set shift [expr {max($shift, -$::sram_clock_early_max, $::sram_input_margin - $in_slack)}]
    if {abs($shift) < $::clock_shift_min} {
      continue
    }
    set before [clock_arrival [get_pins $name/A_CLK] $scene]
    set leaf [[$macro findITerm A_CLK] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm getInst] eq $macro} {
        lappend sinks $name/[[$iterm getMTerm] getName]
      }
    }
    lassign [[$macro findITerm A_CLK] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    if {$shift < 0} {
      set chosen NULL
      set net $leaf
      while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
        set upper [clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] $scene]
        if {[llength [$net getITerms]] <= $::cts_cluster_size} {
          set chosen $net
        }
        if {$upper <= $before + $shift - 0.15} {
          break
        }
      }
      if {$chosen eq "NULL"} {
        puts "$tag: $name keeps its clock, no branch above it has room"
        continue
      }
      foreach pin $sinks {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $chosen
      }
      set_dont_touch [insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $sinks \
        -location $location -buffer_name sram_clock -net_name sram_clock]
    } else {
      set delay [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $sinks \
        -location $location -buffer_name sram_delay -net_name sram_delay]
      set inst [$block findInst [get_full_name $delay]]
      foreach cell $::delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {[clock_arrival [get_pins $name/A_CLK] $scene] - $before <= $shift + 0.05} {
          break
        }
      }
      set_dont_touch $delay
    }
    puts [format "%s: %s inputs %.3f ns, read %.3f ns: clock %+.3f ns" $tag $name $in_slack $out_slack \
      [expr {[clock_arrival [get_pins $name/A_CLK] $scene] - $before}]]
  }
}

# Routed SRAM reads that miss take back some of their clock's delay: the
# delay cell in front of the clock pins steps down to a faster one while
# the inputs keep more slack than the read
proc ease_sram_delays {scene tag} {
  set block [ord::get_db_block]
  set swaps 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set driver NULL
    foreach iterm [[[$macro findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sram_delay* [$driver getName]]} {
      continue
    }
    lassign [sram_slacks $macro $scene] in_slack out_slack
    set step [lsearch -exact $::delay_cells [[$driver getMaster] getName]]
    while {$out_slack < 0 && $in_slack > $out_slack + $::clock_shift_min && $step >= 0 \
        && $step < [llength $::delay_cells] - 1} {
      unset_dont_touch [$driver getName]
      $driver swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$step + 1}]]]
      lassign [sram_slacks $macro $scene] eased_in eased_out
      if {min($eased_in, $eased_out) <= min($in_slack, $out_slack)} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $::delay_cells $step]]
        set_dont_touch [$driver getName]
        break
      }
      set_dont_touch [$driver getName]
      incr step
      incr swaps
      set in_slack $eased_in
      set out_slack $eased_out
      puts [format "%s: %s clock delay now %s, inputs %.3f ns, read %.3f ns" $tag [$macro getName] \
        [lindex $::delay_cells $step] $in_slack $out_slack]
    }
  }
  return $swaps
}

# Clock buffers whose routed wire came out far longer than the tree builder
# planned, round the macros, step up in size until their output slew is
# back under the limit, so that their branch keeps its planned latency
proc strengthen_clock_buffers {tag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} {
      continue
    }
    set pin [get_pins $name/X]
    set step [lsearch -exact $::clock_buffer_sizes [[$inst getMaster] getName]]
    while {$step >= 0 && $step < [llength $::clock_buffer_sizes] - 1 \
        && [get_property $pin slew_max] > $::clock_slew_limit} {
      incr step
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_buffer_sizes $step]]
      incr count
    }
  }
  puts "$tag: $count clock buffer size steps"
}

# SRAM clock pins with the extra hold margin on the constraints' own
proc sram_hold_uncertainty {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  foreach {mode sdc} $::modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::sram_hold_margin}] $pins
  }
}

proc worst_over_scenes {side} {
  set worst 1e9
  foreach scene $::scenes {
    set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
  }
  return $worst
}

proc report_scenes {tag} {
  foreach scene $::scenes {
    puts [format "%s: %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $tag $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Via resistance as the technology LEF gives it. The database holds the
# per-cut values of the platform's estimates, ten times lower.
proc use_lef_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $lef
}

# Each corner's copy, every capacitance scaled: net totals on *D_NET and
# the values of the *CAP section, coupling included
proc write_scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  fconfigure $in -buffersize 1048576
  fconfigure $out -buffersize 1048576
  set in_cap 0
  while {[gets $in line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        set at [string last " " $line]
        set line [string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $scale}]]
      }
      {\*CAP*} {
        set in_cap 1
      }
      {\*CONN*} - {\*RES*} - {\*INDUC*} - {\*END*} {
        set in_cap 0
      }
      {[0-9]*} {
        if {$in_cap} {
          set at [string last " " $line]
          set line [string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $scale}]]
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# A speed grade's own settings, read after these by that grade's build alone
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
