Directed bench case for the matchers' edge terms (runs M3 and M4)
=================================================================

At 6.4 ns the grade's bench missed two of sign-off's mutants: mutant 1, the
edge term ``~edge_mode[m] | (x[i] ^ x_before[i])`` of channel slice 2 stuck
at 1, and mutant 23, the edge-write decode of matcher 5 in slice 2
(``g_slice[2].u_slice.g_cfg[5].edge_write``) inverted. The matchers run
draws its levels, edges and samples at random, and the ring run its register
values, and at 6.4 ns the bench's threads draw in another order than at
7.0 ns. Whether one slice's edge term or one decode was hit was thus left to
the draw. Run M2 had caught both with a second matchers run and a second
ring run in place of two random runs, with seeds picked after the two had
survived (The 156.25 MHz grade, section Mutants at 6.4 ns).

The fix
-------

The bench now has a directed case for both, written from the interface
description (Processing a group, Registers). It runs at the end of the
matchers run, so design.json's run list stays as it is, and can be run alone
with ``+test=edges``. Nothing that it checks is drawn at random, so it does
the same at any clock period.

- Decode. Five rounds write all eight MATCH_E registers and read them back
  against the model. In the first two rounds every care word is written after
  the edge words with the complement of the edge word, and the second round
  inverts every edge bit, so a write that is missed or taken from a care and
  level register shows in every channel. The last three rounds give the
  matchers whose number has a given bit set the inverted edge word, so a
  write taken from another matcher's edge register shows as well.
- Edge terms. All eight matchers watch all 32 channels at one level, with
  every edge bit set. The maps store code FF and the eight codes with one bit
  set, and do not store 00 or the codes with one bit clear, so a fault in any
  single matcher changes whether a sample is stored. In 67 groups, every
  channel at every sample position gets a sample at the level after one that
  differs from the level in all other channels (at position 0 the earlier
  sample is sample 7 of the group before), which must not match. At each
  position a sample at the level after its complement must match. This runs
  with edges on at level 0x3C965AE1, then at its complement, then with edges
  off, where every sample at the level must match. The model checks every
  drained entry, and the case also counts the stored samples itself (8, 8 and
  264).

The case adds 201 groups and about 28,500 cycles (182 us at 6.4 ns, about
0.4 s of simulation) to the matchers run. Sign-off's RTL simulation time of
the grade went from 20.8 s (M3) to 22.0 s (M4), against the 40 s allowed.

design-156.json runs design.json's twelve runs again, each with
``+period_ns=6.4``: random seeds 11 and 12 are back in place of matchers
seed 14 and ring seed 15, and the file equals its state before commit
01efad3. ECO 1's patch still applies with ``--fuzz=0`` (``make
eco-source``), with its last four bench hunks 118 lines further down. The
patched copy equals a copy of the committed sources patched and then given
the new case, file for file, so the patch was left as it was.

Runs
----

All runs were made with ``--only lock,design,bench,coverage,mutants -j 4``
on commit 13f3c88 with the changes above in the working tree. M3 used the
restored run list and the bench without the new case. The working tree also
held the 512-group derivative's files, committed afterwards as 5184974 and
d8dae08. Of these the five checks read only signoff/tseq-common.toml, whose
settings had moved unchanged to signoff/tseq-rules.toml.

====  ==============================  ====================================
Run   Configuration                   Output folder
====  ==============================  ====================================
M3    signoff/tseq-156.toml           build/signoff/h3-156-before
M4    signoff/tseq.toml               build/signoff/h3-rel
M4    signoff/tseq-eco1.toml          build/signoff/h3-eco1
M4    signoff/tseq-156.toml           build/signoff/h3-156
====  ==============================  ====================================

