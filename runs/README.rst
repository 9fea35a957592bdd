Runs
====

Each run that decided something, with its commit. Setup slack is at the
slow corner in func (bist where it differs), hold is not judged before the
clock tree, overflow is the global-route estimate in tracks, and area is the
standard-cell area without the macros. Records: synthesis-size.rst,
placement-timing.rst, first-signoff.rst, second-signoff.rst, extra-drc.rst,
views-read.rst, clean-rebuild.rst, release.rst, eco1.rst, grade156.rst
(the 156.25 MHz grade, whose setup is timed at 6.4 ns),
power-corners.rst, bench-edges.rst, d512.rst, d512-closure.rst and
d512-bench.rst (the 512-group derivative), and release3.rst (release
3.0). From W2 on, overflow is that after the global route's repair, and
runs/signoff.csv holds the figures that the last whole run recorded.

====  =======  ==========================  =========  ========  =========  ========  ===  ===========
Run   Commit   Stage reached               WNS        TNS       Hold       Overflow  DRC  Area
====  =======  ==========================  =========  ========  =========  ========  ===  ===========
S1    \-       synthesis, 16 states        \-         \-        \-         \-        \-   800,281 um2
S5    \-       synthesis, 10 states        \-         \-        \-         \-        \-   602,377 um2
S6    b032d6d  synthesis                   \-         \-        \-         \-        \-   597,974 um2
P1    b032d6d  placement, no repair        -1.604 ns  -65.1 ns  \-         29,147    \-   777,425 um2
P2    9eca0eb  placement, no repair        -0.804 ns  -1.8 ns   \-         18,102    \-   774,342 um2
P3    0694453  placement                   +0.523 ns  0         \-         11,055    \-   811,354 um2
P4    095b3f3  placement                   +0.406 ns  0         \-         10,338    \-   807,637 um2
W1    6c63317  whole sign-off, filled GDS  -0.465 ns  -7.5 ns   +0.059 ns  129       0    909,350 um2
F1    095b3f3  bench, coverage, mutants    \-         \-        \-         \-        \-   \-
N1    095b3f3  netlist simulations         \-         \-        \-         \-        \-   \-
S7    d9dd88f  synthesis, refrozen RTL     \-         \-        \-         \-        \-   611,689 um2
W2    d9dd88f  whole sign-off, filled GDS  -0.359 ns  -2.4 ns   +0.055 ns  17        0    884,888 um2
W3    d735ab6  whole sign-off, filled GDS  +0.044 ns  0         +0.078 ns  14        0    910,580 um2
W5    5889323  whole sign-off, filled GDS  +0.044 ns  0         +0.078 ns  14        0    910,631 um2
N2    5889323  final layout, own checks    \-         \-        \-         \-        \-   \-
X1    57f2743  extra DRC rules, W5 layout  \-         \-        \-         \-        0    \-
F2    d6691de  bench, coverage, mutants    \-         \-        \-         \-        \-   \-
V1    88a557a  views read back, W5 layout  \-         \-        \-         \-        \-   \-
W6    b63e305  clean rebuild, sign-off     +0.044 ns  0         +0.078 ns  14        0    910,631 um2
T1    bee00c5  worst paths, W6 layout      +0.044 ns  \-        +0.078 ns  \-        \-   \-
W7    a5990b9  release build, sign-off     +0.044 ns  0         +0.078 ns  14        0    910,631 um2
R1    a5990b9  release run on W7's layout  +0.044 ns  0         +0.078 ns  \-        0    910,631 um2
E1    9fc5347  ECO 1 on W5's layout        +0.044 ns  0         +0.078 ns  \-        0    910,631 um2
W8    929af75  release build, 1.0 and ECO  +0.044 ns  0         +0.078 ns  14        0    910,631 um2
R2    a44bdd7  release run on W8's ECO     +0.044 ns  0         +0.078 ns  \-        0    910,631 um2
G1    \-       grade: synthesis, place     -0.001 ns  -0.001    \-         12,970    \-   819,877 um2
GP3   \-       grade: place, aim 0.9 ns    +0.007 ns  0         \-         \-        \-   822,023 um2
GP4   \-       grade: place, aim 1.2 ns    +0.005 ns  0         \-         \-        \-   823,480 um2
GP8   \-       grade: place, aim 1.5 ns    -0.048 ns  -0.052    \-         \-        \-   827,325 um2
C1    034f665  releases rebuilt, compared  +0.044 ns  0         +0.078 ns  14        \-   910,631 um2
G2    \-       grade: detailed route       -0.042 ns  -0.042    +0.068 ns  14        0    917,722 um2
G3    6c40786  grade: global route         -2.826 ns  -25.6 ns  -0.284 ns  4         \-   \-
C2    12b89e8  release 1.0 rebuilt         +0.044 ns  0         +0.078 ns  14        \-   910,631 um2
G2E   6685767  grade: ECO, sign-off        +0.090 ns  0         +0.072 ns  14        0    917,774 um2
M2    01efad3  grade: bench, mutants       \-         \-        \-         \-        \-   \-
G4    01efad3  grade: sign-off             +0.090 ns  0         +0.072 ns  14        0    917,774 um2
T2    01efad3  grade: worst paths, G4      +0.090 ns  \-        +0.072 ns  \-        \-   \-
V2    01efad3  grade: views read back      \-         \-        \-         \-        \-   \-
C3    6685767  grade rebuilt, final        +0.054 ns  0         +0.065 ns  14        0    917,774 um2
X2    f95244f  extra DRC rules, grade      \-         \-        \-         \-        0    \-
X3    125aa1e  extra DRC rules, ECO 1      \-         \-        \-         \-        0    \-
W9    de5da2e  release build, all three    +0.090 ns  0         +0.072 ns  14        0    917,774 um2
R3    c0e534c  release run on W9's grade   +0.090 ns  0         +0.072 ns  \-        0    917,774 um2
PC1   \-       grade: power, drop, slow    \-         \-        \-         \-        \-   \-
PC2   \-       grade: power, drop, fast    \-         \-        \-         \-        \-   \-
PC3   \-       ECO 1: power, drop, slow    \-         \-        \-         \-        \-   \-
PC4   \-       ECO 1: power, drop, fast    \-         \-        \-         \-        \-   \-
M3    13f3c88  grade: bench, old run list  \-         \-        \-         \-        \-   \-
M4    13f3c88  bench, mutants, all three   \-         \-        \-         \-        \-   \-
DS1   \-       d512: synthesis             \-         \-        \-         \-        \-   617,337 um2
DP1   \-       d512: place, strip 210      +0.709 ns  0         \-         23,617    \-   843,012 um2
DP2   \-       d512: place, cone of 4      +0.708 ns  0         \-         24,113    \-   835,586 um2
DP3   \-       d512: place, strip 270      +0.708 ns  0         \-         11,611    \-   833,530 um2
DP4   \-       d512: place, cone of 2      +0.708 ns  0         \-         10,802    \-   833,174 um2
DP5   \-       d512: place, strip 295      +0.708 ns  0         \-         8,547     \-   832,048 um2
DT1   \-       d512: tree of DP5           +0.471 ns  0         +0.036 ns  \-        \-   \-
DG1   \-       d512: global route of DP5   +0.585 ns  0         +0.064 ns  34        \-   \-
DR1   \-       d512: detailed route, DP5   -0.073 ns  -0.074    +0.079 ns  \-        28   \-
DP6   75c5fdd  d512: place, strip 286.56   +0.708 ns  0         \-         8,388     \-   832,904 um2
DT2   75c5fdd  d512: tree of DP6           +0.464 ns  0         +0.037 ns  \-        \-   \-
DG2   75c5fdd  d512: global route of DP6   -1.239 ns  -3.5 ns   +0.069 ns  0         \-   \-
DR2   75c5fdd  d512: detailed route, DP6   +0.058 ns  0         +0.085 ns  \-        0    \-
DW1   2eb0a69  d512: whole sign-off, DP6   +0.075 ns  0         +0.085 ns  0         0    918,997 um2
DP7   4ab786a  d512: place, gap blocked    +0.71 ns   0         \-         \-        \-   \-
DT3   4ab786a  d512: tree of DP7           -0.302 ns  -48.0 ns  +0.037 ns  \-        \-   \-
DG3   4ab786a  d512: global route of DP7   -1.387 ns  -4.2 ns   +0.031 ns  29        \-   \-
DR3   4ab786a  d512: detailed route, DP7   +0.050 ns  0         +0.081 ns  \-        0    \-
DW2   4ab786a  d512: whole sign-off, DP7   +0.073 ns  0         +0.085 ns  29        0    951,852 um2
DF3   75c5fdd  d512: bench, mutants        \-         \-        \-         \-        \-   \-
DF4   65813ff  d512: simulator runs        \-         \-        \-         \-        \-   \-
C4    65813ff  all three releases rebuilt  +0.044 ns  0         +0.078 ns  14        \-   910,631 um2
C5    4ab786a  all three releases rebuilt  +0.044 ns  0         +0.078 ns  14        \-   910,631 um2
DV1   8ad2f9b  d512: views read back, DW2  \-         \-        \-         \-        \-   \-
DX1   4905441  d512: extra DRC, stopped    \-         \-        \-         \-        \-   \-
DX2   83fc4b2  d512: extra DRC, DW2        \-         \-        \-         \-        0    \-
DP8   77eac2e  d512: place, new outline    +0.71 ns   0         \-         11,558    \-   846,419 um2
DP9   \-       d512: place, routes repair  -0.340 ns  -0.6 ns   \-         \-        \-   \-
DP10  \-       d512: place, second round   +0.701 ns  0         \-         7,148     \-   844,551 um2
DT4   \-       d512: tree of DP10          +0.144 ns  0         +0.038 ns  \-        \-   \-
DP11  a216431  d512: place, 0.8/0.4 plan   +0.048 ns  0         \-         8,161     \-   840,183 um2
DT5   a216431  d512: tree of DP11          +0.150 ns  0         +0.032 ns  \-        \-   \-
DG4   a216431  d512: global route of DP11  +0.043 ns  0         +0.068 ns  29        \-   \-
DR4   a216431  d512: detailed route, DP11  +0.057 ns  0         +0.074 ns  \-        0    \-
DF5   83fc4b2  d512: bench, 13 fail bits   \-         \-        \-         \-        \-   \-
DF6   739e9ff  d512: planted fault         \-         \-        \-         \-        \-   \-
DW3   739e9ff  d512: sign-off, recorded    +0.089 ns  0         +0.074 ns  29        0    929,940 um2
DL1   6dd05bb  d512: worst paths, DW3      +0.087 ns  \-        +0.074 ns  \-        \-   \-
DK1   3857114  d512: SRAM clocks, DW3      \-         \-        \-         \-        \-   \-
DPC1  6dd05bb  d512: power, drop, slow     \-         \-        \-         \-        \-   \-
DPC2  6dd05bb  d512: power, drop, fast     \-         \-        \-         \-        \-   \-
DV2   6dd05bb  d512: views read back, DW3  \-         \-        \-         \-        \-   \-
DX3   739e9ff  d512: extra DRC, DW3        \-         \-        \-         \-        0    \-
C6    7efdcd7  all four layouts rebuilt    +0.057 ns  0         +0.074 ns  29        0    929,940 um2
W10   ca2c431  release build, all four     +0.089 ns  0         +0.074 ns  29        0    929,940 um2
R4    ca2c431  release run on W10's d512   +0.089 ns  0         +0.074 ns  \-        0    929,940 um2
====  =======  ==========================  =========  ========  =========  ========  ===  ===========

