512-group capture derivative: first pass (runs DS1 to DW1)
==========================================================

The derivative (doc/spec.rst, "Derivative: 512-group capture buffer") was
synthesized, placed, given its clock tree and routed with its own settings
(flow/d512.tcl) in build/d512, and then signed off once in every mode and
corner. Slack is at the slow corner in func unless named, and overflow is
that of the placement's congestion estimate, in tracks, as in the release's
records.

Synthesis (DS1)
---------------

``make d512-synth`` of the derivative's copy of the sources (RTL patch of
14:06, in commit 75c5fdd)::

   cells            33111, of them 13 SRAM macros
   logic cells      32136, buffers and ties aside
   registers        7105 flip-flops
   worst slack      -1.036 ns at 7.0 ns, ideal clock, wires by fan-out, before repair
   estimated slack  0.678 ns at 7.0 ns, by the layout estimate

The derivative has 302 registers more than release 1.0: the backlog's own
288-bit register, the lanes' self-test enables and tag, and the wider
pointers and counts. The placed netlist is equivalent to the RTL
(``make d512-eq-place``: EQUIVALENT, 13 macros compared at their pins).

Placement trials (DP1 to DP5)
-----------------------------

The outline is planned for 915,000 um2 of cells: a die of 1,532.16 x
2,298.24 um. The trials changed the west strip and the sizing of the
channels, and read ``make d512-place-report`` after each. Every trial
placed the event-code paths well inside the 5% of 7.0 ns that design
review D2 asks for: the worst setup slack after placement repair was
+0.708 ns in each, on a capture read with its planned early clock, and every
lane's address kept +1.25 ns or more (DP5; release 1.0's placement
rebuilt at 65813ff: +0.93 ns). Congestion decided between them.

====  ======  ================================  ======  ===========  ==========  ===========  =====
Run   Strip   Channels (um, words then lanes)   Total   West (V)     Channels    East mouths  Spine
====  ======  ================================  ======  ===========  ==========  ===========  =====
DP1   210     60 60 79 79 79 79                 23,617  8,771        6,361       1,447        957
DP2   210     100 100 60 60 60 60               24,113  10,799       7,772       2,210        734
DP3   270     100 97 60 60 60 60                11,611  3,779        4,310       1,516        419
DP4   270     100 84 64 63 62 62                10,802  3,578        3,849       1,647        381
DP5   295     100 84 64 63 62 62                8,547   2,006        3,820       1,513        176
DP6   286.56  100 84 64 63 62 62                8,388   1,631        3,742       1,476        373
rel.  210     100 x 6                           6,686   1,174        2,133       1,656        583
====  ======  ================================  ======  ===========  ==========  ===========  =====

(Channels and east mouths count horizontal overflow, the west strip and
the spine vertical.)

- DP1 sized each channel from the cells directly on its macros' pins. The
  lanes' pins hold the map write data, shared by all eight lanes, so the
  capture channels got the 60 um floor, and the congestion map showed their
  east mouths at twice their capacity (read registers going east to the
  link, delay-line data coming in). DP1 also showed 8,771 tracks of
  vertical overflow in the 210 um west strip, where the slices' event codes
  run north to lanes that now start 1,000 um up.
- DP2 traced each input pin back through the gates to its registers (four
  levels) and shared a cell among the macros it serves. The capture
  channels took 100 um, but a fault in the sharing loop fixed floor and cap
  in one step and left the column 37 um short of the core, under the 40 um
  rule; it was corrected to take the floor first.
- DP3 gave the die's extra 60 um of width to the west strip, which halved the
  overflow. DP4 traced two levels back, which shares the height more evenly.
- DP5 widened the strip to 295 um, near the most that the spine allows
  beside the entry macro. Its layout (DT1 to DR1 below) showed 28 router
  markers on the power grid, and DP6 moved the column to a 286.56 um strip
  for that reason (below). DP6's layout was signed off as DW1.
