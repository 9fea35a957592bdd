512-group capture derivative: closure on the frozen outline (runs DP8 to DW3)
=============================================================================

The derivative's RTL was frozen at 75c5fdd and its outline fixed from the
first pass's measured cell area (doc/spec.rst, Derivative, RTL freeze): a
die of 1,550.40 x 2,325.60 um, which the lock now holds as the goal
``die_area_um2`` at most 3,606,000. These runs laid the derivative out on
that outline and closed it class by class. Slack is at the slow corner in
func unless named; overflow is the placement's congestion estimate in
tracks before the routing stage, and the global route's after it.

Floorplan on the new edges (DP8)
--------------------------------

``make d512-place-report`` with flow/d512.tcl building the frozen outline
by default (no variable on the command line):

- Die 1,550.40 x 2,325.60 um, core 1,526.40 x 2,294.46 um at (12.00,
  15.12) um, 45.8% at 951,852 um2 of cells.
- West strip. The TopMetal1 straps stand every 51.68 um from x = 77.52 um
  on this die (their pitch and offset follow the taps' rule in
  flow/pdn.tcl). The macros are 784.48 um wide, 9.28 um more than fifteen
  strap spacings, so both edges keep the most room from the straps' centres
  when the west edge lies 21.2 um east of one. At a strip of 293.28 um the
  west edge is at x = 305.28 um, 21.04 um from the strap at 284.24 um, and
  the east edge at 1,089.76 um, 21.36 um from the one at 1,111.12 um. The
  first pass's 286.56 um would have left 14.3 and 23.6 um; DR1's 28 router
  markers came from an edge 6.8 um from a strap. flow/d512_column.tcl now
  prints both distances and stops under 11 um.
- Channels, from the cells that each holds at 35% fill, floor 60 and cap
  100 um: 100, 90, 69, 68, 67 and 67 um (first pass 100, 84, 64, 63, 62,
  62); the column is 43 um shorter than the core. The rows between the
  column and the entry macro, 22.0 um wide, are blocked as in DP7.
- Taps: five VDD and five VSS tabs on each of the north and south edges,
  155.04 um apart from x = 77.52 um, each over a TopMetal1 strap of its
  net, as flow/pdn.tcl derives them from the die's width.
- Pins by side and order as in the first pass (flow/pins.tcl spreads each
  edge's ports over the new length; doc/integration.rst gives the spans).
- The placement's congestion map read 11,558 tracks (west strip 3,416
  vertical, channels 4,566, east mouths 1,604). The map now takes the
  capture pairs' channels and mouths as channels too: flow/routing_layers.tcl
  found the column's pairs by the lanes' master alone, so the capture
  pairs' mouths were counted at the tighter adjustment. The routing stage
  does not use these bands.

The own floorplan check (``make d512-floorplan-check``, in CI) holds the
placement.

Class 3: long nets left to the global route (DP9, DP10)
-------------------------------------------------------

In the first pass, DG3's repair reached +0.238 ns, and the incremental
route that followed it (11 nets, 1,043 tracks of overflow, rerouted round
the crowded channel mouths) left -1.387 ns. The worst path, timed again
on DW2's global routes, ran from ``u_regs.step[2]`` through the STATUS
read multiplexer to ``u_regs.hs_rdata[48]``: an a22oi_1 at (932.6, 1,168.0)
um drove 0.215 pF, a buf_1 at (909.6, 1,168.0) drove 0.339 pF with a
2.1 ns slope to a gate at (909.1, 1,474.2) um. Those cells lay in the lane
channels, inside the column, and the net from one channel to the next must
go round a macro, which blocks Metal1 to Metal4; the placement's estimate
takes it straight across, so the placement's repair, at +1.5 ns on that
path, saw nothing to do. The self-test fail flags, gathered from the
channels, are nets of the same kind.

The placement now repairs once more on global routes before it is final
(flow/place_route_repair.tcl, ``place_route_repair``): a global route at
the routing stage's adjustments, slew and load repair with the routing
stage's margins, setup repair aiming at 0.6 ns, detailed placement and an
incremental route. DP9 showed the same effect as DG3 at once: -0.007 ns on
the global routes, +0.70 ns after repair, -0.340 ns after the incremental
route, on ``u_mbist.fail[4]`` and ``[5]``. From DP10 on, a second round
takes the nets that the incremental route moved (+0.701 ns), and the
routing stage does the same (``route_repair_rounds`` 2). The placement's
congestion estimate after the repair read 7,148 tracks (DP10) and 8,161
(DP11), against 8,388 in DP6.

