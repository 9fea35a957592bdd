tseq specification
==================

The trigger sequencer takes a group of eight 32-channel samples every core
cycle from the front end's deserializer, turns each sample into an 8-bit event
code, and steps a state machine of up to 16 states (10 in this build) through
all eight samples within that one cycle. The state reached after each sample
decides which samples are stored, when the trigger goes out and when
acquisition stops. After a stop the capture buffer drains over a 288-bit
valid/ready link to the chip's serializers. A register ring on its own 25 MHz
clock loads the configuration while the sequencer is idle and starts the
memory self-test.

The block is one flat level, ``tseq``, on IHP SG13G2 with 13 SRAM macros.
What the user sees at its ports and registers is in interface.rst, which is
the reference for verification. This page is the plan behind it: the
pipeline, the units, the clocks, the floorplan, the power grid and the test
structure, with the sizes and margins that drive them.

Operation
---------

Each channel slice compares one channel of all eight samples with eight
matchers. The 64 event bits are AND trees across the 32 slices, giving one
8-bit code per sample. Sample i addresses the map SRAM of lane i. A map entry
holds, for that event code, the next state for each state, so the lane's read
word is a complete state-transition function ``M_i`` for its sample.

Three levels of a Kogge-Stone prefix network then compose the eight functions,
so ``P_i = M_i after ... after M_0`` for every i. A composition ``h = g after
f`` is ``h[s] = g[f[s]]`` for each state s. With the 10 states of this build
that is ten 4-bit 10:1 multiplexers. Seven, six and four compositions make up
the three levels, 17 in all. The state register closes the only loop. In one
cycle it selects ``P_i[S]`` in all eight lanes to get the state after each
sample, looks up the actions of those states, and loads ``P_7[S]``, or the
timeout target, as the state for the next group. The map read and the
composition run ahead of the loop, so the loop stays a few multiplexer levels
deep and the block takes a new group every cycle whatever the state count.

A group with a stored sample becomes one buffer entry of 288 bits: the eight
samples and an entry word with the valid mask and the number of groups since
the previous entry. For a gap of more than 2^24 - 1 groups (117 ms at
142.9 MHz) a marker entry is written first, with the absolute timestamps of the
groups on both sides of the gap.
After a stop the entries drain oldest first through a two-entry skid buffer
at the east edge.

Pipeline
--------

Cycle n is the cycle in which a group is at the west pins, and edge E0 ends
it by loading the input register. Each later edge moves the group one stage.

=========  ===============================================  ==========================
Edge       Work before the edge                             Registers loaded
=========  ===============================================  ==========================
E0         pins to the input register at the west edge      ``in_data`` (256), valid,
                                                            previous sample (32)
E1         64 matchers, event trees, map address            address inside the SRAM
E2         map SRAM read, 5.2 ns clock-to-output at slow    ``MAPQ``, 64 per lane
E3 to E5   three prefix levels                              512 per level
E6         state loop: select, actions, next state          state, counter, group
                                                            results
E7         trigger register near the north pins, entry      ``trig_out``, capture
           formed                                           write registers
E8         the chip samples ``trig_out``; the capture       SRAM write
           SRAM writes the entry
=========  ===============================================  ==========================

The trigger latency counts edges from E0 to the edge at which the chip
samples ``trig_out`` high: 8, for every group, against the limit of 9. The
samples travel beside the pipeline in a seven-stage delay line (1,792 flops),
whose last stage is the capture write data. Each stage loads only when the
stage before holds a valid group, behind its own clock gate.

Timing budget
-------------

The loop and the map read are the two paths that set the clock.

=============================  ===========================================
Path                           Budget at the slow corner
=============================  ===========================================
SRAM read into ``MAPQ``        7.0 - 5.22 x 1.05 - 0.2 uncertainty =
                               1.32 ns for setup and wire, so ``MAPQ``
                               sits in the channel beside the pins
Sample bus into ``in_data``    7.0 - 4.55 - 0.2 = 2.25 ns from pin to
                               flop, so the input registers sit at the
                               west pins
``trig_out`` to the pin        7.0 - 3.85 - 0.2 = 2.95 ns
Capture link to the pins       7.0 - 3.15 - 0.2 = 3.65 ns
``cap_ready`` input            7.0 - 2.8 - 0.2 = 4.0 ns, into the skid
                               buffer only