S1 ran on the first complete RTL before it was committed, and S5 on b032d6d
without its prefix table change (synthesis-size.rst). F1 is ``signoff run
--only lock,design,bench,coverage,mutants``: 12 bench runs pass, 96.9% of
lines and 95.7% of branches, 27 of 30 mutants and 18 of 20 control mutants
caught. N1 is ``make sim-netlist`` on the placed and stitched netlist: the 16
chains (11 of 422 and 5 of 423 flops) flush, no control output is unknown
after reset, and the self-test passes on all 13 macros; each check fails on
its bad input in ``make sim-cases``.

S7 is the synthesis of the refrozen RTL (92ccd42, in merge d9dd88f): 33,087
logic cells, 34,166 cells with 6,803 registers. W2 to W5 are whole sign-off
runs (second-signoff.rst); a run W4 on 709c645 was stopped once its
electrical check had failed as W3's did. N2 is ``make own-checks`` on the
final layout of W5: the physical checks of flow/check_physical.tcl and the
scan, four-state and self-test simulations of the final netlist, each with
its bad inputs.

X1 runs the kit's extra DRC rules, which sign-off leaves out, with
signoff/tseq-extra.toml on W5's layout: 862 rules, no marker
(extra-drc.rst). F2 is the bench group (``signoff run --only
lock,design,bench,coverage,mutants``) after a bench run that resets the
core during acquisition with a read up at the core: 12 runs pass, coverage
as before, 27 of 30 mutants and 19 of 20 control mutants caught. V1 reads
the hand-off views of W5's layout as chip assembly would (views-read.rst).
W6 is ``make signoff`` in a fresh clone with an empty build folder at the
pinned thread count: the same layout as W5, byte for byte in its DEF, and
SIGNOFF PASS with the same figures (clean-rebuild.rst). T1 is ``make
worst-paths`` on W6's database and parasitics.

