First whole sign-off run
========================

Run W1 is ``signoff run signoff/tseq.toml`` on the routed and filled layout
of commit 6c63317 (RTL frozen at 095b3f3), built by ``make gds`` into
build/tseq. It ran every check in the three modes at the slow, typical and
fast corners, with the kit's main DRC rules and density rules (the extra
rules left out, as at a release).

Layout
------

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Die                            1424.64 x 2136.96 um (3.044 mm2), 3:2
Instances                      130,564 with 71,179 fill cells
Standard-cell area             909,350 um2 (logic, registers, buffers, clock
                               tree, spares, antenna diodes)
Utilization                    51.0% of the core less the macros
Clock tree, clk, slow          insertion 2.08 ns mean, 1.55 to 2.22 ns; port
                               registers within 0.10 ns of the mean
Clock tree, ring_clk, slow     insertion 2.01 ns mean, port registers within
                               0.02 ns
Global route                   129 tracks over after the tree, on the full
                               tracks of Metal2 to Metal5
Detailed route                 0 router markers, 0 antenna violations
Decap                          6.15% of the cell area, at least 3.03% in
                               every 100 um window of logic
Spares                         74 groups, 518 cells (0.95% of the
                               instances), farthest cell 163 um from a group
=============================  ==============================================

The layout figures come from the stage logs and from flow/check_physical.tcl
on the final DEF.

Sign-off report
---------------

The run took 20 minutes on 12 cores. Its verdict and checks::

    SIGNOFF FAIL tseq (not signed off): 24 passed; failed: structure, ir,
      slack, electrical, constrained, record
    PASS  lock, design, size, bench, placement, grid, antenna, coverage,
          parasitics, equiv, macros, crossings, corners, gatesim,
          exceptions, clocks, sdc, rtl, power, mutants, routing, lvs, drc,
          goals
    FAIL  structure    undriven: 74 undriven nets and pins ... spare_0_sdfrbp_1.CLK ...
    FAIL  electrical   port_buffers: 324 ports meet logic with no buffer or pad
                       capacitance/func/slow_1p08V_125C: 10 pins over; worst
                       rebuffer28499/X 337.3 fF (at most 300)
                       slew/func/slow_1p08V_125C: 3 pins over; worst _54339_/A
                       3.287 ns (at most 2.507)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.46474 ns,
                       u_regs.map_lane[2] to g_lane[5]...A_ADDR[7]; 31 of
                       15242 endpoints miss
                       setup/bist/slow_1p08V_125C: -0.3037 ns, u_regs.step[0]
                       to u_regs.cfg_wdata[56]; 9 of 14299 endpoints miss
    FAIL  constrained  74 register clock pins have no clock: spare_*_sdfrbp_1/CLK
    FAIL  ir           drop/VSS: 1.649 % (at most 1.6), 19.8 mV at (191.89, 1020.35)
    ERROR record       runs/signoff.csv has no row for tseq

Figures: power 203.4 mW on the workload, setup slack -0.465 ns, hold slack
+0.059 ns, wire length 5.13 m, VDD drop 1.58%. DRC (main and density
rules) and LVS pass on the filled GDS, and the router's checker and the
antenna check find nothing.

What failed and why
-------------------

Spare flops. The spare groups leave their flops' clock pins open, so the
structure check finds 74 undriven pins and the constraints check 74
unclocked registers. A spare flop must sit on ``clk`` to be of use in a
metal fix; the spare stage is to connect it and let the tree builder take it
as a sink. Not rerun yet.

Port buffers and electrical limits. The flow buffers no port, so 324 ports
meet logic directly, and a few long nets at the slow corner are over the
300 fF and 2.507 ns limits. The placement stage needs buffer_ports before
its electrical repair, which moves the port registers' timing too. Not rerun
yet.

Setup. The worst path ran from the map lane select in the register block
to the address multiplexer of lane 5, whose select is now the map access
rather than the acquisition flag. At the routing stage's own extraction the
same database read +0.057 ns; sign-off's extraction, which takes the kit's
via resistances and 1.12 times the nominal capacitance, reads -0.465 ns. The
register block's handshake step to the configuration data misses by 0.304 ns
in bist. Both are paths of the ring access, which has many cycles to spare,
but the RTL is frozen: they are for the layout to close (placement of the
register block, or repair against sign-off's extraction).

IR drop. VSS drops 1.649% against the 1.6% that the specification's 2% at
1.25 times the workload's power leaves, and VDD 1.58%, with the worst point
in the west strip at mid-height, 1 mm from the nearest tap. The plan's
Metal5 straps across the rows are not in the grid (the grid generator could
not connect the rails near them); adding them is the first fix to try.

Record. No earlier run was recorded, so the check has nothing to compare.
The figures will be recorded with --record once the misses are mended.

Own measurements (flow/check_physical.tcl on the final DEF): utilization
51.0% against the plan's 46% (the band 43 to 49%), because the clock tree,
hold and setup repair, ties and spares added 28.5% to the synthesized area
with its scan flops (707,614 um2) where the floorplan expected 15%; decap 6.15% of the cell area and at least
3.03% in every 100 um window of logic; spares 0.95% of the instances, but
one cell at the north edge is 163 um from its nearest group. Each check
fails on its bad case in tests/cases/physical_*.