Ring ports                     16 ns of the 40 ns ring cycle
=============================  ===========================================

The skid buffer keeps ``cap_ready`` out of the SRAM read control. Its
upstream ready is a register, and the second entry takes the one word that
arrives in the cycle the link stalls.

Units
-----

================================  ==========================================  =========
Unit                              Module                                      Registers
================================  ==========================================  =========
input and previous sample         ``tseq_input``                              289
matchers, 32 channel slices       ``tseq_match_slice``                        768
event trees, 64                   ``tseq_event``                              0
map lanes, 8                      ``tseq_map_lane``                           512
composition, 17 crossbars         ``tseq_compose``, ``tseq_prefix``           1,536
state, actions, timeout           ``tseq_state``, ``tseq_timestamp``          about 600
sample delay line                 ``tseq_delay``                              1,792
capture and drain                 ``tseq_capture``, ``tseq_drain``            about 1,200
configuration, status, control    ``tseq_regs``                               about 300
ring node and handshake           ``tseq_ring_node``                          about 250
memory self-test                  ``tseq_mbist``                              about 150
wrappers                          ``tseq_sram_256x64``,
                                  ``tseq_sram_256x32``, ``tseq_sync``,
                                  ``tseq_clock_gate``, ``tseq_reset_sync``,
                                  ``tseq_lockup``
================================  ==========================================  =========

The configuration sits where it is used. Each channel slice holds its own 24
matcher bits, so no configuration bit leaves its slice, and the state core
holds the action, timeout and target of each state and the start state. The register
block in the core clock domain decodes ring accesses into a configuration
bus, runs the sequencer states and holds the status.

``N_STATES`` sets the number of states (planned 16, accepted 10 to 16). It
scales the composition, whose crossbars are ``N_STATES`` multiplexers of
``N_STATES`` inputs each, and the state tables, but not the throughput. The
first synthesis at 16 states gave 48,237 logic cells (buffers and ties
aside), well above the planned 31,000, because each 4-bit 16:1 crossbar
output maps to a decoded AND-OR tree of about 11 small cells rather than to
a few 4:1 multiplexers, and the match slices take about 11,700 cells instead
of 7,000. With fewer states the count falls:

========  ===========  =========
States    Logic cells  Registers
========  ===========  =========
16        48,308       7,119
14        39,161       6,977
12        36,094       6,835
10        32,703       6,693
========  ===========  =========

So this build uses 10 states, the setting nearest to 31,000, and the
estimate of 31,000 cells is corrected to about 33,000 at that setting. The
composition and the match slices are built as the plan draws them, and
nothing is padded or cut to meet the estimate. runs/ records each count with
its run.

Clocks, resets and modes
------------------------

``clk`` clocks everything but the ring node, and ``ring_clk`` clocks the ring
node and its side of the handshake. The two are asynchronous. The node and
the register block exchange one access at a time by a four-phase
request/acknowledge handshake. The request and the acknowledge each pass a
two-flop synchronizer without reset, so that after a reset of either side
each sees the other's true level at once, and the address, data and answer
registers are held still while the request is up.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. The core reset also has a synchronizer into
``ring_clk``, so that the node never raises a request while the core is in
reset. The configuration lives in the core domain and only ``rst_n`` resets
it, so a ring reset never disturbs a running acquisition. ``test_mode``
bypasses the reset synchronizers for scan.

======  ========  ========  ==========================  =========================================
Mode    clk       ring_clk  Held                        Checks
======  ========  ========  ==========================  =========================================
func    7.0 ns    40 ns     scan_en 0, test_mode 0      setup at slow, hold at slow and fast
shift   40 ns     40 ns     scan_en 1, test_mode 1      chains through clock gates and lockups
bist    7.0 ns    40 ns     scan_en 0, test_mode 0,     macros driven through their BIST ports
                            self-test active            at speed
======  ========  ========  ==========================  =========================================

Uncertainty is 0.2 ns for setup and 0.05 ns for hold, with 5% on-chip
variation on cells and nets. The crossings between the two clocks and the
asynchronous resets are bounded by ``set_max_delay -ignore_clock_latency``
of 7.0 ns with the hold check removed. ``A_CLK`` and ``A_BIST_CLK`` of every
macro share one net, because the macro's Liberty times ``A_DOUT`` from
``A_CLK`` only.