- DP7 is DP6 with the 10.5 um of rows between the column's halo and the
  entry macro's blocked, after DW1's own checks found a cell there 202.7 um
  from the nearest spare group. The placement's figures are DP6's to the
  printed digit (+0.71 ns after repair). DP7's layout is the first pass,
  signed off as DW2.

Clock tree (DT1 to DT3)
-----------------------

DT1 is the tree of DP5's placement, DT2 that of DP6 and DT3 that of DP7. flow/d512_clocks.tcl
moved each capture macro's clock pins to a net higher up its branch. The
first attempt stopped with an error: the walk reached a net behind an
inverter, which carries no rising edge, and the script now passes over such
nets. From ``make d512-sram-clocks`` (flow/sram_clocks.tcl) on DT2, after
the tree's repair, with the offset against the mean arrival of clk at its
registers:

===========================  ========  ========  ========  ========
SRAM                         Clock     Offset    Inputs    Read
===========================  ========  ========  ========  ========
g_lane[0].u_lane             2.155     -0.113    1.214     0.896   
g_lane[1].u_lane             2.210     -0.058    1.302     0.844   
g_lane[2].u_lane             2.218     -0.050    1.107     0.821   
g_lane[3].u_lane             2.133     -0.135    1.272     0.961   
g_lane[4].u_lane             2.131     -0.137    1.222     0.941   
g_lane[5].u_lane             2.174     -0.094    0.907     0.886   
g_lane[6].u_lane             2.120     -0.148    1.228     1.013   
g_lane[7].u_lane             2.118     -0.150    1.006     1.015   
u_capture.g_word[0]          0.989     -1.279    0.933     0.811   
u_capture.g_word[1]          1.308     -0.959    1.292     0.464   
u_capture.g_word[2]          1.002     -1.266    1.167     0.769   
u_capture.g_word[3]          1.000     -1.268    1.188     0.761   
u_capture.u_entry            1.059     -1.209    0.866     0.741   
===========================  ========  ========  ========  ========