W7 is ``make signoff`` of release 1.0 in a fresh clone, and R1 is
``signoff run --release`` on the layout that W7 built: both SIGNOFF PASS,
on the same layout as W5 and W6 (release.rst).

E1 is the first build of ECO 1 (release 1.1) on W5's layout, with its own
sign-off run: every check passed but the record, for which the ECO had no
recorded figures yet (eco1.rst). W8 is ``make signoff`` of commit 929af75 in
a fresh clone: it rebuilt release 1.0 byte for byte and signed it off, then
built the ECO, the same layout as E1 byte for byte, and signed it off with
``--record``. R2 is ``signoff run signoff/tseq-eco1.toml --release`` on W8's
ECO layout, in the same clone once it held a44bdd7, which adds the recorded
figures and changes nothing that the layout is built from: SIGNOFF PASS
with 31 checks passed, record 19 of 19.

G1 to G4, GP, M and C runs belong to the 156.25 MHz grade (grade156.rst),
whose setup is timed at 6.4 ns. G1 synthesized and placed the grade with
the release's placement settings; GP1 to GP9 are trials of the placement
repair's aim on G1's legal placement (GP3, GP4 and GP8 shown). G1, the GP
trials and G2 ran on the working tree before commit 6f27fa5; G2's settings
are those that flow/grade156.tcl holds now, and its TNS and hold are by the
routing stage's own extraction. G3 tried four changes and was stopped at the
global route. C1 rebuilt both releases in a fresh clone of 034f665 and C2
release 1.0 in the development build at 12b89e8: final DEF and netlists
equal to W8's. G2E mended G2's last miss by the timing ECO and ran the
grade's own checks and sign-off, which failed on mutants alone; M2 checked
the grade's new bench runs; G4 is the grade's sign-off with them, T2
``make grade-worst-paths`` and V2 ``make grade-views-check`` on G4. C3
rebuilt the grade in a fresh clone: its netlist and routed DEF are G2's,
and its final DEF and netlist G2E's, byte for byte (slack by the routing
stage's extraction). X2 ran the kit's extra DRC rules on the grade's layout
with signoff/tseq-156-extra.toml, and X3 on ECO 1's layout with
signoff/tseq-eco1-extra.toml: no marker in either (extra-drc.rst).

