# Repair on global routes before the placement is final, sourced by
# flow/repair_timing.tcl where a build asks for it
#
# The placement's estimate takes wires straight across the macros, which
# block Metal1 to Metal4, so a net between cells in two channels of the
# column reads a third of its routed length there. In the first pass of the
# 512-group derivative such nets of the register block's read multiplexer
# and of the self-test fail flags came out of the global route with
# 0.2 to 0.34 pF on one-drive gates and -1.4 ns of setup (run DG3). Timed
# on global routes, they are buffered and sized while cells can still move.
source flow/route_settings.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
puts [format "place_routes: before repair, setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]

# The incremental route after a repair reroutes nets round the crowded
# channel mouths, and some of them then miss; a second round takes those
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $place_route_setup_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "place_routes: after repair %d, setup WNS %.3f ns, TNS %.3f ns" $round \
    [worst_slack -max] [total_negative_slack -max]]
  if {[worst_slack -max] >= 0} {
    break
  }
}
report_checks -path_delay max -group_path_count 10 -format end