(Clock arrival at ``A_CLK`` and its offset from the mean arrival of clk at
its 6,933 registers, 2.268 ns, in ns at func_slow with the placement's
wire estimate; slacks in ns.) The early branches gave the capture macros
0.98 to 1.21 ns (the tree stage's log: word 0 1.099, word 1 0.984, word 2
1.174, word 3 1.206, entry 1.138 ns before the tree's own arrival), so no
shortfall reached the 0.1 ns at which the read registers' clock gate takes
a delay cell. The lanes keep the tree's clock (rule S1). The reads are
+0.46 to +0.81 ns at the tree against -0.6 to -0.8 ns that design review
D1 expected from a balanced clock, and the capture inputs keep +0.87 ns or
more. In DT1 the branches gave 0.81 to 1.17 ns, and the clock gate of the
read registers took 0.271 ns for word 0's shortfall of 0.195 ns.

Global and detailed routing (DG1, DR1, DG2, DR2)
------------------------------------------------

DG1 and DR1 routed DP5's layout. The global route left 34 tracks of
overflow after its repair, with +0.585 ns of setup and +0.064 ns of hold at
the fast corner. The detailed route left 28 router markers, every one on
VDD at x = 1,097 um: TopVia1 cut spacing, minimum cut and shorts, and
Metal5 spacing. At a 295 um strip the column's east edge lay 6.8 um short of
the centre of a TopMetal1 VDD strap, so the power grid ran the SRAMs' Metal5
straps on past the halo into the rows to reach it, where they met the rails'
via stacks. In release 1.0 the straps' centres lie within 1 um of both
column edges. DR1 was stopped during its second round of repair on the
extracted wires (-0.073 ns after the first, +0.052 ns after the second).

DG2 and DR2 routed DP6's layout. The global route left no overflow, but after its
repair the worst setup slack was -1.239 ns (TNS -3.5 ns), on a read of the
register block's STATUS word and on two self-test fail flags: an a22oi_1
drove 0.324 pF through a 4.2 ns slope, and a buf_2 0.36 pF. The rounds of
repair on the extracted wires mended them (-0.043 ns after the first round,
+0.058 ns after the second), the detailed route left no marker, and the
timing ECO found nothing under its margin. DW1 signed this layout off.

DG3 and DR3 routed DP7's layout, the first pass. DT3's early branches gave
the capture macros 0.76 to 0.94 ns, so the read registers' clock gate took
0.397 ns for the 0.241 ns that the entry macro missed, and the tree's
balancing then moved words 1 and 0 and the entry macro by -0.446, +0.107
and -0.217 ns. After the tree's repair the reads stood at -0.10 to -0.30 ns
(func, slow, placement estimate) and the worst setup at -0.302 ns. The
global route left 29 tracks of overflow after its repair and -1.387 ns of
setup on the same kind of nets as DG2; the extracted rounds gave +0.037 and
+0.050 ns, the detailed route no marker, and the timing ECO again found
nothing under its 0.05 ns margin. On the routed layout, by the flow's own
extraction (``make d512-sram-clocks-routed``):

===========================  ========  ========  ========  ========
SRAM                         Clock     Offset    Inputs    Read
===========================  ========  ========  ========  ========
g_lane[0]                    2.311     -0.110    0.094     1.001
g_lane[1]                    2.630     +0.209    0.094     0.502
g_lane[2]                    2.194     -0.226    0.061     1.033
g_lane[3]                    2.648     +0.228    0.190     0.418
g_lane[4]                    2.777     +0.356    0.083     0.380
g_lane[5]                    2.322     -0.099    0.097     0.939
g_lane[6]                    2.259     -0.162    0.073     0.955
g_lane[7]                    2.227     -0.194    0.050     0.975
u_capture.g_word[0]          1.114     -1.306    0.599     0.661
u_capture.g_word[1]          1.111     -1.309    0.597     0.659
u_capture.g_word[2]          1.194     -1.227    0.880     0.574
u_capture.g_word[3]          1.194     -1.226    0.715     0.558
u_capture.u_entry            1.140     -1.280    0.657     0.665
===========================  ========  ========  ========  ========

(ns at func_slow; the offset is from the mean arrival of clk at its 6,934
registers, 2.420 ns. The bist mode's reads are the same.) The capture
reads keep +0.56 to +0.67 ns with their clocks 1.23 to 1.31 ns early. The
lanes' address inputs, the event-code paths, are the block's critical
paths again (+0.050 to +0.190 ns); lanes 1, 3 and 4 came out 0.21 to
0.36 ns late of the mean from the tree, which no step of the flow moved.

First whole sign-off (DW1)
--------------------------

``signoff run signoff/tseq-d512.toml`` ran twice, each time on the whole
layout at slow, typical and fast in func, shift and bist, with DRC and LVS
on the filled GDS.

- DW1 (commit 2eb0a69, layout of DP6): SIGNOFF FAIL with 29 checks passed
  and the record failed, since runs/signoff.csv holds no figures for
  tseq-d512. Setup +0.075 ns (func, slow), hold +0.085 ns (fast), 212.0 mW,
  drop 1.16%, no DRC marker, LVS clean. ``make signoff-d512`` had stopped
  before it at the own checks: utilization 46.1% (918,997 um2), decap
  6.37%, spares 1.13%, but a cell at (1,094, 17) um lay 202.7 um from the
  nearest spare group, in the rows between the column and the entry macro;
  the sign-off run was then started on its own. The scan, four-state and self-test
  simulations of its final netlist passed.
- DW2 (commit 4ab786a, layout of DP7, ``make signoff-d512``): the own checks
  passed, then SIGNOFF OPEN with 29 checks passed and the record open, as
  signoff/pending lists it. The derivative is not signed off: its outline
  joins its limits at the RTL freeze, and its figures are recorded after
  closure.

Sign-off's verdict lines of DW2::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  crossings    9 of 9 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  macros       15 of 15 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   28 of 28 items passed, 249 s
   PASS  slack        63 of 63 items passed, 256 s
   PASS  corners      15 of 15 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  clocks       24 of 24 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  constrained  26 of 26 items passed, 476 s
   PASS  sdc          33 of 33 items passed, 481 s
   PASS  rtl          6 of 6 items passed, 593 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  routing      6 of 6 items passed, 967 s
   PASS  lvs          12 of 12 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1894 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN tseq-d512 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

=================================  =========================  =========================
Figure                             DW2 (first pass)           DW1
=================================  =========================  =========================
Setup, func, slow / typ / fast     +0.073 / +1.147 / +1.542   +0.075 / +1.337 / +1.684
Setup, bist, slow                  +0.140 ns                  +0.143 ns
Setup, shift, slow                 +13.779 ns                 +12.866 ns
Hold, slow / typ / fast            +0.178 / +0.136 / +0.085   +0.237 / +0.140 / +0.085
Standard-cell area                 951,852 um2                918,997 um2
Utilization (own check)            47.7%                      46.1%
Decap, least 100 um window         6.35%, 5.25%               6.37%, 5.94%
Spares, farthest cell              1.08%, 140.8 um            1.13%, 202.7 um
Workload power (typical)           213.5 mW                   212.0 mW
IR drop VDD / VSS                  1.02% / 1.15%              1.16% (worst rail)
Wire length                        5.05 m                     4.98 m
DRC markers, LVS                   0, clean                   0, clean
=================================  =========================  =========================

(Slack in ns; hold is the same in every mode.) The mean insertion of clk
at slow is 2.288 ns by sign-off; the skew that sign-off reports, 0.664 ns,
counts the capture macros' early clocks. DW2's cells are 3.6% more than
DW1's: its global route left more to repair (-1.387 against -1.239 ns),
and the repair's buffers stayed.

The own checks of DW2 (``make d512-own-checks`` inside ``make
signoff-d512``): utilization, decap, spares and their reach as above; the
16 scan chains (444 or 445 flops, one lockup latch) flush; no control
output is unknown after reset; the self-test passes on all 13 macros of the
final netlist with every capture macro written and read 5,120 times and
the lanes 2,560 times, none above address 255; each bad input fails as it
must.

What stayed open after the first pass
-------------------------------------

The closure on the frozen outline (runs/d512-closure.rst) took up each of
these; the list below is as it stood after DW2.

- The record: no figures for tseq-d512 in runs/signoff.csv (pending row).
- Setup margin +0.073 ns on the lanes' address paths (the event-code
  paths), as in release 1.0; lanes 1, 3 and 4 receive their clocks 0.21 to
  0.36 ns after the mean.
- DT3's tree left the capture reads at -0.10 to -0.30 ns and the setup at
  -0.302 ns before routing, and DG3's repair left -1.387 ns; both were
  mended only by the rounds on the extracted wires. The early-clock script
  takes every capture macro from one net high in the tree, and the tree's
  balancing moved three of them again.
- The outline was planned for 915,000 um2 and holds 951,852 um2 (47.7%);
  at the RTL freeze it is fixed from the measured area (doc/spec.rst).
- The kit's extra DRC rules on DW2's layout (``signoff run
  signoff/tseq-d512-extra.toml --only drc -j 2``, run DX1) had not
  finished after 93 minutes (the grade's took 55) and the run was stopped;
  they are not judged.

Hand-off views (DV1)
--------------------

``make d512-views`` built the derivative's views of DW2's layout in
build/d512/views (LEF with 625 signal and 2 supply pins on a 1,532.16 x
2,298.24 um outline, Liberty and SPEF at each corner, the netlists and the
SDC of each mode), and ``make d512-views-check`` read them back against
DW2's sign-off run::

   PASS timing: 57 figures in 3 corners
   PASS gds: outline, extent and 645 pin rectangles

Each of the six bad inputs of tests/cases/views_* failed with its text.
The LEF is the derivative's own and is compared with no release's.