PC1 to PC4 ran sign-off's power and drop checks alone (``--only power,ir``)
at the slow and fast corners on the signed-off layouts of the grade and of
release 1.1, with signoff/tseq-156-power.toml and signoff/tseq-eco1-power.toml,
on de5da2e's working tree holding those two files (power-corners.rst):
every rail within 1.6% (1.16% at most).

W9 is ``make signoff SIGNOFF_FLAGS=--record`` of commit de5da2e in a fresh
clone with an empty build folder: release 1.0 and ECO 1 rebuilt byte for
byte (``make layouts-unchanged``) and signed off, then the grade rebuilt
byte for byte as G4 signed it off (``make grade-unchanged``) and signed off,
all SIGNOFF PASS (grade156.rst; its row gives the grade's figures; 1.0's
and the ECO's are W8's). R3 is ``signoff run signoff/tseq-156.toml
--release`` on W9's grade in the same clone once it held c0e534c: SIGNOFF
PASS with 31 checks passed, record 19 of 19.

M3 and M4 ran ``signoff run --only lock,design,bench,coverage,mutants`` on
13f3c88's working tree (bench-edges.rst). M3 is the grade with its run list
back to the release's, before the bench's directed edge case: mutants 1
and 23 survive (25 of 30). M4 is the three releases with that case: 27 of
30 and 20 of 20 control mutants in each, 12 of 12 bench runs.

