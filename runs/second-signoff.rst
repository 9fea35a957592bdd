Whole sign-off runs of the refrozen RTL
=======================================

Runs W2 to W4 are ``signoff run signoff/tseq.toml --record`` on the routed
and filled layout of the RTL refrozen at 92ccd42 (doc/spec.rst, RTL freeze),
each built from its commit by ``make gds`` into build/tseq on 8 threads, from
synthesis to the filled GDS in 15 to 21 minutes. Each ran every check in the
three modes at the slow, typical and fast corners, with the kit's main and
density DRC rules (the extra rules left out, as at a release), and took about
31 minutes on 12 cores.

What changed since W1
---------------------

The first whole run, W1, failed on six checks (first-signoff.rst). The
layout work since then, in the order of the commits:

- The outline follows the standard-cell area measured on W1's final layout,
  909,350 um2: die 1,471.68 x 2,207.52 um, core 1,447.68 x 2,177.28 um.
- Every port that switches gets a buffer beside its pin in the placement
  stage, and later repairs may not take it out.
- TopMetal1 and TopMetal2 straps are 12 um wide instead of 6, with the
  rails' via stacks kept 6 um wide. Most of W1's drop was in these straps,
  which carry the current up to 1.1 mm from the north and south taps.
- On the global routes, setup is repaired before the SRAM clocks are
  balanced, and only SRAMs that are still short move. Repair had run after
  the shift before, so weak drivers on the first routes made the SRAM inputs
  look short, the map SRAM clocks moved 0.6 ns late, and hold repair then
  padded every other SRAM input (3,273 hold cells, setup -1.865 ns at the
  end of the stage). Clock buffers whose routed wire came out far longer
  than the tree builder planned grow a size (one buffer of the stage-3
  delay-line tree drove 0.35 pF where 0.04 pF was planned).
- The spare flops are clocked. Their clock pins carry the CLOCK type, and
  the spare stage had passed them by.
- The detailed-route stage extracts as sign-off does: the kit's nominal
  rules, the technology's via resistance, and 12% more and less capacitance
  at the slow and fast corners. With the platform's rules and its via
  estimate the stage read +0.148 ns where sign-off read -0.359 ns on the
  same layout; read with sign-off's own parasitics, the stage's timer gave
  -0.36 ns. Its repair round now starts from the real figure.
- A last repair of slew and load on the extracted wires, since the scan
  enable tree is constant in every mode and the timing repairs pass it by.

Results
-------

=====================  ====================  ====================  ====================
Check                  W2 (d9dd88f)          W3 (d735ab6)          W5 (5889323)
=====================  ====================  ====================  ====================
slack                  setup -0.359 ns in    setup +0.044 ns,      setup +0.044 ns
                       func, +0.134 ns
                       bist at slow; hold
                       +0.078 ns at fast
                       func and bist (map    hold +0.078 ns
                       read into the first
                       composition level,
                       18 endpoints)
electrical             one port without a    3 pins of the scan    pass
                       buffer, a clock       enable tree at
                       gate's scan enable    2.55 ns of slew
                       at 2.564 ns of slew,  against 2.507
                       an SRAM output at
                       65.9 fF against 64
structure,             99 spare flops        pass                  pass
constrained            without a clock
ir                     VDD 1.07%, VSS 1.00%  VDD 0.96%, VSS 1.05%  VDD 0.96%, VSS 1.05%
drc, lvs               pass                  pass                  pass
verdict                FAIL, 24 passed       FAIL, 28 passed       PASS, 29 passed
=====================  ====================  ====================  ====================

W2 also failed its ir and record checks, because their pending rows had
nothing left under them. A run W4 on 709c645 was stopped once its
electrical check had failed on the same three pins as W3: the last repair
had not seen their slew, because the timer gives the nets of a constant
input none. W5 lifts the case analysis for that repair.

Layout of W5
------------

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Die                            1,471.68 x 2,207.52 um (3.249 mm2), 3:2
Standard-cell area             910,631 um2 (logic, registers, buffers, clock
                               tree, spares, antenna diodes)
Utilization                    45.9% of the core less the macros
Clock tree, clk, slow          insertion 1.90 ns mean, 1.41 to 2.15 ns after
                               the tree; port registers within 0.10 ns of
                               the mean at sign-off
Global route                   2 tracks over on the first routes, 14 after
                               repair
Detailed route                 0 router markers, 0 antenna violations
Timing by the stage's          setup +0.022 ns func, +0.111 ns bist at slow;
extraction                     hold +0.085 ns at fast
Decap                          6.43% of the cell area, at least 5.76% in
                               every 100 um window of logic
Spares                         98 groups, 686 cells (1.26% of the
                               instances), farthest cell 147.0 um from a
                               group
=============================  ==============================================

The layout figures come from the stage logs and from ``make own-checks``
(flow/check_physical.tcl on the final DEF). The standard-cell area of W5,
910,631 um2, gives the same outline at 46% and 3:2 as the area of W1 that
fixed it.

Sign-off report of W5
---------------------

The run took 28 minutes on 12 cores. Its verdict and main items::

    SIGNOFF PASS tseq: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record
    PASS  slack        63 of 63 items passed
      setup/func/slow_1p08V_125C 0.043688 ns, u_input.in_data[71] to
        g_lane[3].u_lane.u_sram.u_macro/A_ADDR[2]
      setup/bist/slow_1p08V_125C 0.13431 ns, u_regs.cfg_wdata[25] to
        u_state.g_cfg[4].g_used.target[1]
      hold/func/fast_1p32V_m40C 0.077549 ns, u_delay.g_stage[3].data[139]
        to u_delay.g_stage[4].data[170] (scan input)
    PASS  electrical   28 of 28 items passed
    PASS  clocks       24 of 24 items passed
      port_skew/func/slow_1p08V_125C/clk 0.097 ns (at most 0.5), 0 of 839
        port registers over
    PASS  ir           drop/VDD 0.96125 % (at most 1.6), 11.5 mV;
                       drop/VSS 1.0483 % (at most 1.6), 12.6 mV
    PASS  power        203.7 mW on the run test=workload,seed=1, mode func,
                       corner typ_1p20V_25C
    PASS  mutants      all 90 % (at least 85), control 90 % (at least 70)
    PASS  coverage     lines 96.9 %, branches 96.1 % (at least 90)
    PASS  lvs          compared 143376 instances, 62306 nets and 627 ports
    PASS  drc          590 KLayout rules, density; 0 markers
    PASS  routing, antenna, structure, constrained, equiv, gatesim,
          crossings, sdc, exceptions, corners, macros, grid, rtl

Not run or left out
-------------------

- The kit's extra DRC rules (``decks.extra_rules`` false), as at a release.
- The marker's gap run and the scrambled core reset run are not in
  sign-off's bench: the gap takes 17 million cycles, and sign-off's design
  check refuses a bind into the kit's SRAM model. Both run in ``make
  marker`` (CI), so sign-off's coverage leaves the four marker lines of
  tseq_capture.sv uncovered and a mutant there would survive its bench.
- Mutants that survive sign-off's draw are listed in its report: a constant
  bit that is always overwritten, the map write enable in a lane's read
  enable, timestamp bit 41, the sequencer state's reset, and the self-test
  guard bit that the kit's model does not show.
