The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra DRC rules out (``decks.extra_rules`` false in
signoff/tseq.toml), as a release of a block this size does, because they run
for most of an hour. Run X1 ran them once, with the main and density rules,
through signoff/tseq-extra.toml, which shares everything else with the
sign-off configuration:

::

   signoff run signoff/tseq-extra.toml --only drc --out build/signoff/tseq-extra

X1 ran at commit 57f2743 on the final layout of W5 (build of 5889323). The
DEF that it read (sha256 618950b8...) is byte for byte the one that the
clean rebuild W6 and the release build W7 made, and their filled GDS files
differ from W5's only in the date fields of the library and structure
headers (compared record by record: 11,207,798 records, 359 headers apart).

=====================================  =========  ========
Item                                   Result     Time
=====================================  =========  ========
GDS against the database               0 missing  \-
rule decks, 862 rules with density     0 markers  2,935 s
=====================================  =========  ========

The deck's own summaries agree: every part of the extra rules ends with
"Number of DRC errors for maximum rule set: 0", the longest (extra0) after
2,309 s on one core. The SRAMs are the kit's and were checked as black boxes,
as in every sign-off run. No marker class needed a fix in the layout
scripts.

The 156.25 MHz grade (run X2)
-----------------------------

X2 ran the same rules on the grade's final layout of G2E (the one that G4
signed off; DEF md5 7aa3dcfd...), through signoff/tseq-156-extra.toml,
which shares signoff/tseq-156-layout.toml with the grade's sign-off:

::

   signoff run signoff/tseq-156-extra.toml --only drc --out build/signoff/tseq-156-extra

=====================================  =========  ========
Item                                   Result     Time
=====================================  =========  ========
GDS against the database               0 missing  \-
rule decks with density and the        0 markers  3,307 s
extra rules
=====================================  =========  ========

Each of the six parts of the extra rules ends with "Number of DRC errors for
maximum rule set: 0". The SRAMs were checked as black boxes. X2 ran on
commit f95244f's configuration while another run shared the machine.

ECO 1's layout (run X3)
-----------------------

X3 ran the same rules on the ECO layout of release 1.1 (build/eco1/final,
DEF md5 2477fe80..., W8's byte for byte), through
signoff/tseq-eco1-extra.toml, which shares signoff/tseq-eco1-layout.toml
with the ECO's sign-off:

::

   signoff run signoff/tseq-eco1-extra.toml --only drc --out build/signoff/tseq-eco1-extra

=====================================  =========  ========
Item                                   Result     Time
=====================================  =========  ========
GDS against the database               0 missing  \-
rule decks with density and the        0 markers  2,542 s
extra rules
=====================================  =========  ========

Each of the six parts of the extra rules ends with "Number of DRC errors for
maximum rule set: 0". X3 ran on commit 125aa1e's configuration.