Memory self-test
----------------

One engine drives all 13 macros in parallel through their BIST ports while
the sequencer is in its testing state. It runs March C-::

    up/down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up/down (r0)

which is 10 operations per word, once with a solid and once with a
checkerboard background: 5,120 operations, about 36 us at 7.0 ns. The march
test follows "RTL to GDS: DFT. Scan, BIST, ATPG", section 4.1 (March
algorithm), and the thesis "Efficient Yield and Reliability Enhancement
Techniques for Random Access Memories", which uses march tests throughout. Each macro's read data is
compared after the register behind the macro, and a fail flag is kept per
macro. ``A_MEN`` and ``A_BIST_MEN`` are low for the cycle before and the
cycle after each change of ``A_BIST_EN``, as the macro datasheet requires.
The test overwrites the maps and the buffer. ``A_DLY`` is tied to 1.

Floorplan
---------

The die is a rectangle of 3:2 with the long edges west and east. The twelve
64-bit macros stand in one column, paired with their pin edges facing a shared
channel, and the pairs stand back to back. From south to north the column
holds capture words 0 and 1, 2 and 3, then map lanes 0 and 1, 2 and 3, 4 and
5, 6 and 7. The 256x32 entry macro stands at the south end of the east spine
with its pins facing north. Macros block Metal1 to Metal4, so only Metal5
crosses the column, and all north-south logic runs in the west strip or the
east spine.

==============  ================================================================
Region          Contents
==============  ================================================================
west strip      32 channel slices along the edge, event trees, start of the
                delay line
channels        ``MAPQ``, map write data, capture write and read registers,
                self-test compares, end of the delay line
east spine      composition levels beside the map lanes, state core at their
                mid-height, entry word and capture control, skid buffer and
                link registers at the east edge beside the capture macros,
                trigger register and ring node at the north end
edges           west: samples, ``clk``, ``rst_n``; east: capture link over the
                southern half; north: trigger and ring; south: scan
==============  ================================================================

The outline follows from 46% utilization, which is low because the
composition network is wire-bound. Utilization is the standard-cell area
(logic, registers, buffers, clock tree, spares and antenna diodes, without
fill and decap) over the core area less the macros. The macros take
12 x 93,181 + 49,490 = 1,167,660 um2. With an estimated placed cell area A,
the core area is A / 0.46 + 1.168 mm2, and its height is 1.5 times its width.
For A = 0.9 mm2 that is 3.12 mm2, or 1.44 by 2.16 mm. The column of twelve
macros is 1,425 um tall. With five back-to-back gaps of 15 um and six channels
of width w it is 1,500 + 6w um, which must stay at least 40 um below the core
height: w = 100 um needs a core of 2,140 um, and the 60 um minimum needs
1,900 um, which a placed cell area of 0.57 mm2 or more gives. The measured
cell area fixes the outline at RTL freeze.

The outline is now fixed from the standard-cell area measured on the final
layout of the first whole sign-off run, 909,350 um2. At 46% and 3:2 with
core margins of 12 um this gives a core of 1,447.68 by 2,177.28 um and a die
of 1,471.68 by 2,207.52 um (3.249 mm2), in whole rows and sites, with
channels of 100 um.

Power
-----

VDD and VSS each have five taps on the north edge and five on the south edge,
fixed by the chip's power plan. The block's power pins are TopMetal2 shapes at
those taps only, evenly spaced and alternating. Metal1 rails feed the rows,
Metal5 straps cross each macro's Metal4 supply pins, TopMetal1 straps 12 um
wide carry the current north and south from the taps, and TopMetal2 straps
12 um wide every 100 um join them. ``VDDARRAY`` joins VDD.

The plan also had Metal5 straps over the rows. They are left out, because
Metal5 is the only layer that crosses the column, and in the rows a Metal5
strap stops the rails' via stacks up to TopMetal1. Most of the drop is in the
top straps, which carry the current up to 1.1 mm from the north and south
taps: with straps 6 um wide the first sign-off run read 1.649% on VSS. The
straps are therefore 12 um wide, while the rails' via stacks stay 6 um wide,
since each stack carries only microamperes and wider stacks would close
Metal2 to Metal4 over a wider band. The drop limit is 2% per rail at 1.25 times
the workload's power. Static drop is linear in current, so the sign-off limit
is 1.6% at the workload's own power.

