# Global routing capacity, sourced after the design is read

# Metal2 and Metal3 keep room for pin access, which halves detailed routing
# on IHP. The channels and their mouths carry long horizontal wires to and
# from the macros' pins instead, so Metal3 keeps less back there.
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sram_lx 1e9
set sram_ux -1e9
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $column_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    set sram_lx [expr {min($sram_lx, double([$box xMin]) / $dbu)}]
    set sram_ux [expr {max($sram_ux, double([$box xMax]) / $dbu)}]
    lappend sram_boxes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Bands from south to north, with the channels' bands narrower by the mouths
set bands {}
set y 0.0
foreach {lower upper} [lsort -real -index 0 $sram_boxes] {
  lappend bands [list $y [lindex $lower 1] $sram_lx $sram_ux]
  lappend bands [list [lindex $lower 1] [lindex $upper 0] \
    [expr {$sram_lx - $channel_mouth}] [expr {$sram_ux + $channel_mouth}]]
  set y [lindex $upper 0]
}
lappend bands [list $y $die_height $sram_lx $sram_ux]

# Region adjustments add to the layer's own
foreach {layer adjustment} $grt_channel_adjustments {
  set cut [expr {[dict get $grt_adjustments $layer] - $adjustment}]
  set_global_routing_layer_adjustment $layer $adjustment
  foreach band $bands {
    lassign $band y1 y2 west east
    set_global_routing_region_adjustment [list 0 $y1 $west $y2] -layer $layer -adjustment $cut
    set_global_routing_region_adjustment [list $east $y1 $die_width $y2] -layer $layer -adjustment $cut
  }
}
