Workload power and drop at the slow and fast corners (runs PC1 to PC4)
======================================================================

Sign-off measures the workload's power and the static drop at the typical
corner (typ_1p20V_25C), as its configurations leave ``[power] corner`` at
its default. These four runs measure the same at the other two corners, for
chip assembly's power plan, with sign-off's own power and drop checks:

- signoff/tseq-156-power.toml: the grade's configuration
  (signoff/tseq-156-layout.toml) with ``[power] corner`` set from a variable;
- signoff/tseq-eco1-power.toml: the same for release 1.1 (ECO 1).

Each was run with ``--only power,ir -j 4`` and its own ``--out``, on commit
de5da2e's working tree holding the two files (committed with this record),
in the development build. Its layouts are the ones signed off: its final
DEF and netlists of ECO 1 and of the grade equal W8's and G4's by
``md5sum -c runs/layouts.md5 runs/grade156.md5`` (all OK when the runs were
made). The workload is the bench's ``workload`` run, seed 1, on the final
netlist, at the configuration's period (7.0 ns for release 1.1, 6.4 ns for
the grade), counted over its full-rate part, in mode func with extracted
wires of the same corner. Activity comes from a run without cell delays, so
glitch power is left out, as at typical.

====  ============  ===============  ==========================================================================
Run   Layout        Corner           Command
====  ============  ===============  ==========================================================================
PC1   grade (G4)    slow_1p08V_125C  ``signoff run signoff/tseq-156-power.toml --only power,ir``
PC2   grade (G4)    fast_1p32V_m40C  the same with ``-D power_corner=fast_1p32V_m40C``
PC3   1.1 (W8)      slow_1p08V_125C  ``signoff run signoff/tseq-eco1-power.toml --only power,ir``
PC4   1.1 (W8)      fast_1p32V_m40C  the same with ``-D power_corner=fast_1p32V_m40C``
====  ============  ===============  ==========================================================================

``make power-corners``, added with this record, runs the same four commands
with output folders of its own; the four runs above were started with the
commands in the table, before that target existed.

Each ended SIGNOFF PARTIAL (the two checks only), with power 4 of 4 items
and ir 2 of 2 items passed; 100% of the pins annotated (191,709 on the
grade, 188,726 on release 1.1).

Power, mW (typical from the sign-off runs G4 and W8)
----------------------------------------------------

=======  ===============  =====  ======  =====  =========  =====  =======  ===
Layout   Corner           Total  Macros  Clock  Registers  Logic  Leakage  Run
=======  ===============  =====  ======  =====  =========  =====  =======  ===
grade    slow_1p08V_125C  187.1  92.8    18.2   58.3       17.7   0.067    PC1
grade    typ_1p20V_25C    224.9  110.2   22.3   71.6       20.8   0.018    G4
grade    fast_1p32V_m40C  281.6  143.9   27.1   86.4       24.2   0.046    PC2
1.1      slow_1p08V_125C  169.2  84.9    16.9   52.1       15.3   0.067    PC3
1.1      typ_1p20V_25C    203.7  \-      \-     \-         \-     \-       W8
1.1      fast_1p32V_m40C  255.3  131.6   25.2   77.5       21.0   0.046    PC4
=======  ===============  =====  ======  =====  =========  =====  =======  ===

Dynamic power follows the supply: the fast corner (1.32 V) takes 1.25 times
the typical power on both layouts, the slow corner (1.08 V) 0.83 times.
Leakage stays below 0.1 mW at every corner. The macros' fast figure comes
from their view at -55 C, the kit's only fast view of the SRAMs.

Static drop (limit 1.6% at the workload's power, the specification's 2% at
1.25 times it)
-------------------------------------------------------------------------

=======  ===============  ==================  ==================  =================  ===
Layout   Corner           VDD                 VSS                 VSS at 1.25x       Run
=======  ===============  ==================  ==================  =================  ===
grade    slow_1p08V_125C  1.10% (11.8 mV)     1.16% (12.5 mV)     1.45%              PC1
grade    typ_1p20V_25C    1.06% (12.8 mV)     1.13% (13.5 mV)     1.41%              G4
grade    fast_1p32V_m40C  1.09% (14.4 mV)     1.16% (15.3 mV)     1.45%              PC2
1.1      slow_1p08V_125C  0.99% (10.7 mV)     1.07% (11.6 mV)     1.34%              PC3
1.1      typ_1p20V_25C    0.96% (11.5 mV)     1.05% (12.6 mV)     1.31%              W8
1.1      fast_1p32V_m40C  0.99% (13.0 mV)     1.08% (14.2 mV)     1.35%              PC4
=======  ===============  ==================  ==================  =================  ===

Every rail at every corner meets the 1.6% (and so the specification's 2% at
1.25 times the power, by the scaling that doc/integration.rst gives). The
drop in per cent barely moves between corners, since the current grows
about as the supply does (power by its square). The worst points stay where
the typical runs put them: on the grade near (503.5, 895.7) um on VDD (at
slow a cell beside it, at (499.7, 896.3) um) and at the clock buffer at
(34.5, 1,013.3) um on VSS; on release 1.1 at (20.6, 1,122.5) and (16.8,
672.6) um, at the west edge.

Not run: the drop at the chip's own supply pads and grid, and any dynamic
(vectored) drop; sign-off reads static drop with ideal supplies at the ten
TopMetal2 taps of each net.