Decap fills at least 5% of the standard-cell area, and at least 3% of every
100 um window of logic. Spare groups (scan flop, mux2, nand2, nor2, inverter,
inputs tied) make up about 1% of the instances, on a grid that leaves no cell
more than 150 um from a group.

Test
----

Sixteen full-scan chains (13 of 425 flops and 3 of 426) are stitched by
location after global placement and balanced within one flop. A chain that
changes clock domain gets a lockup latch (``sg13g2_dllrq_1`` with its reset
tied off) at the change, as "RTL to GDS: DFT. Scan, BIST, ATPG" describes in
section 2.3 (lockup latches for clock skew and hold), and no chain ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1``, whose test
enable takes ``scan_en``, so every gated register shifts.

RTL freeze
----------

The RTL was first frozen at commit 095b3f3. The first layout runs had called
for three changes after the first full RTL, each on the evidence of a timing
report: the trigger time loads one cycle after the loop, the matcher
read-back is registered in each slice, and the acquisition flag is
registered once and kept off the map address multiplexers
(runs/placement-timing.rst).

A second review of the plan (R11 to R15 in design_review.rst) then found
that a marker held the timestamp of the group after its gap, so the entries
before a long gap could not be dated. The layout had not been handed off, so
the RTL was opened once more for that fault alone: commit 92ccd42 puts the
timestamps of both sides of the gap in the marker, at the cost of 45
registers. The other four cases needed no RTL change. The RTL is frozen
again at that commit, and every layout run from W2 on is built from it.

After the freeze an RTL change needs a reason from a timing report, a review
or a failing test. The layout scripts go on changing for closure, and the
outline stays as the limits fix it (a die of at most 3,250,000 um2). Only a
change that is asked for as an ECO becomes a scripted stage on the frozen
database, with its own sign-off configuration, so that make still rebuilds
that database from the frozen RTL and scripts.

ECO 1: two-cycle trigger pulse
------------------------------

Release 1.1 holds ``trig_out`` high for two cycles for each trigger and
``trig_sample`` at the trigger's position in both (interface.rst, Trigger
output). It is made in metal alone on release 1.0's final database, so that
a cross-trigger receiver that samples every second core cycle sees every
trigger. The RTL, model and bench change is ``eco/tseq-eco1.patch``, which
make applies to a copy. In the RTL a register ``trig_hold`` marks the second
cycle of a pulse, and the trigger register keeps its value in the first:

- ``trig_out`` loads ``grp_trig`` or the first-cycle flag, which is
  ``trig_out`` and not ``trig_hold``;
- ``trig_sample`` keeps its value in the first cycle and loads
  ``grp_trig_pos`` otherwise;
- ``trig_hold`` loads the first-cycle flag, and shares the trigger
  register's reset.

``flow/eco1.tcl`` builds this from spare cells. The group nearest
``trig_out``'s register gives the flop for ``trig_hold``, a NOR and a NAND
for the first-cycle flag in both polarities (from the flop's and
``trig_out``'s inverted outputs) and the multiplexer in front of
``trig_out``. Each ``trig_sample`` bit takes the multiplexer of the group
nearest its register, and the inverter of the one of these groups nearest the
first repeats the flag towards the others. Four groups give eight cells, and
24 nets are routed again. The flop's reset pin joins the trigger register's
reset net, and its clock pin was already on the tree.

The flop stays off the scan chains, so the chains and their lengths are
release 1.0's. It is not loaded or read by shift, and the faults of the eight
cells can only be tested over two capture cycles, through the trigger
register. That is at most 62 of the block's 355,376 stuck-at faults on cell
pins (0.017%).

Speed grade: 156.25 MHz
-----------------------

A second grade serves a front end sampling at 1.25 GS/s: ``clk`` is 6.4 ns
(156.25 MHz) in func and bist, where the memory self-test runs at speed,
and stays 40 ns in shift; ``ring_clk`` stays 40 ns. It has release 1.1's
function and pipeline, so the trigger still leaves exactly 8 cycles after
its group, and it is a drop-in for release 1.1: the outline, pins, pin
order, supply taps and the TopVia1 to TopMetal2 grid are release 1.0's.
Everything inside
the outline is laid out anew from a synthesis of release 1.1's RTL against
the grade's constraints (constraints/tseq156_func.sdc and
constraints/tseq156_bist.sdc), with settings of its own
(flow/grade156.tcl). Uncertainty, on-chip variation, corners, port budgets
in ns and every limit stay as for release 1.0; the crossings and the
asynchronous resets are bounded by one core period, 6.4 ns, with the reason
in the SDC's comments.

