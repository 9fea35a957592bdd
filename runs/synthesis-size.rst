Synthesis size and the state count
==================================

Runs S1 to S6 are synthesis at the slow corner under the functional
constraints (``make synth N_STATES=n``). S1 ran on the first complete RTL.
S2 to S5 ran on the RTL of commit b032d6d without its last change (the
prefix tables, see below), and S6 on b032d6d itself.

The first synthesis at 16 states came out far above the plan's 31,000 logic
cells:

====  ========  ===========  ===========  =========  ============
Run   N_STATES  Cells        Logic cells  Registers  Cell area
====  ========  ===========  ===========  =========  ============
S1    16        52,422       48,237       7,119      800,281 um2
S2    16        52,499       48,308       7,119      800,013 um2
S3    14        40,843       39,161       6,977      684,837 um2
S4    12        37,278       36,094       6,835      645,149 um2
S5    10        33,891       32,703       6,693      602,377 um2
====  ========  ===========  ===========  =========  ============

Logic cells leave out buffers and ties, and the cell area leaves out the 13
macros (1,167,655 um2).

A synthesis that kept the module borders put about 18,300 logic cells in the
composition and about 11,750 in the 32 match slices at 16 states, against
5,400 and 7,000 in the plan. Each output bit of a crossbar is a 4-bit 16:1
selection, which synthesis maps to a decoded AND-OR tree of about eleven
two-input cells (``sg13g2_a22oi_1`` makes up 14,294 of the 52,422 cells)
instead of a few 4:1 multiplexer cells. Coding the crossbar as a mux tree
gave the same count. The composition grows with the square of the state
count, so the count falls fast with fewer states.

10 states, the lowest setting the specification accepts, is the nearest to
31,000 and is the build's setting (``N_STATES`` in the RTL, the Makefile and
the synthesis rule). The plan's estimate is corrected to about 33,000 cells
at that setting; the design is neither padded nor cut to meet it. After the
prefix tables were made 16 entries deep (values at or above ``N_STATES``
read 0, where they had read past the table), the same setting gives 32,001
logic cells (run S6, commit b032d6d, 33,039 cells with 6,693 registers and
597,974 um2).
