Release 3.0: the release build with the derivative (runs W10 and R4)
====================================================================

Release 3.0 adds the 512-group derivative (doc/spec.rst, Derivative) to
releases 1.0, 1.1 and 2.0. It is commit ca2c431: the derivative's layout
flow is that of 739e9ff, whose DW3 signed it off on the development build
(d512-closure.rst), and nothing that any layout is built from changed
after it.

Release build (W10)
-------------------

W10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
ca2c431 with an empty build folder (a new folder under /var/cache linked as
build), at the pinned 8 threads and sign-off's ``-j 12``: 3 h 25 min from
22:46 to 02:11 UTC, exit 0. No two layouts built at once: the derivative's
layout built while release 1.0 was signed off, the grade's while ECO 1 was.
The memory in use stayed under 26 GB of 47 GB at the times it was read.
In that one run:

============================  ===========================================  ==============
Step                          Result                                       Finished (UTC)
============================  ===========================================  ==============
release 1.0: build, views,    SIGNOFF PASS tseq, 29 passed (not            23:47
own checks, sign-off          applicable: frozen, rebuilt, levels,
                              faults, record)
the derivative: build to the  filled GDS written                           23:48
filled GDS
ECO 1 (release 1.1): build,   SIGNOFF PASS tseq-eco1, 30 passed (not       00:37
views, own checks, sign-off   applicable: rebuilt, levels, faults,
                              record)
the grade: build to the       filled GDS written                           00:53
filled GDS
``make layouts-unchanged``    all six lines OK: synthesis netlists,        after 00:53
                              final DEF and final netlists of releases
                              1.0 and 1.1 equal W8's
the grade: views, own         SIGNOFF PASS tseq-156, 30 passed (not        01:30
checks, sign-off              applicable: rebuilt, levels, faults,
                              record)
``make grade-unchanged``      all three lines OK: equal to those that      01:30
                              G4 signed off
``make d512-unchanged``       all three lines OK: the derivative's         01:31
                              synthesis netlist, final DEF and final
                              netlist equal those that DW3 signed off
the derivative: own checks,   SIGNOFF PASS tseq-d512, 30 passed (not       02:11
sign-off                      applicable: frozen, rebuilt, levels,
                              record)
============================  ===========================================  ==============

(Finishing times are those of the sign-off reports and GDS files in the
build folder; the md5 checks print no time and ran between the steps
around them.) Every figure that the four sign-off runs recorded came out
as recorded: ``--record`` left runs/signoff.csv unchanged, and the clone's
working tree was clean after the run. The figures lines:

=========  =========  =========  ==========  =============  ===========  ========  ======
Level      Period     Setup      Hold        Cell area      Die          Power     Cells
=========  =========  =========  ==========  =============  ===========  ========  ======
1.0        7.0 ns     +0.0437    +0.0775     910,631 um2    3.2488 mm2   203.65    34,153
1.1        7.0 ns     +0.0437    +0.0775     910,631 um2    3.2488 mm2   203.66    32,913
2.0        6.4 ns     +0.0902    +0.0725     917,774 um2    3.2488 mm2   224.94    33,345
3.0        7.0 ns     +0.0893    +0.0742     929,940 um2    3.6056 mm2   212.5     33,098
=========  =========  =========  ==========  =============  ===========  ========  ======

(Slack in ns, the worst over every mode and corner; power in mW at the
typical corner; cells as sign-off counts them after synthesis; cell area
of standard cells by each level's own utilization check in the same run,
which sign-off's figure, printed to five digits, agrees with.) Each level's bench gave one
group per cycle and a trigger latency of 8 cycles.

The derivative's own checks inside the run gave DW3's figures:
utilization 44.8% (929,940 um2 over 2,076,690 um2), decap 6.36% with the
least 100 um window at 5.89%, spares 1.10% (87 groups) with every cell
within 140.2 um of a group; the 16 scan chains flush, no control output is
unknown after reset, and the self-test passes on all 13 macros of the final
netlist; each bad input fails as it must. Its sign-off, verdict by verdict
with the time from its start::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  electrical   28 of 28 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  macros       15 of 15 items passed, 225 s
   PASS  slack        63 of 63 items passed, 236 s
   PASS  corners      15 of 15 items passed, 236 s
   PASS  crossings    9 of 9 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  constrained  26 of 26 items passed, 488 s
   PASS  clocks       24 of 24 items passed, 489 s
   PASS  sdc          33 of 33 items passed, 498 s
   PASS  power        4 of 4 items passed, 573 s
   PASS  rtl          6 of 6 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  routing      6 of 6 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  lvs          12 of 12 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 2148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tseq-d512: 30 passed; not applicable: frozen, rebuilt, levels, record

Sign-off's DRC ran the kit's main and density rules; its note says that
the extra rules are not run on a design of over 10,000 cells, and DX3 ran
them on the same layout (DEF md5 cbfece7c..., which ``make d512-unchanged``
checked here): 862 rules and density, no marker (d512-closure.rst).

Release run (R4)
----------------

R4 is ``signoff run signoff/tseq-d512.toml --release -j 12 --out
build/signoff/tseq-d512-release`` on W10's derivative, in the same clone
at ca2c431 with its working tree clean, from 02:14 to 02:48 UTC:
**SIGNOFF PASS, 31 checks passed** (not applicable: frozen, rebuilt,
levels), the record among them: 19 of 19 items, every figure that
runs/signoff.csv holds for the derivative measured and each of the 17
equal to its recorded value. Its figures are DW3's and W10's: setup +0.089296 ns, hold +0.074228 ns, 212.5 mW, cell area 929,940 um2,
die 3.6056 mm2, period 7.0 ns, 33,098 cells after synthesis, one group
per cycle, trigger latency 8 cycles. Its verdict lines
(build/signoff/tseq-d512-release in the clone)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   28 of 28 items passed, 200 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  corners      15 of 15 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  crossings    9 of 9 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  macros       15 of 15 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 494 s
   PASS  clocks       24 of 24 items passed, 496 s
   PASS  constrained  26 of 26 items passed, 497 s
   PASS  sdc          33 of 33 items passed, 504 s
   PASS  power        4 of 4 items passed, 671 s
   PASS  rtl          6 of 6 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  routing      6 of 6 items passed, 1083 s
   PASS  lvs          12 of 12 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 2068 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tseq-d512: 31 passed; not applicable: frozen, rebuilt, levels

For the derivative, release 3.0 leaves open the list under What stays open
in d512-closure.rst: setup margins of +0.087 ns (STATUS read) and +0.092 ns (a
lane's address), 1,636 hold buffers from the extracted rounds, sign-off's
bench unable to plant a fault in a macro (its faults check does), and
mutants 3, 8, 10 and 19 with their reasons (d512-bench.rst).
