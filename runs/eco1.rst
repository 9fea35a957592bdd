ECO 1: two-cycle trigger pulse
==============================

Release 1.1 holds ``trig_out`` high for two cycles for each trigger, with
``trig_sample`` at the trigger's position in both (doc/interface.rst,
Trigger output). We made it in metal alone on release 1.0's final database.
``eco/tseq-eco1.patch`` changes a copy of the RTL, model and bench, and
``flow/eco1.tcl`` reconnects spare cells in the routed layout
(doc/spec.rst, ECO 1). signoff/tseq-eco1.toml signs the result off with the
same limits as release 1.0, a [frozen] table against release 1.0's final DEF
and goals of no cell added, removed, moved or resized.

E1 is the first build of the ECO, on the release 1.0 layout of W5 (byte for
byte W7's), with the stage as committed in 9fc5347 and the first version of
the patch. Its sign-off run passed every check but the record, which had no
recorded figures for the ECO yet. W8 is ``make signoff`` in a fresh clone of
929af75, which rebuilt release 1.0, signed it off, applied the ECO and
signed that off. R2 is the release run on W8's ECO layout.

Spare cells
-----------

The stage picks the group nearest each register by query. Four of the 98
groups gave eight cells:

=====  ====================  ==================  ==========================================
Group  Centre (um)           Cell                Use
=====  ====================  ==================  ==========================================
20     1,105.8, 1,109.4      ``sdfrbp_1``        ``trig_hold``, on the trigger register's
                                                 reset net, off the scan chains
20                           ``nor2_1``          first-cycle flag, from ``trig_out``'s
                                                 inverted output and ``trig_hold``
20                           ``nand2_1``         the flag inverted, from ``trig_out`` and
                                                 ``trig_hold``'s inverted output
20                           ``mux2_1``          ``trig_out``'s next value: the trigger, or
                                                 1 in the first cycle
70     1,121.6, 1,520.4      ``mux2_1``          ``trig_sample[0]`` holds or loads
87     1,022.3, 1,427.5      ``mux2_1``          ``trig_sample[1]`` holds or loads
92     1,206.5, 1,403.7      ``mux2_1``          ``trig_sample[2]`` holds or loads
92                           ``inv_1``           repeats the flag to the three multiplexers
=====  ====================  ==================  ==========================================

The flop's clock pin was already on a leaf of the clock tree. Its scan data
and scan enable stay on the group's tie, so it does not shift, and the 16
chains keep their 425 and 426 flops. The other cells of the four groups stay
tied as they were.

Routing
-------

The stage routed the 24 nets whose pins changed (10 new and 14 older ones)
again, after an incremental global route. The router started with 45
markers, cleared them in its first repair pass, and ended with none and no
antenna violation; it added two layer jumpers against antennas. To clear its
markers it also moved 39 neighbouring nets, so sign-off counts 63 nets
rerouted (``make eco-layers`` lists them in build/eco1/final/nets.txt). No
clock net is among them. The stage took 338 s in E1 and 237 s in W8, most of
it in the two extractions for the timing before and after. W8's ECO layout
is E1's byte for byte (final DEF and netlist).

``make eco-layers`` compares the filled GDS with release 1.0's, layer by
layer and flat inside the box around everything that differs:

=====================================  ===============================================
Changed                                Unchanged
=====================================  ===============================================
Via1, Via2, Via3, Via4                 Activ and its fill, GatPoly, Cont, NWell and
                                       every other base layer
Metal2, Metal3, Metal4, Metal5, and    Metal1 and its fill (the new Via1 cuts land on
the metal fill on these four layers    Metal1 pins that were there)
\                                      TopVia1, TopMetal1, TopVia2, TopMetal2 and their
                                       fill
=====================================  ===============================================

Eight masks change, from Via1 to Metal5. No cell instance differs. W8 ran
the first version of this comparison (929af75), which counted every layer of
a via cell that was placed anew and so also named Metal1 (13 of 44 layer
and datatype pairs). The flat comparison of 5016cf1, run afterwards on W8's
two GDS files, gives the table above (12 of 44), the same as a flat
comparison of the whole die on E1's.

Frozen figures
--------------

Sign-off's frozen check compares the ECO's final DEF with release 1.0's:

::

   PASS  frozen       10 of 10 items passed
         placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
         layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 63

The four cell figures are goals of the ECO's configuration, at most 0 each,
and pass. The netlist itself changed, as it must, so logic and netlist are
not among the frozen kinds; equiv proves the ECO netlist equal to the
synthesized patched RTL, and rtl proves it against the patched RTL.

Trigger paths
-------------

Slack in sign-off's timing of func, before (release 1.0, W5) and after (E1,
whose layout W8 repeated), setup at the slow corner and hold at the fast
one:

