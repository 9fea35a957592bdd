Clean rebuild of the signed-off layout
======================================

Run W6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
b63e305 with an empty build folder, on the thread count that tools/tools.mk
now pins (8, the count that built W2 to W5). It rebuilt every stage from
synthesis to the filled GDS, the views and the project's own checks, then
ran the whole sign-off.

The first attempt, on 7faeadc, stopped at the global route. The stage sums
its overflow from the router's congestion report, and the router writes
that report only when some gcell edge is over capacity. This route had none
(the router's summary: "0 gcell edges short of free tracks"), so there was
no file to read. The W5 build had read a report left in its folder by an
earlier run, 2 tracks that were not this route's. Commit b63e305 removes an
old report before the route and reads a missing one as no overflow. The
restart in the same clone ran again from the clock tree on, because the
update to b63e305 also changed a comment in the self-test constraints, which
the tree stage reads.

The layout is W5's
------------------

Synthesis gave the same netlist as W5's build (md5 13cc1311...). The
detailed-route and final DEF files are byte for byte W5's, and the filled
GDS differs from W5's only in the dates of the library and structure
headers (359 of 11,207,798 records). From the global route on, the stages
wrote the same figures as in W5, for example 14 tracks of overflow after
repair and 143,376 instances in the final database.

Results
-------

SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels,
faults, record). The die area goal of the limits passed:

::

   PASS  goals        3 of 3 items passed, 0 s
         die_area_um2  3.2488e+06 (at most 3.25e+06)

``--record`` left runs/signoff.csv as W5 wrote it, since all 17 recorded
figures came out the same:

==========================  ===================  ===================
Figure                      W5 (5889323)         W6 (b63e305)
==========================  ===================  ===================
setup, func, slow           +0.044 ns            +0.044 ns
setup, bist, slow           +0.134 ns            +0.134 ns
hold, every mode, fast      +0.078 ns            +0.078 ns
standard-cell area          910,631 um2          910,631 um2
die area                    3,248,763 um2        3,248,763 um2
workload power              203.7 mW             203.7 mW
IR drop VDD / VSS           0.96% / 1.05%        0.96% / 1.05%
lines / branches covered    96.9% / 96.1%        96.9% / 96.1%
mutants, all / control      90% / 90%            90% / 90%
DRC markers, LVS            0, clean             0, clean
==========================  ===================  ===================

The run took 61 minutes from the clock tree: detailed route 615 s, fill
525 s, the own checks, and the sign-off run on 12 cores (DRC 2,008 s and
LVS 1,456 s side by side).

Log of W6 (make signoff in a fresh clone of b63e305), the own checks and
the sign-off run's verdict lines, as printed:

::

   PASS utilization          45.9% (910631 um2 of cells over 1984350 um2) (target 43.0 to 49.0%)
   PASS decap_share          6.43% of cell area (target >= 5.0%)
   PASS decap_window         5.76% least over 204 windows of 100 um, at 600.0 200.0 um (target >= 3.0%)
   PASS spare_share          1.26% (686 cells in 98 groups of 54337 instances) (target 0.7 to 1.5%)
   PASS spare_reach          147.0 um from the cell at 14 1824 um to its nearest group (target <= 150.0 um)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  macros       11 of 11 items passed, 267 s
   PASS  crossings    9 of 9 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   28 of 28 items passed, 321 s
   PASS  slack        63 of 63 items passed, 330 s
   PASS  corners      15 of 15 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 522 s
   PASS  constrained  26 of 26 items passed, 592 s
   PASS  clocks       24 of 24 items passed, 592 s
   PASS  exceptions   3 of 3 items passed, 592 s
   PASS  power        4 of 4 items passed, 594 s
   PASS  sdc          33 of 33 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  routing      6 of 6 items passed, 972 s
   PASS  lvs          11 of 11 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 2008 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths
-----------

Run T1 is ``make worst-paths`` on W6's final database and the parasitics that
W6's sign-off extracted, one timing session a corner. Its worst slack of
each mode lies within 2 ps of W6's (+0.2 ps setup func, -1.3 ps bist,
+0.1 ps hold).

