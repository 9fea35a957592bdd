Integration of tseq
===================

``tseq`` goes into the acquisition chip as one hard block. The samples from
the deserializer enter at its west edge, the capture link leaves over the
southern half of its east edge towards the serializers, the trigger and the
control ring sit at the north edge and the scan ports at the south edge. The
supply comes in at five VDD and five VSS taps on each of the north and south
edges, at the places fixed by the power plan of the chip. The block needs
``clk`` at 7.0 ns (6.4 ns for the 156.25 MHz grade) and ``ring_clk`` at
40 ns, both balanced to its mean clock arrival.

Every figure on this page names the run that made it. W7 is ``make
signoff`` of release 1.0 (commit a5990b9) in a fresh clone, which built the
layout, wrote the views from its final database by ``make views`` and
signed it off (runs/README.rst). Its layout is byte for byte that of the
earlier runs W5 and W6. Layout and view files named below are in
build/tseq.

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's layout, and it is the one to
assemble: the filled GDS build/eco1/final/tseq.gds, with the views in
build/eco1/views (``make gds views`` builds both releases). Only
``trig_out`` and ``trig_sample`` change for the chip:

- ``trig_out`` is high for two cycles for each trigger, and ``trig_sample``
  holds the trigger's position in both (interface.rst, Trigger output). The
  first cycle, and so the trigger latency of 8 cycles, is release 1.0's.
- Their outputs now also drive the spare multiplexers of the ECO, which
  costs the ports up to 0.22 ns of setup margin. At the slow corner the
  ports keep +1.029 ns (``trig_out``) and +1.134 ns (worst ``trig_sample``
  bit) against their 3.85 ns budget, from +1.088 and +1.349 ns in release
  1.0 (run E1, runs/eco1.rst). In the Liberty model the clock-to-output at
  the smallest load grows by 0.06 ns for ``trig_out`` and by 0.16 to 0.22
  ns for ``trig_sample`` at the slow corner.
- The LEF is release 1.0's byte for byte (``make eco-views`` compares
  them), and so are the outline, the pins, the cells and their places, the
  clock tree and the top straps. Masks Via1 to Metal5 change.

Every other figure on this page holds for both releases: the ECO moved no
cell and changed no supply, and its sign-off gave the same worst slacks,
power and drop.

The 156.25 MHz grade
--------------------

The grade runs ``clk`` at 6.4 ns (interface.rst, Ports) with release 1.1's
function, and it is laid out anew inside the same outline. Chip assembly
takes, by core clock:

=============  ===================================  =======================
Core clock     GDS                                  Views
=============  ===================================  =======================
7.0 ns         build/eco1/final/tseq.gds (1.1)      build/eco1/views
6.4 ns         build/tseq156/final/tseq.gds (2.0)   build/tseq156/views
=============  ===================================  =======================

``make gds views`` builds both releases and the grade. Figures in this
section are from run G4, the grade's sign-off on the layout of run G2E;
the release build W9 rebuilt that layout byte for byte and its sign-off and
the release run R3 gave the same figures (runs/grade156.rst).

- Outline, pins, pin order, supply taps and the TopVia1 to TopMetal2 grid
  are release 1.0's: sign-off's frozen check against release 1.0's final
  layout found 0 changes in each. The LEF's outline, pins, pin shapes and
  obstructions are release 1.0's; only the antenna figures of the pins
  differ (``ANTENNAPARTIALMETALAREA`` and its kin, ``ANTENNADIFFAREA``,
  ``ANTENNAGATEAREA`` and the area ratios), since the wire from each pin
  to its port buffer is routed anew (``make grade-views`` compares the two
  and fails on any other difference; build/tseq156/views/lef_diff.txt).
- The port budgets outside the block keep their values in ns (Port
  budgets, below); what is left for the block at 6.4 ns is in spec.rst,
  Speed grade.
- The grade's clock tree is its own, and its mean insertion differs from
  release 1.1's:

========  ===============  ===========  ==============  ==========
Clock     Corner           Grade (G4)   Release 1.1     Difference
========  ===============  ===========  ==============  ==========
clk       slow_1p08V_125C  1.755 ns     2.022 ns        -0.267 ns
clk       typ_1p20V_25C    1.134 ns     1.280 ns        -0.146 ns
clk       fast_1p32V_m40C  0.778 ns     0.855 ns        -0.077 ns
ring_clk  slow_1p08V_125C  1.634 ns     1.981 ns        -0.347 ns
ring_clk  typ_1p20V_25C    1.060 ns     1.285 ns        -0.225 ns
ring_clk  fast_1p32V_m40C  0.738 ns     0.887 ns        -0.149 ns
========  ===============  ===========  ==============  ==========

  The chip balances the grade to the grade's own means, as the Clocks
  section below says for release 1.0: the constraints count every budget
  from the grade's mean arrival. The port registers of ``clk`` lie within
  0.211 ns of the mean at slow, 0.157 ns at typical and 0.148 ns at fast.
  Balanced so, ``smp_data`` keeps +0.072 ns of hold at the fast corner
  (path H1 of ``make grade-worst-paths``, with the 0.0 ns minimum outside
  and 0.05 ns of uncertainty) and +0.093 ns of setup at slow (F5). A chip
  balanced to release 1.1's means instead would clock the grade's
  registers 0.267 ns (slow) to 0.077 ns (fast) early: ``smp_data`` would
  gain that much hold but miss setup by about 0.17 ns at slow, so the chip
  takes the grade's own balance.

  Sign-off's worst slack of each port group at the grade's balance, with
  the budgets outside as for release 1.0 (run G4, read back from the views
  in ``make grade-views-check``, where the Liberty model agrees within the
  clock's difference):

  =====================  ===============  ==============
  Ports                  Setup, slow      Hold, fast
  =====================  ===============  ==============
  ``smp_*`` (inputs)     +0.093 ns        +0.073 ns
  ``cap_ready``          +0.748 ns        +0.234 ns
  ``cap_data``,          +1.354 ns        +0.139 ns
  ``cap_valid``
  ``trig_*``             +0.938 ns        +0.372 ns
  ``ring_in_*``          +15.712 ns       +0.156 ns
  ``ring_out_*``         +22.641 ns       +0.099 ns
  =====================  ===============  ==============

- Workload power at the typical corner is 224.9 mW (macros 110.2 mW, clock
  network 22.3 mW, registers 71.6 mW, logic 20.8 mW, leakage 0.02 mW),
  against 203.7 mW for release 1.0; the workload run is 5,000 cycles of
  6.4 ns. The drop at that power is 1.06% on VDD and 1.13% on VSS
  (limit 1.6%), 1.33% and 1.41% when scaled to 1.25 times the power. At
  the slow corner the power is 187.1 mW and the drop 1.10% and 1.16% (run
  PC1); at the fast corner 281.6 mW, 1.09% and 1.16% (run PC2); at most
  1.45% at 1.25 times the power (runs/power-corners.rst).

The 512-group derivative
------------------------

The derivative keeps 512 groups in its capture buffer (interface.rst,
Derivative with a 512-group capture buffer) and is its own hard block, on
an outline of its own. ``make d512-layout d512-views`` builds its filled
GDS, build/d512/final/tseq.gds, and its views in build/d512/views. The
figures of this section come from run DW3, ``make signoff-d512`` of commit
739e9ff (SIGNOFF PASS), from DK1 (each SRAM's clock at every corner on
DW3's parasitics) and DPC1 and DPC2 (power and drop at slow and fast);
DV2 read the views back against DW3, and the kit's extra DRC rules ran
clean on its GDS (DX3; runs/d512-closure.rst). It is release 3.0: the
release build W10 (``make signoff`` of commit ca2c431 in a fresh clone)
rebuilt DW3's layout byte for byte and signed it off with the same
figures, and the release run R4 passed (runs/release3.rst).

What differs from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Outline: a die of 1,550.40 x 2,325.60 um (3.606 mm2) with a core of
  1,526.40 x 2,294.46 um at (12.00, 15.12) um, against 1,471.68 x
  2,207.52 um. The same layers are used and obstructed, and the block is
  placed in orientation N as release 1.1.
- Pins: the same ports, each edge in release 1.0's order, spread over the
  longer edges (below); the LEF is the derivative's own.
- Taps: five VDD and five VSS TopMetal2 tabs, 12 um wide and 8 um deep, on
  each of the north and south edges, 155.04 um apart (release 1.1: 147.18
  um), at the same x on both edges:

  =====  ===================================================
  Net    Tap centres, x (um)
  =====  ===================================================
  VDD    77.52, 387.60, 697.68, 1,007.76, 1,317.84
  VSS    232.56, 542.64, 852.72, 1,162.80, 1,472.88
  =====  ===================================================

- Function at the ports: the ID's depth field reads 512, STATUS carries a
  10-bit entry count and a 9-bit trigger entry, a drain gives up to 512
  entries, and the self-test runs 10,247 cycles (interface.rst). Link,
  ring, trigger and sample ports keep their timing budgets.
- Power and drop, below; the clock tree and its insertion, below.

Pins
~~~~

=====================  ==============================  ========  ====  ======================  ===============
Edge                   Ports, in order                 Layer     Pins  Span (DW3)              Pitch (DW3)
=====================  ==============================  ========  ====  ======================  ===============
west, south to north   as release 1.0                  Metal3    259   35.28 to 2,289.42 um    8.40 to 8.82 um
east, south to north   as release 1.0                  Metal3    290   226.38 to 1,162.98 um   2.94 to 3.36 um
north, west to east    as release 1.0                  Metal2    42    1,109.76 to 1,518.24    9.60 to 10.08
                                                                       um                      um
south, west to east    as release 1.0                  Metal2    34    32.16 to 1,069.92 um    31.20 to 31.68
                                                                                               um
=====================  ==============================  ========  ====  ======================  ===============

``clk`` is at y = 1,162.56 um on the west edge, between ``smp_valid``
(1,153.74 um) and ``rst_n`` (1,170.96 um), and ``ring_clk`` at x =
1,149.60 um on the north edge. Positions are pin centres from the die's
south-west corner.

Supply and drop
~~~~~~~~~~~~~~~

Sign-off's drop at the workload's power, with ideal supplies at the ten
taps of each net (limit 1.6%, the specification's 2% at 1.25 times the
power):

===============  ================  ================  ================  ==========
Corner           Workload power    VDD               VSS               Run
===============  ================  ================  ================  ==========
typ_1p20V_25C    212.5 mW          1.02% (12.2 mV)   1.16% (13.9 mV)   DW3
slow_1p08V_125C  176.1 mW          1.05% (11.3 mV)   1.18% (12.8 mV)   DPC1
fast_1p32V_m40C  269.1 mW          1.06% (13.9 mV)   1.20% (15.8 mV)   DPC2
===============  ================  ================  ================  ==========

At 1.25 times the power the worst is 1.50% (VSS, fast). The worst points
are VDD at (635.3, 1,161.0) um and VSS at (22.0, 793.6) um. Of the
212.5 mW the 13 macros take 111.4 mW (release 1.1's 100.8 mW), the clock
network 19.6 mW, the registers 63.4 mW and the logic 18.2 mW. The chip's
grid up to the taps adds its drop to these.

Clocks
~~~~~~

The port budgets count from the mean arrival at the block's registers, as
for release 1.1, so the chip balances ``clk`` and ``ring_clk`` to these
means (sign-off's clocks check, DW3):

========  ===============  ========  ==================  ==============
Clock     Corner           Mean      Port registers      Release 1.1
                                     within              mean
========  ===============  ========  ==================  ==============
clk       slow_1p08V_125C  2.112 ns  0.144 ns            2.022 ns
clk       typ_1p20V_25C    1.349 ns  0.085 ns            1.280 ns
clk       fast_1p32V_m40C  0.910 ns  0.049 ns            0.855 ns
ring_clk  slow_1p08V_125C  2.053 ns  0.080 ns            1.981 ns
ring_clk  typ_1p20V_25C    1.314 ns  0.063 ns            1.285 ns
ring_clk  fast_1p32V_m40C  0.899 ns  0.054 ns            0.887 ns
========  ===============  ========  ==================  ==============

The derivative's ``clk`` comes 0.090 ns (slow), 0.069 ns (typical) and
0.055 ns (fast) later than release 1.1's, so a chip built for release 1.1
balances again for it. Inside the block, the five capture macros take
their clock from a branch of their own that starts beside the ``clk`` pin,
planned 0.8 ns ahead of the registers' mean at the slow corner (doc/spec.rst,
Derivative); the ``clk`` pin drives the tree's first buffer and the
branch's. The branch is inside the block and the chip sees only the
registers' mean; for the record (DK1):

========================  ===================  ===================  ===================
SRAMs                     Slow                 Typical              Fast
========================  ===================  ===================  ===================
capture words 0 and 1     -0.762, -0.760 ns    -0.503, -0.502 ns    -0.350, -0.349 ns
capture words 2 and 3     -0.568, -0.570 ns    -0.339, -0.340 ns    -0.212, -0.213 ns
entry word                -0.659 ns            -0.410 ns            -0.272 ns
map lanes 0 to 7          -0.071 to +0.154 ns  -0.037 to +0.132 ns  -0.019 to +0.115 ns
========================  ===================  ===================  ===================

(offsets of each macro's clock from the registers' mean.)

Port slacks
~~~~~~~~~~~

Sign-off's worst slack of each port group with release 1.0's budgets
outside, read back from the views (DV2, ``make d512-views-check``; ns):

=====================  ==============  ==============  ==============  ==============
Ports                  Setup, slow     Hold, slow      Hold, typical   Hold, fast
=====================  ==============  ==============  ==============  ==============
``smp_*`` (inputs)     +0.651          +0.261          +0.140          +0.074
``cap_ready``          +0.947          +0.592          +0.340          +0.195
``cap_data``,          +1.853          +0.922          +0.539          +0.332
``cap_valid``
``trig_*``             +1.045          +1.273          +0.730          +0.442
``ring_in_*``          +13.847         +0.588          +0.320          +0.175
``ring_out_*``         +22.304         +0.416          +0.218          +0.116
``rst_n``              +5.161          untimed         untimed         untimed
=====================  ==============  ==============  ==============  ==============

Views
~~~~~

build/d512/views holds the LEF (tseq.lef: 625 signal pins and 20 supply
pin shapes), Liberty and SPEF at each corner (each Liberty written in a
session of its own, so that the fast view carries only fast delays), the
netlists (tseq.v, tseq_pg.v with supplies) and the SDC of each mode
(tseq_func.sdc, tseq_shift.sdc, tseq_bist.sdc, and tseq_func_model.sdc for
timing with the Liberty model). DV2 read them back against DW3's sign-off:
57 timing figures in 3 corners, and the GDS's outline, extent and 645 pin
rectangles. Test, resets and the ring are release 1.1's (Resets and Test,
below), with the self-test's length from interface.rst.

Outline and pins
----------------

The die is 1,471.68 x 2,207.52 um (3.249 mm2), with a core of 1,447.68 x
2,177.28 um (W7). The block is placed in orientation N. The LEF declares no
symmetry, and a placer keeps it as drawn. Note that a mirror about the
vertical axis would put the VSS taps where the power plan has VDD.

All 625 signal pins lie at the die edge, each 0.72 um deep and 0.2 um wide,
on the routing tracks, which are 0.42 um apart in y and 0.48 um apart in x.
The pitch along an edge therefore steps by one track. Positions are pin
centres, measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 44 9 7 14 12

   * - Edge
     - Ports, in order
     - Layer
     - Pins
     - Span (W7)
     - Pitch (W7)
   * - west, south to north
     - ``smp_data`` channel-major, first the eight samples of channel 0
       (``smp_data[0]``, ``[32]``, ``[64]`` up to ``[224]``), then channel
       1 and so on to channel 15, then ``smp_valid``, ``clk``, ``rst_n``,
       then channels 16 to 31
     - Metal3
     - 259
     - 35.28 to 2,172.24 um
     - 7.98 to 8.40 um
   * - east, south to north
     - ``cap_data[0]`` to ``cap_data[287]``, ``cap_valid``, ``cap_ready``
     - Metal3
     - 290
     - 153.72 to 1,103.76 um
     - 2.94 to 3.36 um
   * - north, west to east
     - ``trig_out``, ``trig_sample[0]`` to ``[2]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_valid``, ``ring_in_first``,
       ``ring_in_data[0]`` to ``[15]``, ``ring_out_data[0]`` to ``[15]``,
       ``ring_out_valid``, ``ring_out_first``
     - Metal2
     - 42
     - 1,026.24 to 1,439.52 um
     - 10.08 um
   * - south, west to east
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, then ``scan_en``,
       ``test_mode``, then k = 8 to 15
     - Metal2
     - 34
     - 32.16 to 986.40 um
     - 28.80 to 29.28 um

``clk`` is at y = 1,103.76 um on the west edge, between ``smp_valid``
(1,095.36 um) and ``rst_n`` (1,112.16 um), and ``ring_clk`` at x = 1,066.56
um on the north edge (W7). The samples are channel-major because the
matchers of one channel sit in one slice along the west edge (doc/spec.rst,
Floorplan). The wiring from the deserializer has to deliver them in that
order.

What the block occupies
-----------------------

The block uses all seven metal layers, and no chip wiring may cross it. The
LEF obstructs Metal1 to TopMetal2 over the whole outline. Signals reach the
block only at its edge pins, and the power grid of the chip meets it only at
the taps.

=========  ====================================================================
Layer      Inside the block
=========  ====================================================================
Metal1     cell pins and supply rails 0.44 um wide along the rows
Metal2     signal routing (864 mm, W7)
Metal3     signal routing (1,545 mm, W7)
Metal4     signal routing (1,473 mm, W7), except over the SRAMs, which
           block Metal1 to Metal4 over their area
Metal5     signal routing (1,313 mm, W7), the only layer across the macro
           column, and supply straps 2 um wide every 40 um over the macros
TopMetal1  supply straps 12 um wide running north to south, VDD and VSS
           alternating, 98.12 um apart for each net
TopMetal2  supply straps 12 um wide running east to west, 100 um apart for
           each net, and the 20 taps
=========  ====================================================================

The GDS also carries metal fill on all seven layers and active fill.

Supply
------

Each tap is a TopMetal2 pin 12 um wide that reaches 8 um into the die from
the edge, and is joined by vias to a TopMetal1 strap of the same net that it
overlaps. The taps alternate VDD and VSS every 147.18 um, at the same x on
the north and on the south edge. The array supply of the SRAMs
(``VDDARRAY``) is joined to VDD inside, and the block has one supply pair.

=====  ===================================================  =========  ===
Net    Tap centres, x (um)                                  Edges      Run
=====  ===================================================  =========  ===
VDD    73.53, 367.89, 662.25, 956.61, 1,250.97              north and  W7
                                                            south
VSS    220.71, 515.07, 809.43, 1,103.79, 1,398.15           north and  W7
                                                            south
=====  ===================================================  =========  ===

The workload power is the figure of sign-off for the ``workload`` run of the
bench (seed 1) on the final netlist, counted over its full-rate part (one
group per cycle, 55,174 to 90,174 ns) in mode func with extracted wires.
Sign-off measures power at the typical corner. Runs PC3 and PC4 measured
release 1.1's layout (W8's) at the other two with sign-off's own power and
drop checks (signoff/tseq-eco1-power.toml, runs/power-corners.rst).

===============  ===========================  ========
Corner           Workload power               Run
===============  ===========================  ========
typ_1p20V_25C    203.7 mW (1.0 and 1.1)       W7, W8
slow_1p08V_125C  169.2 mW (1.1)               PC3
fast_1p32V_m40C  255.3 mW (1.1)               PC4
===============  ===========================  ========

Of the 203.7 mW the 13 macros take 100.8 mW, the clock network 20.8 mW, the
registers 64.1 mW and the logic 18.0 mW, and leakage is 0.02 mW (W7). The
activity comes from a simulation without cell delays, and glitches are not
counted.

The specification allows a static drop of 2% per rail at 1.25 times the
power of the workload (doc/spec.rst, Power). Sign-off reads the drop at the
power of the workload itself, with ideal supplies at the ten TopMetal2 taps
of each net, and holds it to 1.6% (signoff/tseq.limits.toml). That is the
same limit, since the static drop of a resistive grid fed at fixed voltages
is proportional to the current, and at a fixed supply the current is
proportional to the power. We scaled the measured drop to 1.25 times the
power by the same rule, multiplying it by 1.25.

====  ================  ===================  =====  ===============  ===
Rail  Drop at 203.7 mW  At 254.6 mW (1.25x)  Limit  Worst point, um  Run
====  ================  ===================  =====  ===============  ===
VDD   0.96% (11.5 mV)   1.20% (14.4 mV)      2%     20.6, 1,122.5    W7
VSS   1.05% (12.6 mV)   1.31% (15.7 mV)      2%     16.8, 672.6      W7
====  ================  ===================  =====  ===============  ===

Both rails meet the 2%. The drop was read at the typical corner (1.20 V).
On release 1.1's layout it is 0.99% (VDD) and 1.07% (VSS) at the slow
corner (PC3) and 0.99% and 1.08% at the fast one (PC4), at most 1.35% at
1.25 times the power. The scaling assumes that the extra current is spread like the measured
one. Both worst points are at the west edge, far from the taps. The grid of
the chip up to the taps adds its drop to these.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous, and each has a tree of its own
from its pin. The port budgets count from the mean clock arrival at the
registers of the block. The chip must therefore balance its clock tree with
the clock pin of the block as a sink whose insertion delay is that mean. The
figures come from the clocks check of sign-off, with extracted wires. The
mean is over all registers of the clock (clock gates and macros left out),
and the port registers are those on a path to or from a port. Sign-off
covered all three corners, and no separate timing run was needed.

========  ===============  ========  ====================  ================  ===
Clock     Corner           Mean      Port registers        Liberty clock     Run
                                                           tree arcs
========  ===============  ========  ====================  ================  ===
clk       slow_1p08V_125C  2.022 ns  1.945 to 2.119 ns     1.38 to 2.22 ns   W7
clk       typ_1p20V_25C    1.280 ns  1.220 to 1.345 ns     0.90 to 1.45 ns   W7
clk       fast_1p32V_m40C  0.855 ns  0.806 to 0.896 ns     0.62 to 1.00 ns   W7
ring_clk  slow_1p08V_125C  1.981 ns  1.820 to 2.013 ns     1.82 to 2.04 ns   W7
ring_clk  typ_1p20V_25C    1.285 ns  1.150 to 1.310 ns     1.17 to 1.35 ns   W7
ring_clk  fast_1p32V_m40C  0.887 ns  0.775 to 0.906 ns     0.80 to 0.95 ns   W7
========  ===============  ========  ====================  ================  ===

In the constraints, ``at_mean_arrival`` turns each budget into a
``-reference_pin`` on the register whose arrival is nearest the mean at all
corners. In the written views these are
``g_slice[24].u_slice.level[7]$_DFFE_PP0P_/CLK`` for ``clk`` and
``u_ring.result_data[15]$_DFFE_PP0P_/CLK`` for ``ring_clk`` (W7).

The minimum and maximum clock-tree arcs of the Liberty model (at 0.1 ns slew
on the clock pin) are not the figure to balance to. A clock tree tool that
takes the maximum arc would clock the registers of the block about 0.2 ns
ahead of those of the chip at the slow corner, which the budgets do not
allow for. The model gives ``clk`` a minimum period of 6.98 ns at the slow
corner, just inside the 7.0 ns (W7).

Port budgets
------------

Each budget is the delay outside the block, in the chip, counted from the
mean clock arrival (constraints/tseq_func.sdc). The paths of the chip
outside the block may take up to the maximum and must take at least the
minimum. In the constraints all inputs are driven by an ``sg13g2_buf_4`` and
all ports are loaded with 20 fF. The Liberty column gives the arcs of
``tseq_slow_1p08V_125C.lib`` at 0.1 ns slew on the clock and data pins and
20 fF load, from the fastest to the slowest bit and edge. They count from
the edge at the clock pin of the block and include its insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 44

   * - Ports
     - Clock
     - Budget outside, max and min
     - Liberty arcs, slow (W7)
   * - ``smp_data[255:0]``
     - ``clk``
     - input 4.55 ns, 0.0 ns
     - setup -1.29 to -0.91 ns, hold 1.24 to 1.61 ns
   * - ``smp_valid``
     - ``clk``
     - input 4.55 ns, 0.0 ns
     - setup -1.13 to -1.11 ns, hold 1.46 to 1.48 ns
   * - ``cap_data[287:0]``
     - ``clk``
     - output 3.15 ns, 0.0 ns
     - clock to output 2.56 to 3.39 ns
   * - ``cap_valid``
     - ``clk``
     - output 3.15 ns, 0.0 ns
     - clock to output 2.80 to 2.92 ns
   * - ``cap_ready``
     - ``clk``
     - input 2.8 ns, 0.0 ns
     - setup 0.78 to 0.87 ns, hold 1.28 to 1.46 ns
   * - ``trig_out``
     - ``clk``
     - output 3.85 ns, 0.0 ns
     - clock to output 3.52 to 3.73 ns
   * - ``trig_sample[2:0]``
     - ``clk``
     - output 3.85 ns, 0.0 ns
     - clock to output 3.17 to 3.50 ns
   * - ``ring_in_data[15:0]``
     - ``ring_clk``
     - input 16.0 ns, 0.0 ns
     - setup 1.48 to 5.09 ns, hold -0.15 to 0.74 ns
   * - ``ring_in_valid``
     - ``ring_clk``
     - input 16.0 ns, 0.0 ns
     - setup 5.70 to 5.71 ns, hold 0.72 to 0.86 ns
   * - ``ring_in_first``
     - ``ring_clk``
     - input 16.0 ns, 0.0 ns
     - setup 5.60 to 5.62 ns, hold 0.83 to 0.96 ns
   * - ``ring_out_data[15:0]``
     - ``ring_clk``
     - output 16.0 ns, 0.0 ns
     - clock to output 3.02 to 3.56 ns
   * - ``ring_out_valid``
     - ``ring_clk``
     - output 16.0 ns, 0.0 ns
     - clock to output 2.99 to 3.03 ns
   * - ``ring_out_first``
     - ``ring_clk``
     - output 16.0 ns, 0.0 ns
     - clock to output 3.08 to 3.24 ns
   * - ``rst_n``
     - none
     - 7.0 ns to the synchronizers, no hold check
     - setup 0.57 ns to ``clk``, -0.43 ns to ``ring_clk``, no hold arc
   * - ``ring_rst_n``
     - none
     - 7.0 ns to the synchronizer, no hold check
     - setup -1.22 ns to ``ring_clk``, no hold arc
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0 in func, 16.0 ns and 0.0 ns against ``clk`` in shift
     - no arc
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - none
     - 16.0 ns and 0.0 ns against ``clk`` in shift only
     - no arc

A negative setup means that the data may arrive after the edge at the pin,
because the registers see that edge about 2 ns later. The hold arcs show why
the balance matters. For example, ``smp_data`` must hold 1.61 ns after the
``clk`` edge at the pin at the slow corner, and a chip that balances to the
mean arrival (2.022 ns) and keeps the 0.0 ns minimum holds it 0.41 ns longer
than that (W7). At the fast corner the margin is 0.19 ns (hold 0.67 ns
against a mean of 0.855 ns, W7).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its clock, and the clocks must run for the release to take
effect. ``rst_n`` has a second synchronizer into ``ring_clk``, so that the
ring node never raises a request while the core is in reset
(doc/interface.rst, Resets).

==============  ==============================================================
Reset alone     Effect
==============  ==============================================================
``rst_n``       The core goes to idle, and all registers and counters go to 0,
                the configuration and START included. ``cap_valid`` and
                ``trig_out`` fall. Map and buffer contents are undefined. The
                ring node keeps running and answers retry to frames for
                ``tseq`` (a header error gets error), and a request that the
                core finds up in the first cycle after the reset gets error.
``ring_rst_n``  Only the ring node is reset. Acquisition, draining and the
                self-test go on. While the reset is low, and for two ring
                cycles after its release, the node drives no valid word and
                drops the words that arrive. It then decodes only from the
                next header, and answers retry to a frame whose access would
                start within 3 ring cycles after the node leaves reset, two
                ``ring_clk`` edges after the release.
==============  ==============================================================

After power-up we recommend this sequence:

1. Hold ``rst_n`` and ``ring_rst_n`` low, with ``scan_en``, ``test_mode`` and
   ``smp_valid`` low, and start ``clk`` and ``ring_clk``.
2. Release both resets, in either order. The core leaves reset two ``clk``
   edges later, the node two ``ring_clk`` edges later.
3. Read ID (register 0x00), which gives 0x54534551 in bits 31:0 and
   ``N_STATES`` (10 in this build) in bits 39:32.
4. Run the memory self-test if it is wanted (see Test), since it overwrites
   the maps and the buffer.
5. Write the matchers, the states, START and all 2,048 map words (8 lanes of
   256 entries).
6. Arm (COMMAND bit 0), with ``smp_valid`` low for 10 cycles either side of
   the arm.

After a core reset alone, the whole configuration and all maps must be
written again before the next arm. The registers are back at 0, and a reset
asserted during a macro write can change any word of that macro.

Test
----

Scan has 16 chains from ``scan_in[k]`` to ``scan_out[k]``, 13 of 425 flops
and 3 of 426 (W7). build/tseq/scan/chains.txt lists each chain in shift
order with the instance names of the netlist. ``scan_en`` selects shift in
the scan flops and drives the test enable of the clock gates, and gated
registers shift too. ``test_mode`` bypasses the three reset synchronizers,
letting the resets reach the register clears straight from the pins, and it
enables an AND gate at the input and the output of each chain. With
``test_mode`` low ``scan_out`` stays low and ``scan_in`` reaches no
register. Both must be held low in functional use.

Shift runs at 25 MHz (40 ns) with ``clk`` and ``ring_clk`` driven from one
scan clock in phase (constraints/tseq_shift.sdc). The ports other than those
of the ring then have 16 ns outside (40% of the period) against ``clk``. The
resets are timed like data and must be held high while shifting. Chain 15
passes from the ``clk`` flops to the 272 ``ring_clk`` flops through one
lockup latch, ``scan_lockup_15`` (``sg13g2_dllrq_1``, open while ``clk`` is
low, reset tied off). It holds the last core-clock bit for half a cycle, so
the skew between the two trees cannot cause a hold miss in shift.

The memory self-test runs March C- on all 13 macros at once, at speed, with
``clk`` at 7.0 ns. It is started and read over the ring while the sequencer
is idle. The frames below are for node 0, the ``NODE`` of this build.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Step
     - Frame
     - Answer
   * - start
     - write to COMMAND, header 0x0201 with ``ring_in_first`` high, address
       0x0001, data 0x0008, 8 pad words, status
     - status code 1 (done), or 2 (refused) when not idle
   * - poll
     - read of STATUS, header 0x0102, address 0x0002, 8 pad words, data 0,
       data 1, status
     - data 0 bit 8 done, bit 9 aborted, data 1 bits 12:0 the fail flags
   * - abort
     - write COMMAND with data 0x0004
     - the test winds down and sets aborted
   * - after
     - write all maps again
     - the maps and the buffer hold test data

The test takes 5,120 operations, about 36 us. The fail flags (STATUS bits 28
to 16) are ordered map lanes 0 to 7, capture words 0 to 3, then the entry
macro, and a flag set means that macro failed.

Views
-----

``make gds`` builds the filled GDS (tools/route.mk) and ``make views`` the
others (tools/views.mk), each Liberty file in a session with the libraries
of its corner alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - View
     - File in build/tseq
     - Holds
     - Leaves out
   * - filled GDS
     - final/tseq.gds
     - the routed layout with the cell and SRAM layouts of the kit, metal
       fill on Metal1 to TopMetal2 and active fill
     - nothing of the layout (final/tseq_nofill.gds is the same without
       fill)
   * - LEF
     - views/tseq.lef
     - the outline, 625 signal pins with their antenna areas, 20 supply tap
       shapes, an obstruction of all seven metal layers over the outline
     - everything inside, a symmetry statement
   * - Liberty, per corner
     - views/tseq_slow_1p08V_125C.lib, \_typ_1p20V_25C.lib,
       \_fast_1p32V_m40C.lib
     - the arcs of the functional mode: setup and hold of inputs, early and late
       clock to output, clock-tree arcs, minimum period and pulse width of
       both clocks, pin capacitances
     - the shift and bist modes (no arc on ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``), hold arcs of the resets, the crossings
       between the clocks, path exceptions with ``-through`` or ``-to`` (so
       it may be tight) and power. Its area attribute is not the outline.
   * - netlist
     - views/tseq.v, views/tseq_pg.v (with supplies)
     - the final netlist
     - fill and decap cells (``sg13g2_fill_*``, ``sg13g2_decap_*``)
   * - SPEF, per corner
     - views/tseq_slow_1p08V_125C.spef and the same for typical and fast
     - the routed signal nets from one extraction with the nominal rules of
       the kit and the via resistance of the technology LEF, capacitance
       times 1.12 at slow and 0.88 at fast, as sign-off extracts
     - supply nets
   * - SDC, per mode
     - views/tseq_func.sdc, \_shift.sdc, \_bist.sdc
     - the constraints as read after the clock tree, with the budgets
       referred to the reference registers named under Clocks
     - nothing, but the reference pins are inside the block, and the files
       serve the timing of the block alone, not that of the chip

Several figures rest on the SRAM models of the kit rather than on anything
measured here. The setup and clock-to-output times of the SRAMs come from
the Liberty files of the kit (a read of about 5.2 ns at the slow corner).
They set the map read stage, and the worst setup slack of W7, +0.044 ns,
ends on the address pin of a map SRAM. The fast views take the SRAM view at
-55 C, since the kit has none at -40 C. The 100.8 mW of the macros in the
workload power come from the typical Liberty of the kit. The GDS and LVS
take the SRAM layouts and abstracts of the kit. The netlist simulations of
the self-test use the simulation model of the kit, which does not show the
guard cycles around a change of ``A_BIST_EN`` (runs/second-signoff.rst).

The views were read back once as the chip will read them (run V1,
runs/views-read.rst, ``make views-check``), from W5's build. The views of
W7 are byte for byte those that V1 read. The layout tool read the LEF and
each corner's Liberty model under a top of one ``tseq`` and timed its ports
under the budgets of this page, moved by the mean clock arrival of the
Clocks table since the top has no tree of the block's. Every port group
agreed with the block's own timing of the same layout to within the offset
of the reference register (0.10 ns at the slow corner) and 0.05 ns more.
Two figures of the model must not be used. The resets read 1.9 ns better
in the model than in the block at the slow corner, because the block times
them by a maximum delay that ignores clock latency, and the model's arcs
already subtract the insertion delay. Paths inside the block appear in the
model only as its minimum period. KLayout found the outline and all 645
pin shapes of the LEF, with their labels, in the filled GDS. V1 did not read
the netlists, the SPEF files or the written SDC of each mode, and did not
check the LEF's obstructions and antenna figures.

Known limits and open items
---------------------------

- This build has 10 states (``N_STATES``), where the plan had 16.
- W7 ran the main and density DRC rules of the kit. The extra rules are
  left out of sign-off, as at a release, and ran clean on the same layout
  with signoff/tseq-extra.toml (run X1, runs/extra-drc.rst).
- Sign-off measures workload power and drop at the typical corner; the
  slow and fast figures come from runs PC1 to PC4 of sign-off's power and
  drop checks alone (runs/power-corners.rst).
- The Liberty model's reset arcs are optimistic (see Views); reset timing
  at the chip needs the netlist and the SPEF.
- The Liberty model covers the functional mode only. Shift and self-test
  timing at the chip needs the netlist, the SPEF and the shift or bist SDC.
- The scan chains were checked by flush simulations of the final netlist
  (the own checks of W7). No ATPG patterns are part of the hand-off.
- The RTL is frozen at commit 92ccd42. Any change from here on is an ECO on
  the routed database, as ECO 1 (release 1.1) is.
- With four spare groups taken by ECO 1, a cell near (1,036, 1,117) um is
  199.8 um from the nearest whole group, beyond the 150 um that release 1.0
  met. The other cells of those groups are still free.
- The 512-group derivative (release 3.0) has a setup margin of +0.087 ns
  at slow, on the register block's STATUS read (DW3).