===========================================  ==========  ==========  =========  =========
Endpoint                                     Setup 1.0   Setup 1.1   Hold 1.0   Hold 1.1
===========================================  ==========  ==========  =========  =========
``trig_out`` register, D                     +5.458      +4.229      +0.264     +0.252
``trig_sample`` registers, D (worst bit)     +5.132      +3.016      +0.223     +0.330
``trig_hold`` (spare flop), D                \-          +5.932      \-         +0.176
``trig_out`` port                            +1.088      +1.029      \-         \-
``trig_sample`` ports (worst bit)            +1.349      +1.134      \-         \-
===========================================  ==========  ==========  =========  =========

The port paths lose up to 0.22 ns of their margin to the load of the new
multiplexer inputs on the registers' outputs. The block's worst slacks do
not move: setup +0.044 ns (func) and +0.134 ns (bist) at slow, hold +0.078
ns at fast.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` on E1's layout:

::

   PASS utilization          45.9% (910631 um2 of cells over 1984350 um2) (target 43.0 to 49.0%)
   PASS decap_share          6.43% of cell area (target >= 5.0%)
   PASS decap_window         5.76% least over 204 windows of 100 um, at 600.0 200.0 um (target >= 3.0%)
   PASS spare_share          1.25% (678 unused cells, 94 groups wholly unused, of 54337 instances; 8 cells in use in 4 groups) (target 0.7 to 1.5%)
   MISS spare_reach          199.8 um from the cell at 1036 1117 um to its nearest unused group (target <= 150.0 um), allowed for this layout
   SCAN PASS     16 chains, longest 426 flops, 1 lockup latch, 546 shift cycles
   XCHECK PASS   no control output unknown during or after reset
   MBIST PASS    13 macros, A_MEN low at all 13 in at least 5132 cycles around the self-test

The spare reach is missed: with groups 20, 70, 87 and 92 in use, the cells
around (1,036, 1,117) um are 199.8 um from the nearest group that is still
whole, against the 150 um target. That target was set for release 1.0's
layout; it is written down here and in the README, and it is not a failure
of the ECO. Every other spare cell of those four groups is still free.

The bench cross runs (``make eco-bench-cross``, run ``directed``) both fail
as they must. The patched bench on release 1.0's final netlist:
``ERROR trig_out high for 1 cycle, expected 2 (trigger at sample 0)``, 13
errors. Release 1.0's bench on the ECO netlist: ``ERROR trig_out high with no
trigger due (trig_sample 0)``, 5 errors.

Sign-off
--------

E1 gave 30 checks passed and the record check failed with "runs/signoff.csv
has no row for tseq-eco1"; its bench still had release 1.0's self-test
timing, so mutant 107 (the self-test guard bit) survived there.

W8 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 929af75
with an empty build folder, in 7,384 s. Release 1.0 came out byte for byte
as in W5 to W7 and gave SIGNOFF PASS with 29 checks passed. The ECO then
gave:

::

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  rtl          6 of 6 items passed, 682 s
   PASS  frozen       10 of 10 items passed, 847 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  lvs          11 of 11 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tseq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage 96.95% of lines and 96.10% of branches, 27 of 30 mutants and 20 of
20 control mutants caught, bench time 19.9 s. Equiv and rtl compare the ECO
netlist with the synthesis of the patched RTL and with the patched RTL; the
spare flop stands for ``trig_hold``. That synthesis has 32,926 cells, 1,240
fewer than release 1.0's from nearly the same RTL, which is synthesis's own
result on a changed input; it is only the reference netlist, and the layout
keeps release 1.0's cells.

R2 is ``signoff run signoff/tseq-eco1.toml --release -j 12 --out
build/signoff/release-eco1`` on W8's ECO layout, in the same clone once it
held a44bdd7 (which adds the recorded figures and changes nothing that the
layout is built from). It took 2,191 s:

::

   PASS  frozen       10 of 10 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  lvs          11 of 11 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 2184 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tseq-eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open, and signoff/pending stayed empty.

Not checked
-----------

- The kit's extra DRC rules were not run on the ECO layout. They ran clean
  on release 1.0's (X1), and the ECO changed only routing on Via1 to
  Metal5.
- No ATPG was run; the scan coverage that the off-chain flop costs is an
  upper bound from its pins (doc/spec.rst, ECO 1).