Runs D belong to the 512-group derivative (d512.rst and d512-bench.rst);
its setup is timed at 7.0 ns, and its overflow at placement is the
placement report's estimate, at the global route the route's own after its
repair. DS1 to DR1 ran on the working tree before 75c5fdd, which holds
DS1's RTL; DP6 to DR2 on that tree with its strip of 286.56 um. DW1 is
``signoff run signoff/tseq-d512.toml`` on DP6's layout, which failed only
on the record; DW2 is ``make signoff-d512`` on DP7's, SIGNOFF OPEN with the
record pending. DF1 to DF3 ran sign-off's bench, coverage and mutants on
the derivative's bench as it was written; DF3's figures are DW2's. C4
rebuilt releases 1.0, 1.1 and 2.0 in a fresh clone of 65813ff, after the
derivative's hooks (5184974, d8dae08): synthesis netlists, final DEF and
final netlists equal to runs/layouts.md5 and runs/grade156.md5, 9 of 9.
C5 did the same in a fresh clone of 4ab786a, after every hook that the
derivative added to the release's scripts (the last, 36693b8, gives the GDS
merge the build's SRAM masters): 9 of 9 equal. DV1 built the derivative's
hand-off views of DW2's layout and read them back against DW2's sign-off
run (``make d512-views d512-views-check``, d512.rst). DX1 ran the kit's
extra DRC rules on DW2's layout and was stopped unfinished after 93
minutes; DX2 ran them again on that layout at ``-j 4`` to the end, 862
rules and density with no marker in 3,587 s.

DP8 to DW3 are the derivative's closure on its frozen outline
(d512-closure.rst). DP8 is the placement on the new outline with its
strip of 293.28 um; from DP9 on the placement repairs again on global
routes, and its WNS and TNS are those on the placement's global routes
after that repair. DP9, DP10 and DT4 ran on working trees between 77eac2e
and a216431, which holds DP11's settings. DW3 is ``make signoff-d512
SIGNOFF_FLAGS=--record`` of 739e9ff: SIGNOFF PASS with 30 checks and the
figures recorded. DF5 is the bench with a stuck cell in each macro,
``--only lock,design,bench,coverage,mutants`` on 83fc4b2's working tree
(d512-bench.rst), and DF6 sign-off's faults check of the planted fault
above address 255. DL1 and DK1 timed DW3's layout on its sign-off
parasitics (worst paths; SRAM clocks and slacks at each corner), DPC1 and
DPC2 ran sign-off's power and drop checks at slow and fast, DV2 read
DW3's views back, and DX3 ran the kit's extra DRC rules on DW3's GDS to the
end: 862 rules and density, no marker, in 4,251 s at ``-j 3``. C6 rebuilt
releases 1.0, 1.1 and 2.0 and the derivative in a fresh clone of 7efdcd7:
the nine files of runs/layouts.md5 and runs/grade156.md5 and the
derivative's three of runs/d512.md5 equal (its row gives the derivative's
flow figures; the derivative's first attempt ran out of memory beside the
grade's layout, d512-closure.rst).

W10 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ca2c431, release
3.0, in a fresh clone with an empty build folder: releases 1.0, 1.1 and
2.0 rebuilt byte for byte and signed off, then the derivative rebuilt byte
for byte as DW3 signed it off (``make d512-unchanged``) and signed off, all
SIGNOFF PASS with every recorded figure as recorded (its row gives the
derivative's figures; the other levels' are W8's and G4's). R4 is
``signoff run signoff/tseq-d512.toml --release`` on W10's derivative in
the same clone: SIGNOFF PASS with 31 checks passed, record 19 of 19
(release3.rst).