====  =================  ======  =====  ==========================================  =================================================  ==========
Path  Modes              Corner  Check  Startpoint                                  Endpoint                                           Slack (ns)
====  =================  ======  =====  ==========================================  =================================================  ==========
F1    func               slow    setup  ``u_input.in_data[71]$_DFF_P_/Q_N``         ``g_lane[3].u_lane.u_sram.u_macro/A_ADDR[2]``      +0.044
F2    func               slow    setup  ``u_regs.map_lane[2]$_DFFE_PP0P_/Q``        ``g_lane[2].u_lane.u_sram.u_macro/A_ADDR[5]``      +0.048
F3    func               slow    setup  ``u_regs.map_req$_DFF_PP0_/Q``              ``g_lane[6].u_lane.u_sram.u_macro/A_ADDR[2]``      +0.052
F4    func               slow    setup  ``u_input.in_data[81]$_DFF_P_/Q_N``         ``g_lane[3].u_lane.u_sram.u_macro/A_ADDR[6]``      +0.063
F5    func               slow    setup  ``u_input.in_data[214]$_DFF_P_/Q``          ``g_lane[6].u_lane.u_sram.u_macro/A_ADDR[0]``      +0.069
B1    bist               slow    setup  ``u_regs.cfg_wdata[25]$_DFFE_PP0P_/Q_N``    ``u_state.g_cfg[4].g_used.target[1]$_DFF_PP0_/D``  +0.133
H1    func, shift, bist  fast    hold   ``u_delay.g_stage[3].data[139]$_DFF_P_/Q``  ``u_delay.g_stage[4].data[170]$_DFF_P_/SCD``       +0.078
====  =================  ======  =====  ==========================================  =================================================  ==========

Data delay split into its parts (ns; launch and capture are clock latencies):

====  =====  =====  =====  =====  ======  ======  =======  ======  =======  =====  =======
Path  Data   SRAM   Cells  Wires  Wire %  Stages  Wire um  Launch  Capture  CRPR   Library
====  =====  =====  =====  =====  ======  ======  =======  ======  =======  =====  =======
F1    7.323  0.000  7.230  0.094  1.3     12      1498     2.133   1.933    0.075  -0.692
F2    7.389  0.000  6.836  0.553  7.5     17      2787     2.143   2.020    0.051  -0.709
F3    7.244  0.000  6.885  0.359  5.0     16      3584     2.155   1.916    0.051  -0.684
F4    7.348  0.000  7.217  0.131  1.8     13      1578     2.112   1.933    0.123  -0.667
F5    7.209  0.000  6.701  0.507  7.0     15      2032     2.099   1.916    0.051  -0.609
B1    6.051  0.000  5.804  0.247  4.1     11      2624     2.135   1.853    0.051  +0.386
H1    0.124  0.000  0.123  0.001  0.6     1       24       0.797   0.903    0.021  -0.088
====  =====  =====  =====  =====  ======  ======  =======  ======  =======  =====  =======

No worst path starts at an SRAM. The five worst in func all end on a map
lane's address pins, and at the slow corner 7 endpoints have less than
0.1 ns and 39 less than 0.2 ns.

What limits the event-code path
-------------------------------

F1 runs from an input register at the west pins (40.7, 432.5 um) through
slice 7, up the event tree along x = 128 um to y = 1,298 um, through the
address multiplexer at the channel mouth and 455 um east along the channel
to ``A_ADDR[2]`` of lane 3 (618.0, 1,330.2 um), 1,498 um of wire for a span
of 1,475 um. The wire itself takes only 0.094 ns. What costs is small gates
driving long wires: five hops of 128 to 393 um hang 35 to 120 fF on an
a221oi_1, a nand3_1, a nor2_2, an o21ai_1 and a buf_2, and those five stages
take 4.68 ns, about 3.5 ns of it in charging wire by the drive-resistance
estimate. The logic depth accounts for about 2.9 ns. The SRAM's setup time
is negative (-0.692 ns) and helps. The launch register's clock is 0.200 ns
later than lane 3's, which costs 0.125 ns after the 0.075 ns of pessimism
given back. A hold buffer at the pin adds 0.215 ns, where the pin has
0.56 ns of hold slack at the fast corner.

If this path went negative, we would change the flow, not the floorplan:

- The routing stage's repair round ends once the worst slack is at or above
  zero; on this layout it stopped at +0.034 ns by its own extraction, below
  its 0.05 ns margin. Repeating the round until the margin is reached would
  buffer the long tree nets. By the drive estimate a buf_4 behind the
  nand3_1 and a buf_8 behind the nor2_2 save about 1.5 ns.
- The hold buffer at ``A_ADDR[2]`` could go, or the buf_2 ahead of it be
  upsized, for 0.1 to 0.2 ns.
- Lane 3's clock could move up to 0.29 ns later, since its read has
  0.891 ns of slack and the flow keeps 0.60 ns for the read. This needs the
  SRAM clock balancing of the global-route stage once more after extraction,
  and costs about 0.12 ns of hold on the lane's inputs at the fast corner.
- Moving lanes or grouping placement would gain almost nothing: the route is
  within 1.6% of the shortest, and its north-south run comes from the
  channel-major slices along the whole west edge. A register stage beside
  the lane would not close it alone, since the first half would end at a
  flop's setup instead of the SRAM's negative one. A stage that helps must
  sit inside the event tree, which adds a cycle of trigger latency (8 to 9,
  the limit) and reopens the frozen RTL.

The gains are linear estimates from the measured delays and library drive
figures; none of these changes was tried.