Classes 1 and 2: the lanes' spread and the capture clocks (DT4, DT5)
--------------------------------------------------------------------

Timing DW2's tree stage on its placement estimate and its routed layout on
sign-off's parasitics, stage by stage along each lane's clock path, showed
where the lanes' spread came from. Lanes 1, 3 and 4 hang below
``clkbuf_2_2_0_clk`` and ``clkbuf_3_2_0_clk``, and the first pass's
early-clock script had taken the capture macros' branch from
``clknet_3_2_0_clk`` (five buffers, one beside each macro, each at the end
of its own wire from that net), while the SRAM balancing hung three more on
``clknet_2_2_0_clk``. At the tree those two stages took 0.620 and
0.380 ns, and lanes 1, 3 and 4 came 0.66 to 0.76 ns after the other
lanes; the global route's buffer sizing (buf_16) brought them to 0.21 to
0.36 ns routed, and the long net still added 0.260 ns of wire to them.
The same load made the capture branch move with every later repair.

- The capture macros' clock pins now leave clk before the tree is built,
  and after it they get a branch of their own from the clock port
  (flow/d512_clocks.tcl): a buf_16 beside the port, one per 1,000 um
  towards the macros, a buf_16 trunk among them, a buf_4 beside each
  macro's pins, and delay cells behind the first buffer up to the plan.
  The SRAM balancing leaves these macros alone (``sram_clock_planned``).