=========  ===  =====  ==========  ================  ================  ==============  ========
Release    Run  Clock  Bench runs  Lines             Branches          Mutants         Control
=========  ===  =====  ==========  ================  ================  ==============  ========
2.0        M3   6.4    12 of 12    96.95% (636/656)  96.10% (296/308)  25 of 30 (83%)  20 of 20
2.0        M4   6.4    12 of 12    96.95% (636/656)  96.10% (296/308)  27 of 30 (90%)  20 of 20
1.0        M4   7.0    12 of 12    96.94% (634/654)  96.08% (294/306)  27 of 30 (90%)  20 of 20
1.1        M4   7.0    12 of 12    96.95% (636/656)  96.10% (296/308)  27 of 30 (90%)  20 of 20
=========  ===  =====  ==========  ================  ================  ==============  ========

The new case covers no line or branch that the other runs miss. In M3 the
mutants check failed (at least 85%), with survivors 1, 4, 8, 10 and 23. In
M4 mutants 1 and 23 are caught in all three configurations, and 4, 8 and 10
survive in each, as in M2 and W9.

From M3's report::

   FAIL  mutants      1 of 2 items passed, 518 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 1 (all): .../tseq_match_slice.sv:100: '~edge_mode[m] | (x[i] ^ x_before[i])' stuck at 1, in the logic of g_slice[2].u_slice.match
           note: survivor 23 (all): .../tseq_match_slice.sv:44: g_slice[2].u_slice.g_cfg[5].edge_write inverted

From M4's grade run (mutants/mutants.csv, then the mutant runs' logs)::

   PASS  mutants      2 of 2 items passed, 522 s
   1,all,caught,"test=matchers,seed=9,period_ns=6.4",...: '~edge_mode[m] | (x[i] ^ x_before[i])' stuck at 1, in the logic of g_slice[2].u_slice.match
   23,all,caught,"test=matchers,seed=9,period_ns=6.4",...: g_slice[2].u_slice.g_cfg[5].edge_write inverted
   [528550.4 ns] ERROR unexpected entry on the capture link: mask 01 delta 11 samples c369a516...
   [530973.4 ns] ERROR edges on at level 3c965ae1: 9 samples stored, expected 8
   [388093.4 ns] ERROR read of register 001b (N=4): read 00000000a5c36938, expected 00000000a5c3693c

In M4's runs of releases 1.0 and 1.1 sign-off names the ring run (seed 5) as
the one that caught mutant 23, since it fails there first. To see the new
case catch both at both periods, sign-off's own mutant builds of M4 (release
1.0's and the grade's) were run by hand with ``+signoff_mutant=1`` and
``23``: the matchers run (seed 9) and the case alone (``+test=edges``) fail
at 6.4 ns and at 7.0 ns, and pass with no mutant. On release 1.0's build the
case alone also fails for both at 5.0, 6.0, 6.7, 8.0 and 10.0 ns and with
seeds 1 to 5, and passes without them.

The case was also run alone against faults put into a copy of the slice
outside the repository, chosen by plusargs per channel, sample and matcher,
and not kept: the edge term stuck at 1 at 1,035 of its 2,048 places (every
channel and position among them), stuck at 0, its inverted edge bit stuck
at 0, the sample difference stuck at 0 and at 1, and every channel's and matcher's
edge-write decode inverted, stuck at 0, stuck at 1 or compared with one bit
of the index wrong. All 3,851 such faults at 6.4 ns, and 400 of them drawn
at random at 7.0 ns, fail the case.

Survivors
---------

Mutants 4, 8 and 10 survive in all three configurations, for the reasons
given in tseq: trigger sequencer, Open items. Bit 58 of the constant that
clears the read data at the start of an access (rtl/tseq_regs.sv) is overwritten by
every read that ends done, and every other answer carries zero data words,
so no port shows it. The map write enable stuck at 0 in lane 5's read enable
(rtl/tseq_map_lane.sv) adds a read during a map write, whose word no consumer
takes. Bit 41 of the timestamp's group counter stuck at 0 shows only after
2^41 groups, far beyond a 40 s bench, and ``make timestamp`` catches it.

Not checked
-----------

Only the five checks above were run. Sign-off's gate-level runs of the bench
(gatesim), which repeat the matchers run with the new case on the synthesis
and final netlists, were not run, nor was any check of the layouts, which the
change does not touch. Releases 1.0 and 1.1 had no run before the change.
The fault copy of the slice is not in the repository.
