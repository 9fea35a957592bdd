Release 1.0
===========

Release 1.0 is commit a5990b9. In a fresh clone of it with an empty build
folder, on the 8 threads that tools/tools.mk pins, two runs were made one
after the other:

- W7: ``make signoff SIGNOFF_FLAGS=--record``. It synthesized the RTL,
  built every layout stage to the filled GDS, wrote the hand-off views, ran
  the project's own checks and then the whole sign-off, in 59 minutes.
- R1: ``signoff run signoff/tseq.toml --release -j 12 --out
  build/signoff/release`` on the layout that W7 built.

The layout is W5's and W6's: the placed, routed and final DEF files are byte
for byte the same, the filled GDS differs only in the header dates, and
every view file (LEF, the three Liberty models, the netlists, the three
SPEF files and the SDC files) is the same as in W5's build, which run V1
read back. The figures of the clean rebuild (clean-rebuild.rst) therefore
stand for the release too, and W7 repeated them.

Verdicts
--------

R1, the release run, gave SIGNOFF PASS with 30 checks passed; at a release
the record check compares the recorded figures too (19 of 19 items
passed). It left the kit's extra DRC rules out, as a release of over 10,000
cells does ("the kit's extra rules were not run: this is a release of over
10,000 cells"), and nothing was open. Its verdict lines:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  macros       11 of 11 items passed, 215 s
   PASS  electrical   28 of 28 items passed, 216 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  slack        63 of 63 items passed, 221 s
   PASS  corners      15 of 15 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  constrained  26 of 26 items passed, 451 s
   PASS  exceptions   3 of 3 items passed, 451 s
   PASS  clocks       24 of 24 items passed, 451 s
   PASS  sdc          33 of 33 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 457 s
   PASS  power        4 of 4 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  lvs          11 of 11 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

W7 gave SIGNOFF PASS with 29 checks passed, the outline goal among them
(die area 3,248,763 um2 against at most 3,250,000), and ``--record`` left
runs/signoff.csv unchanged. Its own checks passed, each with its bad
inputs failing as they must:

::

   PASS utilization          45.9% (910631 um2 of cells over 1984350 um2) (target 43.0 to 49.0%)
   PASS decap_share          6.43% of cell area (target >= 5.0%)
   PASS decap_window         5.76% least over 204 windows of 100 um, at 600.0 200.0 um (target >= 3.0%)
   PASS spare_share          1.26% (686 cells in 98 groups of 54337 instances) (target 0.7 to 1.5%)
   PASS spare_reach          147.0 um from the cell at 14 1824 um to its nearest group (target <= 150.0 um)

================================  =================================================
Figure (W7)                       Value
================================  =================================================
setup, slow                       +0.044 ns func, +0.134 ns bist, +16.05 ns shift
hold, fast                        +0.078 ns in every mode
IR drop at 203.7 mW               VDD 0.96%, VSS 1.05%
DRC, LVS                          0 markers (main and density rules), clean
bench, coverage                   12 runs pass, 96.9% lines, 96.1% branches
mutants                           90% of all, 95% of control
================================  =================================================

Hand-off
--------

``make gds views`` builds what chip assembly takes, in build/tseq:
final/tseq.gds (filled), views/tseq.lef, views/tseq_{slow_1p08V_125C,
typ_1p20V_25C,fast_1p32V_m40C}.lib, views/tseq.v and tseq_pg.v, the SPEF of
each corner and the SDC of each mode. doc/integration.rst describes them
and their limits. The kit's extra DRC rules ran clean on this layout in X1
(extra-drc.rst).

Open
----

The open items stand in the README: four surviving mutants with their
reasons, the marker runs outside sign-off's bench, the small setup margin
(+0.044 ns, clean-rebuild.rst gives the paths and what would mend them),
and power and drop at the typical corner only.