- The clock nets above the registers' leaves are routed on Metal4 and
  Metal5 (``clock_layers``), whose resistance per micron is a quarter of
  Metal2's in the platform's RC table; the tree's upper half already had
  its non-default rule of double spacing (CTS_NDR_0 on 49 nets of DW2).
  The tree came out 11 levels deep against 13, with a mean insertion of
  1.903 ns against 2.342 ns (the tree stage's clock_arrival report).
- DT4 (DP10's tree) planned the branch 1.0 ns ahead of the registers'
  mean with hops of 500 um: the branch came 0.381 ns late (1.162 ns for a
  plan of 0.781 ns), and the read registers' clock gate took 0.378 ns for
  it. The reads kept +0.14 to +0.20 ns and word 0's inputs +0.59 ns.
- DT5 (DP11's tree) plans the capture macros 0.8 ns ahead of the mean and
  the read registers' clock gate 0.4 ns late, which keeps word 0's and
  the entry's inputs near the reads' margin, with hops of 1,000 um. The
  branch took one delay cell.

``make d512-sram-clocks`` after DT5's repair (func_slow, placement
estimate; offset from the mean arrival of clk at its 6,933 registers,
1.998 ns; the plan for the capture macros is 1.198 ns):

===========================  ========  ========  ========  ========
SRAM                         Clock     Offset    Inputs    Read
===========================  ========  ========  ========  ========
g_lane[0]                    1.962     -0.036    1.059     0.895
g_lane[1]                    1.967     -0.031    1.034     0.890
g_lane[2]                    1.949     -0.049    0.869     0.853
g_lane[3]                    1.933     -0.065    0.964     0.886
g_lane[4]                    1.958     -0.040    0.974     0.870
g_lane[5]                    1.891     -0.106    1.195     1.012
g_lane[6]                    1.939     -0.059    1.024     0.926
g_lane[7]                    1.939     -0.058    0.961     0.952
u_capture.g_word[0]          1.246     -0.752    1.180     0.221
u_capture.g_word[1]          1.245     -0.752    1.152     0.199
u_capture.g_word[2]          1.315     -0.682    1.451     0.150
u_capture.g_word[3]          1.315     -0.683    1.164     0.189
u_capture.u_entry            1.260     -0.738    0.731     0.292
===========================  ========  ========  ========  ========

The capture macros lie +0.05 to +0.12 ns from their plan, every read and
input keeps positive slack before routing, and the lanes lie within
0.075 ns of one another. The read registers' clock gate took 0.444 ns for
the 0.4 ns planned. After the tree's repair the worst setup was +0.150 ns
(a capture read) and hold +0.032 ns at the fast corner.

Routing (DG4, DR4)
------------------

DG4 routed DT5's layout. The global route found 15 tracks of overflow and
-2.244 ns before repair; one round of repair reached +0.043 ns with hold
+0.068 ns at the fast corner and 29 tracks of overflow, so no second round
was needed. The standard cells came to 912,721 um2 after the global
route's repair (DG3: 930,283 um2). DR4's detailed route left no router
marker and no antenna violation; on the flow's own extraction the rounds
gave -0.268, +0.027 and +0.057 ns (DR3: -1.388, +0.037 and +0.050 ns), and
the timing ECO found nothing under its 0.05 ns margin.

Hold buffers by stage, the tree's repair, the global route's and the
extracted rounds':

========  ====  ============  ===========  =====
Run       Tree  Global route  Extracted    Total
========  ====  ============  ===========  =====
DW2       1832  1,716         2,272        5,820
DW3       338   2,346         1,636        4,320
========  ====  ============  ===========  =====

On the routed layout, by the flow's extraction (``make
d512-sram-clocks-routed``; mean arrival of clk 2.238 ns), the lanes'
clocks lie -0.079 to +0.154 ns from the mean (DR3: -0.226 to +0.356 ns)
and the capture macros -0.61 to -0.81 ns (plan -0.80 ns), with reads
+0.18 to +0.40 ns and inputs +0.30 ns or more.

Sign-off (DW3)
--------------

``make signoff-d512 THREADS=8 SIGNOFF_FLAGS=--record`` of commit 739e9ff
built the layout, passed the own checks and signed it off in every mode and
corner with DRC and LVS on the filled GDS, and wrote its figures to
runs/signoff.csv; signoff/pending was emptied first::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   28 of 28 items passed, 202 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  corners      15 of 15 items passed, 211 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  macros       15 of 15 items passed, 235 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  exceptions   3 of 3 items passed, 457 s
   PASS  constrained  26 of 26 items passed, 458 s
   PASS  clocks       24 of 24 items passed, 458 s
   PASS  sdc          33 of 33 items passed, 464 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  rtl          6 of 6 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  routing      6 of 6 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  lvs          12 of 12 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 2034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tseq-d512: 30 passed; not applicable: frozen, rebuilt, levels, record

(frozen and rebuilt: the configuration freezes nothing and lists no view.)
The goals: ``die_area_um2`` 3,605,610 (at most 3,606,000), one group per
cycle, trigger latency 8 cycles (at most 9).

==================================  ===========================  ===========================
Figure                              DW3 (closure)                DW2 (first pass)
==================================  ===========================  ===========================
Die                                 1,550.40 x 2,325.60 um       1,532.16 x 2,298.24 um
Setup, func, slow / typ / fast      +0.089 / +1.295 / +1.654     +0.073 / +1.147 / +1.542
Setup, bist, slow / typ / fast      +0.089 / +1.295 / +1.654     +0.140 / \- / \-
Setup, shift, slow / typ / fast     +13.847 / +17.872 / +19.327  +13.779 / \- / \-
Hold, slow / typ / fast             +0.204 / +0.139 / +0.074     +0.178 / +0.136 / +0.085
Standard-cell area                  929,940 um2                  951,852 um2
Utilization (own check)             44.8%                        47.7%
Decap, least 100 um window          6.36%, 5.89%                 6.35%, 5.25%
Spares, farthest cell               1.10%, 140.2 um              1.08%, 140.8 um
Workload power (typical)            212.5 mW                     213.5 mW
IR drop VDD / VSS (typical)         1.02% / 1.16%                1.02% / 1.15%
Wire length                         4.99 m                       5.05 m
Mean insertion of clk, slow         2.112 ns                     2.288 ns
DRC markers, LVS                    0, clean                     0, clean
==================================  ===========================  ===========================

(Slack in ns; hold is the same in every mode. Sign-off reported bist at
slow only as the worst of its mode in DW2's table.) Of the 212.5 mW the
13 macros take 111.4 mW, the clock network 19.6 mW, the registers 63.4 mW
and the logic 18.2 mW; leakage is 0.02 mW.

The own checks inside ``make signoff-d512``: utilization 44.8% (929,940
um2 over 2,076,690 um2), decap 6.36% with the least 100 um window at
5.89%, spares 1.10% with every cell within 140.2 um of a group; the 16
scan chains flush, no control output is unknown after reset, and the
self-test passes on all 13 macros of the final netlist; each bad input
fails as it must.

Worst paths (DL1)
-----------------

``make d512-worst-paths`` timed DW3's final database on sign-off's
parasitics, one corner a session, and every worst slack lay within 3 ps of
sign-off's:

====  ===========  ======  =====  ======================================  =============================================  ==========
Path  Modes        Corner  Check  Startpoint                              Endpoint                                       Slack (ns)
====  ===========  ======  =====  ======================================  =============================================  ==========
F1    func         slow    setup  ``u_regs.map_lane[1]$_DFFE_PP0P_/Q_N``  ``u_regs.hs_rdata[5]$_DFFE_PP0P_/D``           +0.087
F2    func         slow    setup  ``u_input.in_data[7]$_DFF_P_/Q_N``      ``g_lane[0].u_lane.u_sram.u_macro/A_ADDR[6]``  +0.092
F3    func         slow    setup  ``u_input.in_data[161]$_DFF_P_/Q_N``    ``g_lane[6].u_lane.u_sram.u_macro/A_ADDR[6]``  +0.104
F4    func         slow    setup  ``u_input.in_data[110]$_DFF_P_/Q``      ``g_lane[3].u_lane.u_sram.u_macro/A_ADDR[1]``  +0.104
F5    func         slow    setup  ``u_regs.map_lane[0]$_DFFE_PP0P_/Q_N``  ``g_lane[7].u_lane.u_sram.u_macro/A_ADDR[4]``  +0.105
B1    bist         slow    setup  ``u_regs.map_lane[1]$_DFFE_PP0P_/Q_N``  ``u_regs.hs_rdata[5]$_DFFE_PP0P_/D``           +0.087
H1    shift, bist  fast    hold   ``smp_data[44]``                        ``u_input.in_data[44]$_DFF_P_/D``              +0.074
====  ===========  ======  =====  ======================================  =============================================  ==========

====  =====  =====  =====  ======  =========  ======  =======  =======  ======  =======  ======  =======
Path  Data   Cells  Wires  Wire %  Wire load  Stages  Wire um  Span um  Launch  Capture  CRPR    Library
====  =====  =====  =====  ======  =========  ======  =======  =======  ======  =======  ======  =======
F1    6.084  6.018  0.065  1.1     3.39       15      1249     1164     2.302   2.008    0.047   +0.383
F2    7.267  7.082  0.185  2.5     4.81       14      1828     840      2.179   1.991    0.106   -0.641
F3    7.256  7.155  0.101  1.4     4.61       16      1753     1627     2.185   2.018    0.106   -0.621
F4    7.311  7.223  0.088  1.2     4.43       15      1514     1357     2.138   2.007    0.106   -0.639
F5    7.169  6.928  0.241  3.4     4.16       17      2760     372      2.302   2.016    0.106   -0.654
H1    0.978  0.097  0.002  0.2     0.02       2       215      216      port    0.942    -0.000  -0.087
====  =====  =====  =====  ======  =========  ======  =======  =======  ======  =======  ======  =======

(ns at the path's corner; uncertainty 0.2 ns for setup and 0.05 ns for
hold. Data runs from the launching clock pin to the endpoint, Cells every
cell arc, Wires the net delays; Wire load is the library's drive
resistance times each stage's wire capacitance, which lies inside the cell
delay; build/d512/paths/ holds the tables and reports.) Four of the five
setup paths are the event codes into the lanes' map address, as in the
releases, and their cell delay is 7.1 to 7.2 ns of 7.3: the wires between
stages are short, and the wire load charged into the gates, 4.2 to
4.8 ns, is what the column's height costs. F1 and B1 read the register
block's STATUS multiplexer into ``hs_rdata``, 15 stages.

SRAM clocks and slacks at each corner (DK1)
-------------------------------------------

``make d512-sram-clocks-corners`` (flow/sram_clocks_corner.tcl) timed DW3's
layout on sign-off's parasitics, one corner a session, with the arrival
midway between early and late as sign-off takes the registers' mean:

===========================  =================  =================  =================  ===============
SRAM                         Slow: clock,       Typical: clock,    Fast: clock,       Slow: inputs,
                             offset             offset             offset             read
===========================  =================  =================  =================  ===============
g_lane[0]                    2.095, -0.018      1.380, +0.030      0.966, +0.056      +0.093, +0.917
g_lane[1]                    2.179, +0.067      1.385, +0.036      0.925, +0.015      +0.166, +0.854
g_lane[2]                    2.180, +0.068      1.384, +0.035      0.929, +0.019      +0.131, +0.763
g_lane[3]                    2.112, -0.001      1.390, +0.041      0.971, +0.061      +0.104, +0.842
g_lane[4]                    2.267, +0.154      1.482, +0.132      1.025, +0.115      +0.125, +0.690
g_lane[5]                    2.041, -0.071      1.312, -0.037      0.895, -0.015      +0.110, +0.963
g_lane[6]                    2.123, +0.010      1.341, -0.008      0.892, -0.018      +0.105, +0.834
g_lane[7]                    2.121, +0.009      1.340, -0.009      0.891, -0.019      +0.104, +0.849
u_capture.g_word[0]          1.351, -0.762      0.846, -0.503      0.560, -0.350      +0.357, +0.387
u_capture.g_word[1]          1.352, -0.760      0.847, -0.502      0.561, -0.349      +0.394, +0.364
u_capture.g_word[2]          1.545, -0.568      1.011, -0.339      0.698, -0.212      +0.479, +0.166
u_capture.g_word[3]          1.542, -0.570      1.009, -0.340      0.697, -0.213      +0.568, +0.226
u_capture.u_entry            1.454, -0.659      0.939, -0.410      0.638, -0.272      +0.871, +0.336
registers of clk (mean)      2.112              1.349              0.910
===========================  =================  =================  =================  ===============

(ns; func.) At typical and fast every SRAM's input and read keep +2.8 ns
or more. Words 2 and 3 hang on the branch 0.19 ns after words 0 and 1
(their leaf buffers' wires from the trunk); the capture reads keep +0.17
to +0.39 ns at slow.

Before and after, by class
--------------------------

==========================================  ===========================  ===========================
Class and figure                            First pass (DT3/DG3/DW2)     Closure (DT5/DG4/DW3)
==========================================  ===========================  ===========================
1. Lanes' clock offsets, routed             -0.226 to +0.356 ns (DR3)    -0.079 to +0.154 ns (DR4)
1. Lanes' address setup, sign-off           +0.073 ns worst              +0.092 ns worst (F2)
1. Tree depth, mean insertion at the tree   13 levels, 2.342 ns          11 levels, 1.903 ns
2. Capture macros from their plan, tree     moved again by -0.446 to     +0.05 to +0.12 ns
                                            +0.107 ns after the branch
2. Capture reads at the tree (estimate)     -0.10 to -0.30 ns            +0.15 to +0.29 ns
2. Worst setup at the tree                  -0.302 ns                    +0.150 ns
3. Setup on the global routes after repair  -1.387 ns                    +0.043 ns
3. First extracted round                    -1.388 ns before, +0.037     -0.268 ns before, +0.027
                                            after                        after
3. Standard-cell area, final                951,852 um2                  929,940 um2 (DW1: 918,997)
4. Hold, fast, sign-off                     +0.085 ns                    +0.074 ns
4. DRC markers, antennas, LVS               0, 0, clean                  0, 0, clean
==========================================  ===========================  ===========================

Power and drop at the other corners (DPC1, DPC2)
------------------------------------------------

``make d512-power-corners`` ran sign-off's power and drop checks alone
(signoff/tseq-d512-power.toml, ``--only power,ir``) on DW3's layout:

===============  ================  =================  =================  ==========
Corner           Workload power    Drop VDD           Drop VSS           Run
===============  ================  =================  =================  ==========
typ_1p20V_25C    212.5 mW          1.02% (12.2 mV)    1.16% (13.9 mV)    DW3
slow_1p08V_125C  176.1 mW          1.05% (11.3 mV)    1.18% (12.8 mV)    DPC1
fast_1p32V_m40C  269.1 mW          1.06% (13.9 mV)    1.20% (15.8 mV)    DPC2
===============  ================  =================  =================  ==========

Every rail is within sign-off's 1.6% at the workload's power, which is the
specification's 2% at 1.25 times that power; scaled by 1.25, the worst is
1.50% (VSS, fast). The worst points are the same at each corner: VDD at
(635.3, 1,161.0) um and VSS at (22.0, 793.6) um.

Hand-off views (DV2)
--------------------

``make d512-views`` wrote the views of DW3's layout into build/d512/views
(LEF with 625 signal pins and 20 supply pin shapes on the 1,550.40 x
2,325.60 um outline; Liberty, written in a session of its own for each
corner, and SPEF at each corner; the netlists and the SDC of each mode),
and ``make d512-views-check`` read them back against DW3's sign-off run::

   PASS timing: 57 figures in 3 corners
   PASS gds: outline, extent and 645 pin rectangles

The six bad inputs of tests/cases/views_* failed with their text.

Fresh-clone rebuild (C6)
------------------------

A fresh clone of 7efdcd7 with an empty build folder ran ``make -j 3
THREADS=8 eco grade-gds d512-layout``: release 1.0 and ECO 1, the grade and
the derivative, three layouts at once. The derivative's detailed routing
was killed for want of memory at 19.9 GB (the kernel's log), while the
grade's ran beside it; the other levels finished. ``make eco-synth
d512-layout`` then finished alone (1,540 s from the detailed route on). In
the end all nine synthesis netlists, final DEFs and final netlists of
releases 1.0, 1.1 and 2.0 equalled runs/layouts.md5 and runs/grade156.md5,
and the derivative's equalled DW3's (runs/d512.md5: synthesis 0261488b...,
final DEF cbfece7c..., final netlist 3bf74dfe...), so the flow changes of
this closure leave the releases as they were and DW3 rebuilds from the
committed files.

``make signoff`` now builds no two layouts at once: the derivative's layout
builds while release 1.0 is signed off, the grade's while ECO 1 is, and
``make d512-unchanged`` checks the derivative against runs/d512.md5 before
its sign-off run (an edited copy of the file fails it). Release 3.0's
build W10 ran it end to end (release3.rst).

The kit's extra DRC rules (DX2, DX3)
------------------------------------

``signoff run signoff/tseq-d512-extra.toml --only drc`` with its own
output folder and thread count, each on a copy of the build folder in a
clone of its own, so that the layout runs could go on:

====  =========================  ===========================  =====================  ========  =======
Run   Layout                     Clone                        Rules                  Markers   Time
====  =========================  ===========================  =====================  ========  =======
DX1   DW2 (first pass)           4905441, ``-j 2``            stopped after 93 min   \\-        \\-
DX2   DW2 (first pass)           83fc4b2, ``-j 4``            862 rules and density  0         3,587 s
DX3   DW3 (DEF md5 cbfece7c...)  739e9ff, ``-j 3``            862 rules and density  0         4,251 s
====  =========================  ===========================  =====================  ========  =======

In DX3 every part of the extra rules ended with "Number of DRC errors for
maximum rule set: 0"; the longest, extra0, took 1,967 s, and the GDS held
every shape and cell of the database. The SRAMs are the kit's and were
checked as black boxes, as in every sign-off run. DX3's layout is DW3's,
the one signed off and handed off.

What stays open
---------------

- The setup margin is +0.087 ns (the register block's STATUS read, F1)
  and +0.092 ns (a lane's address, F2). Words 2 and 3 of the capture
  buffer take their clock 0.19 ns after words 0 and 1 at slow, from the
  wires of their leaf buffers, and their reads keep +0.17 and +0.23 ns.
- The extracted rounds still add 1,636 hold buffers, most on SRAM inputs,
  where the SRAMs' extra hold margin is applied again after extraction.
- Sign-off's own bench cannot plant a fault in a macro; only its faults
  check (DF6), the stuck-cell run and the netlist bench catch a design
  whose capture compares are masked above address 255.
- Mutants 3, 8, 10 and 19 survive with the reasons in runs/d512-bench.rst.