==========  ========  ========  ==========================  =======================================
Mode        clk       ring_clk  Held                        Checks
==========  ========  ========  ==========================  =======================================
func        6.4 ns    40 ns     scan_en 0, test_mode 0      setup at slow, hold at slow and fast
shift       40 ns     40 ns     scan_en 1, test_mode 1      chains through clock gates and lockups
bist        6.4 ns    40 ns     scan_en 0, test_mode 0,     macros driven through their BIST ports
                                self-test active            at speed
==========  ========  ========  ==========================  =======================================

Timing budget at 6.4 ns:

=============================  ===========================================  ===========
Path                           Budget at the slow corner, 6.4 ns            At 7.0 ns
=============================  ===========================================  ===========
SRAM read into ``MAPQ`` and    6.4 - 5.22 x 1.05 - 0.2 = 0.72 ns for setup  1.32 ns
the capture read into its      and wire
register
Sample bus into ``in_data``    6.4 - 4.55 - 0.2 = 1.65 ns from pin to flop  2.25 ns
``trig_out`` and               6.4 - 3.85 - 0.2 = 2.35 ns                   2.95 ns
``trig_sample`` to the pins
Capture link to the pins       6.4 - 3.15 - 0.2 = 3.05 ns                   3.65 ns
``cap_ready`` into the skid    6.4 - 2.8 - 0.2 = 3.4 ns                     4.0 ns
buffer
Ring ports                     16 ns of the 40 ns ring cycle                16 ns
Event code to the map address  6.2 ns less OCV and setup; release 1.0's     \-
and every other register path  layout kept +0.044 ns at 7.0 ns, so these
                               paths must gain about 0.56 ns
=============================  ===========================================  ===========

The gain comes from the flow, not the floorplan or the RTL. Release 1.0's
worst path spent about 3.5 ns of its 7.3 ns charging long wires from small
gates in the event trees and at the channel mouths (runs/clean-rebuild.rst,
F1), and its repairs stopped at zero. The grade's flow repairs the placement
towards 1.2 ns of setup slack, the tree and the global routes towards
0.6 ns and the extracted wires towards the 0.05 ns margin, and a timing ECO
on the routed database sizes the drivers of the last paths under that
margin; it moves no SRAM clock later than its tree gives, since each lane's
address and read share one clock and at 6.4 ns cannot both be mended by
moving it (design review S1). The event-code paths were judged at placement
and gained over 0.56 ns there, so the RTL and its 8-cycle latency stay
(S3). The grade's clock tree is its own, so the chip balances the grade to
its own insertion delay (integration.rst). Workload power scales
with the clock, about 203.7 x 7.0 / 6.4 = 223 mW plus the repair cells, and
the drop should stay near 1.15%, under the 1.6% limit. runs/grade156.rst
records the grade's runs.

Derivative: 512-group capture buffer
------------------------------------

A derivative serves a chip that keeps 512 groups (4,096 samples, 3.6 us at
1.14 GS/s) around the trigger before the serializers drain them, against
256. It has release 1.1's function and pipeline at 7.0 ns, with the capture
buffer on 512-word macros, and it is a new layout with its own outline:
pins keep their sides, order and rules, and the supply taps their count and
spacing rule, on its own edges. Its sources are release 1.1's with a third
change applied to a copy after ECO 1's (``d512/tseq-d512-rtl.patch`` and
``d512/tseq-d512-bench.patch``, applied by ``make d512-source``), so that
rtl/, ECO 1's patch and the releases' builds stay as they are. Its settings
(flow/d512.tcl, with flow/d512_column.tcl and flow/d512_clocks.tcl), its
placement-only clock constraints (constraints/tseq_d512_place.sdc), build
folder (build/d512) and sign-off configuration (signoff/tseq-d512.toml) are
read by its build alone. The functional, shift and self-test constraints
are release 1.0's.

