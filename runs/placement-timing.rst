Placement timing
================

The placement runs P1 to P4 ran ``make place-report`` at the slow corner
(1.08 V, 125 C) with scan flops, the RTL's clock gates, 5% derates and the
0.2 ns setup uncertainty, with ideal clocks. The target was a setup WNS in
func and bist no worse than -0.35 ns (5% of 7.0 ns) before any setup repair.

P1: the trigger time
--------------------

The first placement of the 10-state netlist (RTL of commit b032d6d, no
repair of any kind) missed by 1.6 ns::

    u_state.trig_time[35]$_DFFE_PP0P_/D    6.46    8.06   -1.60 (VIOLATED)
    u_state.trig_time[41]$_DFFE_PP0P_/D    6.46    8.06   -1.60 (VIOLATED)

51 of the 66 failing endpoints were the trigger time, whose enable is the
fire decision at the end of the state loop. Nothing reads the trigger time
for many cycles, so it now loads one cycle later from the group registers
(commit 9eca0eb).

P2: the configuration read-back
-------------------------------

With that fixed, the worst path ran from the register block's index in the
east spine to the match slices at the west edge and back into the read
data::

    u_regs.hs_rdata[6]$_DFFE_PP0P_/D       6.41    7.22   -0.80 (VIOLATED)
    u_capture.u_entry.u_macro/A_BIST_ADDR[4]  7.26  7.86  -0.60 (VIOLATED)

Each slice now registers its read-back, and the register block takes it one
cycle later (commit 9eca0eb). The self-test address was a fan-out of one
register to 13 macros without buffers, which is the layout's to repair.

P3: ties, electrical repair and scan
------------------------------------

The netlist drove every macro's bit-mask and delay pins from one tie cell,
and the scan swap tied all 6,757 scan inputs to another, two nets that
spanned the die. Each tied pin now has its own tie cell. The placement stage
repairs slew, capacitance and the fan-out limit of 8 after global placement,
the chains are stitched by location with one lockup latch, and setup repair
follows detailed placement. At commit 0694453:

=======================  =========  =========  =====================  ===========
Run                      func WNS   bist WNS   global-route overflow  cell area
=======================  =========  =========  =====================  ===========
P1, no repair            -1.604 ns  -1.604 ns  29,147                 777,425 um2
P2, no repair            -0.804 ns  -0.804 ns  18,102                 774,342 um2
P3, before setup repair  -0.193 ns  -0.019 ns  15,473                 822,038 um2
P3, after setup repair   +0.523 ns  +0.523 ns  11,055                 811,354 um2
=======================  =========  =========  =====================  ===========

The overflow is the estimate of a global route after placement, in tracks,
with the capacities that the routing stage uses. The SRAM read into ``MAPQ``
kept 1.041 ns in every run, since ``MAPQ`` is fixed beside the SRAM output
pins before global placement.

The worst path of P3 before setup repair went from the acquisition flag in
the state core to the address multiplexer of map lane 4, 3.3 mm of wire::

    -0.193  3251 um  u_state.acq_q -> g_lane[4].u_lane.u_sram.u_macro/A_ADDR[6]

The address now follows the event code unless a map access (idle only) is
up, and the flag is registered once before it fans out to the lanes (commit
095b3f3, run P4).

P4: the placed design
---------------------

P4 (commit 095b3f3) ends the placement stage at +0.406 ns in func and bist
with no negative endpoint, 45.3% utilization and 807,637 um2 of cells
(46,215 instances), and an estimated overflow of 10,338 tracks. Before its
setup repair, however, it read -2.609 ns, on paths whose nets still carried
up to 0.16 pF on single-strength cells (slews of 1 to 2.4 ns), for example a
crossing from the ring node into the register block::

    u_ring.hs_op[1] -> rebuffer22301 (sg13g2_buf_1, 0.157 pF, slew 0.99 ns)
      -> sg13g2_nand2_1 (0.183 pF, slew 1.74 ns) -> ... -> u_regs.map_read
    -2.609 ns against the 7.0 ns bound of the crossing

The second electrical repair after the setup repair clears them. The figure
before setup repair moves by more than a nanosecond with the placer's seed
(seeds 2 and 3 of P3's flow read +0.22 and +0.24 ns), so it is recorded, not
used to steer the RTL, and the first electrical repair's missed nets are
still open.

=======================  =========  =========  =====================  ===========
Run                      func WNS   bist WNS   global-route overflow  cell area
=======================  =========  =========  =====================  ===========
P4, before setup repair  -2.609 ns  -2.609 ns  \-                     \-
P4, placed               +0.406 ns  +0.406 ns  10,338                 807,637 um2
=======================  =========  =========  =====================  ===========

Congestion
----------

The overflow sits at the channels between the SRAM pairs and at their mouths
(P3 after repair: channels 3,972, east mouths 2,302, west mouths 865, the
west strip 2,229 and the spine 915 tracks), while the west strip and the
spine keep their wires across the die within capacity (R6: the worst
horizontal cut of the west strip carries 565 wires against 804 tracks; R7:
the spine's worst cut 878 against 1,778). Partial blockages at the mouths, a
density cap in the channels and wider channels changed the total by less
than the spread between placement seeds, so global routing must show whether
the channels route. That is not run yet.
