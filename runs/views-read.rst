Hand-off views read back
========================

Run V1 reads the hand-off views of the layout that run W5 signed off
(5889323) the way chip assembly will read them. It is ``make views-check``
at commit 88a557a, pointed at that build folder and at W5's sign-off run
(``VIEWS_CHECK_FROM`` and ``VIEWS_CHECK_SIGNOFF``), on 2 threads. The DEF
and the filled GDS read there are those W5 recorded. The whole target took
5 min 7 s: the block timing 85 to 90 s a corner, each top session under a
second, the GDS check 11 s and the six bad inputs about half a minute.

Reading the views
-----------------

The layout tool reads the kit's technology and cell LEF, the block's LEF,
the kit's cell Liberty and the block's Liberty model of one corner, one
session a corner as the views are written. The top netlist holds one
``tseq`` whose 625 signal pins are wired straight to top ports of the same
names; it is written from the LEF's pins, and the model's pins must be the
same 625.

The top reads the block's functional SDC, constraints/tseq_func.sdc, and
first checks that views/tseq_func_model.sdc is that SDC less its
``set_driving_cell`` line (33 statements agree). We read the block's SDC
rather than the model's because the board drivers (sg13g2_buf_4) then stand
at the top's ports in front of the model and count once, as in the block.
The model's SDC leaves them out only so that the model does not fold the
clock port's driver into every arc.

The budgets have to be restated for a top without a clock tree. The
block's port delays count from the mean clock arrival at its registers,
and the model's arcs already hold the block's own insertion. At this top
the clock edge reaches the model's clock pin at once, and the SDC's
``at_mean_arrival`` finds no register there and returns the bare clock.
Read unchanged, every input would thus show the whole mean arrival as
extra slack and every output would lose as much, 2.02 ns at the slow
corner. The top
therefore moves each input delay later and each output delay earlier by
the mean arrival of its clock at that corner. The views carry no such
figure, so it comes from the block's own timing of the same corner, and
a hand-off note should state it:

========  =====================  =====================  =====================
Clock     slow                   typical                fast
========  =====================  =====================  =====================
clk       2.022 (-0.101 +0.101)  1.280 (-0.064 +0.064)  0.855 (-0.043 +0.043)
ring_clk  1.981 (-0.091 +0.108)  1.285 (-0.057 +0.073)  0.887 (-0.042 +0.047)
========  =====================  =====================  =====================

Figures are in ns. The bracket holds the early and late arrival of the
reference register that sign-off's timer counts the budgets from, around
the mean. Clocks are propagated at the top, as in the block. With ideal
clocks the layout tool places the model's clock pin at minus its
clock-tree path in a way that favours every port path (the tools' README,
Views read back).

The block figures come from OpenROAD on sign-off's database and parasitics
with the same SDC, set up as sign-off sets up its timer. Its whole-block
worst setup and hold equal W5's recorded figures within 1 ps at every
corner, and the target fails where they do not.

Results
-------

Worst slack in ns of each port group, in functional mode, from the model
at the top and from the block:

===================  ========  ========  ========  ========  ========  ========
Group and check      slow                typical             fast
-------------------  ------------------  ------------------  ------------------
\                    model     block     model     block     model     block
===================  ========  ========  ========  ========  ========  ========
sample in, setup     +1.127    +1.010    +1.587    +1.514    +1.828    +1.782
sample in, hold      +0.318    +0.233    +0.201    +0.146    +0.129    +0.090
capture in, setup    +1.087    +1.001    +2.193    +2.138    +2.848    +2.809
capture in, hold     +0.538    +0.450    +0.310    +0.254    +0.176    +0.137
capture out, setup   +2.057    +2.177    +2.701    +2.779    +3.074    +3.125
capture out, hold    +0.408    +0.484    +0.220    +0.269    +0.120    +0.154
trigger, setup       +0.974    +1.088    +1.766    +1.837    +2.228    +2.272
trigger, hold        +1.004    +1.097    +0.554    +0.614    +0.324    +0.366
ring in, setup       +16.108   +16.051   +19.124   +19.074   +20.810   +20.772
ring in, hold        +0.966    +0.859    +0.529    +0.464    +0.294    +0.249
ring out, setup      +22.017   +22.138   +22.734   +22.816   +23.149   +23.201
ring out, hold       +0.853    +0.931    +0.460    +0.513    +0.236    +0.277
resets, setup        +6.413    +4.479    +6.704    +5.475    +6.838    +6.020
resets, hold         untimed   untimed   untimed   untimed   untimed   untimed
scan, both           untimed   untimed   untimed   untimed   untimed   untimed
internal, setup      +0.022    +0.044    +2.725    +2.737    +4.178    +3.105
===================  ========  ========  ========  ========  ========  ========

The groups are the sample bus (``smp_*``), the capture link's
``cap_ready`` and its ``cap_data``/``cap_valid``, the trigger outputs
(``trig_*``), the control ring's inputs and outputs, the two asynchronous
resets, and scan (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``).
The internal row is the model's least clock period as slack against the
block's worst path that neither starts nor ends at a port. Every figure is
positive in both readings. build/tseq/views_check/views_read.csv holds the
same figures to 0.1 ps, and the ``*.rpt`` files beside it hold the worst
path of each group in full.

