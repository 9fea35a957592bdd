# tseq synthesis: gatesyn tools/synth.tcl OUT_DIR N_STATES THREADS SDC SOURCES..
lassign $argv out_dir n_states threads sdc
set sources [lrange $argv 4 end]
set_thread_count $threads

# Slow corner, standard cells first for the units, SRAMs last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists env(SYNTH_MACROS)]} {
    set macros $env(SYNTH_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the kit's layers, not the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cell choice
# Flip-flops stay in the dfrbp family, whose scan twins the layout swaps in.
# Delay cells are left to hold repair, and latches and three-state drivers
# come only from instances in the RTL.
set_dont_use {
    sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_*
    sg13g2_dllr_* sg13g2_dllrq_* sg13g2_dlygate* sg13g2_lgcp_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}

# Registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tseq -parameter N_STATES=$n_states {*}$sources
link_design

# Instantiated clock gates stay, also where their enable looks constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# Aim at 90% of the clock, to leave room for the layout's derates and wires.
# At the full period the counters of the state loop and the timestamp came
# out as carry chains 1.1 ns late before repair, and the margin costs no area.
set_layout_estimate -figures {aim 0.9}

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/tseq.v

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -as_given > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt

# Cell counts
set total 0
set logic 0
set memories 0
set registers 0
set area 0.0
foreach cell [get_cells *] {
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr memories
    }
    set kind [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || $kind in {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    incr logic
}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}

# The estimate counts layout wires, sizing and port buffers, against the aim
set file [open $out_dir/estimate.txt]
set text [read $file]
close $file
set estimate "none"
if {[regexp {aim leaves (-?[0-9.]+) unused} $text -> unused] && [regexp {slack (-?[0-9.]+)} $text -> slack]} {
    set estimate [format %.3f [expr {$slack + $unused}]]
}

set report [open $out_dir/report.txt w]
puts $report "design           tseq, N_STATES $n_states"
puts $report "cells            $total, of them $memories SRAM macros"
puts $report "logic cells      $logic, buffers and ties aside"
puts $report "registers        $registers flip-flops"
puts $report [format "area             %.0f um2" $area]
set period [get_property [get_clocks clk] period]
puts $report [format "worst slack      %.3f ns at %.1f ns, ideal clock, wires by fan-out, before repair" [worst_slack -max -as_given] $period]
puts $report "estimated slack  $estimate ns at $period ns, by the layout estimate"
close $report