=============================  =================================  ===============  ============================
Memory                         Macro                              Size (um)        Clock to ``A_DOUT``, slow
=============================  =================================  ===============  ============================
map lanes 0 to 7 (unchanged)   RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  5.22 ns
capture words 0 to 3           RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34  6.48 ns
entry word                     RM_IHPSG13_1P_512x32_c2_bm_bist    416.64 x 191.34  6.45 ns
=============================  =================================  ===============  ============================

The read times are at 0.107 ns of clock slew and 10 fF, the budget point
of release 1.0. What changes at the ports and registers (a buffer of 512
entries, STATUS 41:32 and 56:48, the ID's depth field, a self-test of
10,247 cycles with the lanes' compares masked at addresses 256 to 511) is
in interface.rst, section "Derivative with a 512-group capture buffer".

Capture read and clock plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-word macros read 1.27 ns slower than the lanes, and at 7.0 ns a
read from a balanced clock leaves nothing for the register. The capture
read register is therefore a bare flop on ``A_DOUT`` (its D pin takes the
macro output with no gate in front), clocked through its own clock gate,
and the same register is the self-test's compare register. The acquisition
backlog, which release 1.1 kept in that register, has one of its own. The
read gets 1.2 ns more than from a balanced clock: the five capture macros'
clocks are planned 0.8 ns ahead of the registers' mean and the read
registers' clock gate 0.4 ns behind it, which keeps the capture macros'
inputs, the entry word's the shortest, near the reads' margin:

===========================  ================================================  =======================
Path                         Budget at the slow corner, 7.0 ns                 Release 1.1
===========================  ================================================  =======================
capture read into its        7.0 - 6.48 x 1.05 - 0.2 + 1.2 = 1.2 ns for the    7.0 - 5.22 x 1.05 - 0.2
register                     scan flop's setup (0.32 to 0.35 ns), its wire     = 1.32 ns, balanced
                             and the branches' skew and OCV                    clock
capture macro inputs         launched in the channels, captured 0.8 ns early;  balanced clock
(address, data, enables,     the input hold times (0.85 ns on ``A_ADDR``,
BIST port)                   1.05 ns on ``A_DIN``) grow easier
read registers to the link   launched 0.4 ns late into ``cap_data``'s and the  balanced clock
and the drain                drain's registers, which keep several ns
map lane read into ``MAPQ``  1.32 ns, balanced clock (rule S1: a lane's         1.32 ns
                             clock is never taken early for its read)
===========================  ================================================  =======================

Before the tree, placement and its repair see the offsets as latencies of
-0.8 ns on the capture macros' clock pins and +0.4 ns on the read
registers' (constraints/tseq_d512_place.sdc). The capture macros' clock
pins leave clk before the tree is built, so that the tree neither balances
them nor carries their load, and after it flow/d512_clocks.tcl gives them
a branch of their own from the clock port: a buffer beside the port, one
every 1,000 um towards the macros, a trunk buffer among them and a buffer
beside each macro's pins, with delay cells behind the first buffer until
the branch's mean arrival lies within 0.05 ns of the plan. The read
registers' clock gate takes a delay cell for its 0.4 ns, and for any part
of the plan that the branch could not give. The SRAM balancing leaves the
planned macros alone. flow/sram_clocks.tcl reports each SRAM's clock
arrival, its offset from the registers' mean, its input slack and its read
slack; the clock paths carry the constraints' 5% derates, so the part of a
branch that no register shares is timed with its own spread. The first
pass took the branch from a net of the tree instead, whose load delayed
the lanes below it (runs/d512-closure.rst).

Floorplan
~~~~~~~~~

The macros take 4 x 150,102 + 79,720 + 8 x 93,181 = 1,425,574 um2 (release
1.0: 1,167,655). The outline follows the release's rule: with a placed cell
area A, the core area is A / 0.46 + 1.426 mm2 at 3:2 with 12 um margins,
in whole rows and sites. It is fixed from the area measured at the RTL
freeze, A = 951,852 um2 (RTL freeze, below): a die of 1,550.40 x
2,325.60 um (3.606 mm2) and a core of 1,526.40 x 2,294.46 um. The first
pass was laid out on a die of 1,532.16 x 2,298.24 um planned for
915,000 um2.

The column keeps the release's order and pairing, capture words 0 to 3 at
the south end and then lanes 0 to 7, and is now 1,715.6 um of macros. With
five gaps of 15 um and the column at least 40 um shorter than the core, the
six channels share 461 um. Each channel is sized from what it holds: the
cells on its two macros' signal pins, traced back through two levels of
logic on the inputs (a capture channel: the read registers and the write
data and address registers of two words; a lane channel: both lanes'
``MAPQ`` and their address drive), counted at 35% of the channel's area,
since the pins of two macros route through it as well. A cell on the pins
of several macros counts a share for each. The shares are in proportion to
those areas, no channel under 60 um or over 100 um:

===========================  ==========  ==============
Channel                      Width       Cells need
===========================  ==========  ==============
capture words 0 and 1        100 um      61.8 um
capture words 2 and 3        90 um       51.4 um
lanes 0 and 1                69 um       39.3 um
lanes 2 and 3                68 um       38.7 um
lanes 4 and 5                67 um       38.5 um
lanes 6 and 7                67 um       38.4 um
===========================  ==========  ==============

The die is 78 um wider than release 1.0's, and the width goes to the west
strip (293.28 um against 210 um), not the spine (449 um). With the
release's strip the placement's congestion estimate found 8,771 tracks of
vertical overflow in the strip, where the slices' event codes run north to
the lanes, against 957 in a 514 um spine (placement trials DP1 to DP6,
runs/d512.rst). Both edges of the column keep clear of the TopMetal1
straps' centres, which stand every 51.68 um from x = 77.52 um by the taps'
rule: in the first pass an edge 6.8 um from one drew the SRAMs' Metal5
straps past the halo into the rows' via stacks. The macros are 784.48 um
wide, 9.28 um more than fifteen strap spacings, so at 293.28 um both edges
keep 21 um or more, the most that the spacing allows, and
flow/d512_column.tcl stops under 11 um. The 512x32 entry macro, now
191.34 um tall, stays at the south end of the spine with its pins facing
north, and the 22.0 um of rows left between it and the column are blocked,
since no spare group fits there.

Flow
~~~~

The taller column moves the lanes north of the slices that drive their
addresses, and release 1.0's worst path charged its wires at about 2.3 ns
per mm. The derivative's flow therefore starts from the 156.25 MHz grade's
settings: placement repair aiming 1.2 ns past zero, 0.6 ns at the tree and
on the global routes, repair to the 0.05 ns margin on the extracted wires
and a timing ECO on the routed database. Placement repairs once more on
global routes, since its estimate takes the nets between two channels
straight across the macros, and both there and at the routing stage a
second round takes the nets that the incremental route after the first
moved. The clock nets above the leaves run on Metal4 and Metal5. The
event-code paths were judged
at placement with scan flops, clock gates, OCV and uncertainty, and the
capture clocks' planned offset as the only modelled skew: the worst setup
slack there was +0.708 ns, on a capture read, so the column kept its order
and the RTL its latency of 8 cycles.

Power
~~~~~

The 512-word macros take more energy per access, and the buffer is written
every cycle of the workload, about 10.8 mW more at typical, so the power
should come to about 214 mW. The TopMetal1 straps are about 4% longer, and
the drop should stay near 1.15%, under the 1.6% limit. Decap, spares, scan
chains and their reach follow release 1.0's rules, and ``N_STATES`` stays
10. runs/d512.rst records the derivative's runs.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 75c5fdd, with
d512/tseq-d512-rtl.patch as it stands there; every layout run from its
first synthesis (DS1) on was built from it. The first pass, signed off in
every mode and corner as run DW2, measured 951,852 um2 of standard cells on
its final layout, 47.7% of the core planned for 915,000 um2. At 46% and
3:2 with 12 um margins, in whole rows and sites (flow/floorplan.tcl with
that area), the measured area gives a core of 1,526.40 x 2,294.46 um and a
die of 1,550.40 x 2,325.60 um, 3,605,610 um2, with channels of 77 um on
average. That outline is in the derivative's limits as the goal
``die_area_um2`` at most 3,606,000. After the freeze an RTL change needs a
reason from a timing report, a review or a failing test, as for the
releases.

Hand-off
--------

``make gds views`` builds the filled GDS, the LEF abstract, Liberty for each
corner, the netlist, the SPEF and the SDC of each mode. doc/integration.rst
describes them for chip assembly, and ``make views-check`` reads them back as
the chip will.