Differences
-----------

Most of each difference is the reference register. Sign-off's timer counts
a port budget from one register near the mean arrival, and takes its late
arrival for setup and its early arrival for hold. The 5% derates on about
2 ns of tree put these 0.10 ns either side of the mean at the slow corner.
The model counts from the mean itself, so its inputs read more slack than
the block and its outputs less, each by about that window. On the sample
bus at the slow corner, for example, the budget starts at 6.572 ns at the
top (4.55 plus the mean) and at 6.673 ns in the block (4.55 plus the
reference's late arrival)::

    top     6.5723    6.5723 ^ input external delay          slack 1.1270
    block   2.1234 ^ u_delay.g_stage[2].data[131]$_DFF_P_/CLK
            6.6734 ^ input external delay                    slack 1.0101

With the window taken out, model and block agree within 0.026 ns on every
clocked group, but for the ring inputs' setup at the slow corner, where the
model is 0.052 ns short. That rest was not taken apart further. The
model's tables are built at ideal slews on the block's pins and fold every
path of a pin into one table, which can move a figure by this much. The
target fails where the rest exceeds 0.1 ns.

The resets read 1.93, 1.23 and 0.82 ns better in the model, about the mean
arrival at each corner. The block bounds ``rst_n`` and ``ring_rst_n`` with
``set_max_delay 7.0 -ignore_clock_latency``, but the model's recovery arc
already subtracts the synchronizer's clock insertion, and at the top the
exception cannot take it back. The model's reset figure is optimistic by
that insertion and must not be used at the top.

Paths inside the block reach the model only as a least period per clock
(6.978 ns for clk at the slow corner). Hold inside the block and the SRAM
arcs do not reach it at all (the block's internal hold is +0.227, +0.148
and +0.078 ns). The least period comes from the views' own parasitics, not
from sign-off's. In a trial outside the target, with the views' SPEF in
place of sign-off's, the block's worst internal setup was +0.021 ns at the
slow corner and +2.726 ns at typical, within 1 ps of the model, so
sign-off's extraction reads the block's worst internal path 0.022 ns better
than the views'. At the fast corner the block's worst internal path ends at
a scan lockup latch (+3.105 ns), which the least period leaves out. In the
same trial the next path, into an SRAM address at +4.18 ns, is the one the
model gives.

Scan is untimed on both sides, since the functional SDC holds ``scan_en``
and ``test_mode`` at 0 and gives the scan ports no budget. The views carry
no model of the shift or self-test modes, so the shift budgets were not
read at the top.

GDS against the LEF
-------------------

KLayout opens the filled GDS and compares it with the LEF through the
stream map that wrote it:

==============================  ===============================================
Item                            Result
==============================  ===============================================
Top cell                        ``tseq``, the LEF's macro and foreign cell
Outline                         1,471.68 x 2,207.52 um at 0, 0, the die-area
                                box equal to the LEF's, nothing outside it
LEF pins                        627 (625 signal, VDD and VSS), 645 rectangles
                                on Metal2 (76), Metal3 (549), TopMetal2 (20)
GDS pin shapes and labels       645 and 645, each at a LEF rectangle with the
                                pin's name, none left over
==============================  ===============================================

Every bad input fails on its item, each an edit of one view in a copy of
the views folder:

==================  =========================================================
Bad input           First failure
==================  =========================================================
Outline turned      ``FAIL outline  die area (0,0;1471.68,2207.52) in the GDS,
                    (0,0;2207.52,1471.68) in the LEF``
Pin moved           ``FAIL pin      smp_valid: no Metal3 pin shape at
                    (1095.26,0;1095.46,0.72)``
Pin renamed         ``FAIL label    trig_out on Metal2 at 1026.24,2207.16
                    belongs to no LEF pin there``
Least period 9 ns   ``FAIL timing   slow_1p08V_125C: internal all setup fails
                    in the model, -2.0000 ns``
Model pin renamed   ``FAIL port     trig_out is in the LEF and not in the
                    model``
Model SDC budget    ``FAIL sdc      ... has "set_input_delay {*}$core_clock -max
                    4.0 [get_ports smp_*]" where constraints/tseq_func.sdc has
                    "... -max 4.55 ..."``
==================  =========================================================

The first three are edits of the LEF and go to the GDS check, the others
are edits of the slow corner's model or of the model's SDC and go to the
top's timing.

What was not read
-----------------

The block's netlists (tseq.v, tseq_pg.v) were not read, since the top is
written from the LEF. Neither were the views' SPEF files, but for the trial
above, nor the written SDC of each mode (tseq_func.sdc, tseq_shift.sdc,
tseq_bist.sdc), which name the block's own reference registers and so
cannot be read at a top. The shift and self-test modes have no model. The
LEF's obstructions and antenna figures, the supply connections and the
unfilled GDS were not checked.
