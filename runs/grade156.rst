The 156.25 MHz grade (release 2.0)
==================================

The grade is release 1.1's function (release 1.0's RTL with ECO 1's patch
applied to a copy) at a 6.4 ns core clock, laid out anew inside release
1.0's outline, pins and top supply grid. Its settings are in
flow/grade156.tcl, its constraints in constraints/tseq156_func.sdc and
constraints/tseq156_bist.sdc (shift mode is the release's), its build in
build/tseq156 and its sign-off configuration in signoff/tseq-156.toml. The
release's stage scripts read the grade's settings only where the build
names the file (make's GRADE_SETTINGS, set by tools/grade.mk alone); every
new hook in them defaults to the release's behaviour.

Every figure below is from the run named beside it; slack is setup at the
slow corner in func unless said otherwise.

Releases 1.0 and 1.1 after the hooks (run C1)
---------------------------------------------

C1 is ``make final eco eco-synth`` in a fresh clone of commit 034f665 (the
grade's hooks, settings and rules) with an empty build folder, at the pinned
8 threads, then ``md5sum -c runs/layouts.md5``: the synthesis netlists, final
DEF and final netlists of release 1.0 and of ECO 1 are W8's byte for byte
(all six lines OK). ``make signoff`` runs the same comparison
(``make layouts-unchanged``) after signing off both releases and before the
grade; a copy of the list with one digit changed fails it
(``build/tseq/final/tseq.def: FAILED``, exit 1).

Bench at 6.4 ns
---------------

``make function-156`` (``signoff run signoff/tseq-156.toml --only
lock,design,bench``) ran the locked bench with ``+period_ns=6.4`` on the
patched copy: lock and design pass, 16 of 16 bench items pass, 1.0 group per
cycle, trigger latency 8 cycles, acquisition from 55,130 to 87,130 ns
(5,000 cycles of 6.4 ns).

Synthesis and placement (runs G1, GP1 to GP9)
---------------------------------------------

G1 synthesized the patched RTL against the 6.4 ns constraints and placed it
with the release's placement settings. Synthesis gave 33,358 cells (32,173
logic cells, 6,804 registers), against 34,166 at 7.0 ns; its layout
estimate met 6.4 ns with 0.44 ns to spare. The floorplan came out as release
1.0's: the same die (1,471.68 x 2,207.52 um), rows, macro column and the same
PINS section byte for byte.

Placed timing is judged as the issue asks: at the slow corner with the scan
flops, clock gates, OCV and uncertainty, against 6.4 ns, before the clock
tree. The placement report now lists each SRAM's worst input and its read,
whose clock they share (sram_slacks.rpt). The map lanes' worst inputs are
the address pins that F1 to F5 of runs/clean-rebuild.rst end on.

GP1 to GP9 are trials of the setup repair on G1's legal placement
(``repair_timing.tcl`` on a copy of its detail_place database); GP0 is
release 1.0's own placement (W5's build) at 7.0 ns. The gain is the worst
lane address slack plus 0.6 ns less release 1.0's 0.930 ns, that is what the
event-code paths won over release 1.0 at the same stage.

====  ==========================================  ===========  ============  =========  ===========
Run   Placement repair                            Worst slack  Lane address  Gain       Cell area
                                                               worst (lane)
====  ==========================================  ===========  ============  =========  ===========
GP0   release 1.0 at 7.0 ns                       +0.492 ns    0.930 (2)     \-         \-
GP1   the release's (aim at zero)                 -0.001 ns    0.329 (2)     -0.001 ns  819,877 um2
GP2   aim 0.6 ns                                  +0.025 ns    0.929 (7)     +0.599 ns  820,729 um2
GP3   aim 0.9 ns                                  +0.007 ns    1.090 (7)     +0.760 ns  822,023 um2
GP4   aim 1.2 ns                                  +0.005 ns    1.305 (6)     +0.975 ns  823,480 um2
GP5   aim 0.6 ns, every net over 150 um buffered  +0.002 ns    0.811 (4)     +0.481 ns  831,436 um2
GP6   aim 0.6 ns, a higher price of area for      +0.039 ns    0.548 (7)     +0.218 ns  822,908 um2
      period
GP7   aim 0.9 ns, a higher repair effort          -0.061 ns    1.006 (1)     +0.676 ns  822,150 um2
GP8   aim 1.5 ns                                  -0.048 ns    1.365 (7)     +1.035 ns  827,325 um2
GP9   aim 1.8 ns                                  -0.069 ns    1.296 (6)     +0.966 ns  828,803 um2
====  ==========================================  ===========  ============  =========  ===========

The worst slack at placement is that of the capture SRAMs' reads into their
registers (0.72 ns at 6.4 ns for wire and setup), which only an earlier SRAM
clock can mend; the tree stage moves those clocks. With an aim of 0.9 ns or
more every lane's address gains more than the 0.56 ns that the grade needs,
so the event-code paths reach it at placement and no RTL step is taken.
Buffering every long net (GP5) made the lanes worse, since the new buffers
sit on the placement that repair then has to work around; a higher price or
effort did not help either. GP1 to GP7 ran on the placement of G1 (commit
before 6f27fa5, settings as in that commit otherwise); GP8 and GP9 on G2's
identical detail_place database.

Run G2: first routed layout of the grade
----------------------------------------

G2 is ``make grade-route`` on commit 034f665: placement aim 1.2 ns, the tree's
repair aiming at 0.6 ns, the global routes' at 0.6 ns, up to four rounds of
repair on extracted wires until +0.05 ns, SRAM clocks never later and
moved only when a side keeps under 0.3 ns and both sides together keep both
margins.

============================  ==========================================================
Stage                         Result (G2)
============================  ==========================================================
clock tree                    worst +0.280 ns (the map reads into MAPQ), hold +0.039 ns;
                              capture words' clocks 0.45 to 0.59 ns earlier, entry
                              macro 0.45 ns, lane 2 0.40 ns (its read had 0.268 ns)
global route, before repair   -3.454 ns, overflow 9 tracks
after setup repair            +0.124 ns
after hold repair (1,143      -2.387 ns: nets rerouted round congestion after the
buffers) and a new route      incremental route came out long (an o21ai_1 driving
                              0.331 pF, 3.6 ns, into capture word 0's A_DIN[6])
detailed route                0 markers; extracted -1.688 ns
repair rounds                 -0.247, +0.040, -0.043 ns; the third lost ground and the
                              rounds stopped
final                         -0.042 ns func, +0.095 ns bist, hold +0.068 ns
============================  ==========================================================

Sign-off's timing checks on G2's final DEF (``signoff run --only
slack,clocks,electrical,corners``): slack fails on one endpoint,
``u_input.in_data[15]`` to ``g_lane[0]`` ``A_ADDR[6]`` at -0.007 ns
(func, slow); every other mode and corner passes: setup +0.093 ns bist,
+0.716 ns typical, hold +0.072 ns (fast), +0.138 ns (typical). Clocks,
electrical and corners pass. Sign-off's mean insertion of ``clk`` at the
slow corner was 1.755 ns, against release 1.1's 2.022 ns (design review S4
allows 0.1 ns). Utilization 46.2% (917,722 um2), decap 6.31% (least window
4.96%), spares 1.23% with every cell within 142.4 um of a group.

The failing path (our extraction, slow): 1.790 ns launch clock, then an
inv_1 driving 0.189 pF (0.95 ns), a nand4_1 driving 0.054 pF (0.87 ns), an
or3_1 driving 0.129 pF (0.92 ns), and two hold buffers, a dlygate4sd2_1 in
the middle (0.367 ns) and one just before the pin (0.387 ns). The one at the
pin is needed: the short path from a slice's care register through the same
last four gates keeps 0.043 ns of hold at the fast corner with it. 68 of
G2's 3,966 hold buffers sit on paths with under 0.3 ns of setup and could go
with hold still over 0.05 ns by a conservative estimate (the buffer's slow
delay taken off the hold slack); none of them is on the failing path.

Run G3: four changes, stopped at the global route
-------------------------------------------------

G3 is ``make grade-route`` on commit 6c40786, with four changes drawn from
G2's figures: placement aim 1.5 ns (GP8: the worst lane 0.06 ns better, the
others about 0.2 ns), lane clocks held by a threshold of 0.15 ns, repair
rounds that go on past a round that lost ground, and delay cells at the
root of ``clk`` up to release 1.0's mean latency at the tree (1.990 ns).

Its clock tree came out different: a mean latency of 2.161 ns before any
delay cell (G2: 1.707 ns), so none was added, and 2.065 ns mean insertion at
slow (G2: 1.635 ns). After the tree's repair setup was +0.256 ns and hold
+0.026 ns, the lanes' inputs 0.77 to 1.03 ns with no lane clock moved. On
the global routes hold repair found 1,504 ends missing (worst -0.479 ns at
capture word 0's ``A_DIN[39]``) and took 2,562 buffers (G2: 1,143), and
after the new route setup stood at -2.826 ns and hold at -0.284 ns at fast
(G2: -2.387 and +0.007 ns). G3 was stopped there, before detailed routing,
since G2 had reached -0.042 ns from a better start and the session's time
was short; its databases are kept outside the repository.

So the grade goes on from G2, the best routed database of the attempts, and
mends its last miss by a timing ECO on the routed database
(flow/eco_timing.tcl, a stage of its own between detailed route and final
that only the grade's settings name): sizing alone, aiming at +0.05 ns, no
buffer added and no logic rebuilt, then the changed nets routed again and
extracted. flow/grade156.tcl holds G2's settings again, with that stage.
