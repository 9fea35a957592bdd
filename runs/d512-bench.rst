Bench of the 512-group capture derivative (runs DF1 to DF6)
===========================================================

The derivative's model and bench are release 1.1's with the changes in
d512/tseq-d512-bench.patch, written from the interface description (section
Derivative with a 512-group capture buffer). The RTL came from
d512/tseq-d512-rtl.patch as it stood at each run. design-d512.json keeps
release 1.0's twelve runs, and every new case sits inside one of them. Three cases need more than sign-off's bench
allows, so they run outside it (see Runs outside sign-off).

Model
-----

The model holds 512 entries and gives entry k of a drain from buffer index
``(next - count + k) mod 512``. STATUS carries the entry count in bits 41:32
and the trigger entry in 56:48, ID carries 512 in bits 49:40, and every other
bit of both must read 0. The self-test ends with its last operation in cycle
10,242 and sets done in 10,247. The fail bits after a whole run are those of
the macros that the bench has given a defect. The trigger entry must read 0
when the trigger's group has no entry, as Registers says; release 1.1's model
left that case unchecked.

Checks and the runs that hold them
----------------------------------

=========================================  ============================  ==================================================
Check                                      Run                           How
=========================================  ============================  ==================================================
Drains after 0, 1, 511, 512, 513 entries   wrap, seed 3                  also 1,023 and 1,024; one entry per group, every
                                                                         drained entry against the model's buffer index,
                                                                         STATUS read before the stop
Wrap well past 512 entries                 wrap, seed 3                  about 1,200 entries with the trigger entry lost,
                                                                         about 770 with it kept and the link ready in 60%
                                                                         of cycles
Trigger entry at index 511                 wrap, seed 3                  STATUS 56:48 reads 511, bit 41 set with 512
                                                                         entries; kept with 511 later entries, lost with
                                                                         512
cap_ready low mid-drain                    wrap, seed 3                  stalls of 1, 2, 9 and 30 cycles as the drain
                                                                         reaches indexes 255, 256, 511 and 0; cap_data and
                                                                         cap_valid must hold, no entry lost or repeated
ID and STATUS fields                       every run                     ID read at the start, 49:40 = 512; every STATUS
                                                                         read against the model, bits 63:57 included
Self-test cycle table                      selftest, seed 8              ring locked to the core: an abort in cycle 10,242
                                                                         ends aborted, in 10,243 done; STATUS reads
                                                                         executed in 10,245 to 10,247 show testing, done
                                                                         while testing, then idle
Good chip passes, 13 fail bits 0           selftest, seed 8              every self-test of the run
Stuck cell in each of the 13 macros        stuck_cell (outside)          one macro at a time, a lane below address 256,
                                                                         a capture or the entry word above 255; that
                                                                         macro's fail bit alone, passing runs before and
                                                                         after
Core reset alone, mid-traffic              core_reset, seed 6            in acquisition with the buffer wrapped (700
                                                                         groups), and while draining a wrapped buffer at
                                                                         index 438 with the link taking entries
Access right after the core reset          core_reset, seed 6            reads from the release (retry, then done), a read
                                                                         up in the core's first cycle gets error, the next
                                                                         acquisition's trigger entry reads index 0
Ring reset alone, mid-traffic              ring_reset, seed 7            in acquisition and in a drain of 512 entries, each
                                                                         followed at once by a read
Workload figures                           workload, seed 1              1.000 group per cycle, trigger latency 8
Markers in a wrapped buffer                gap, seed 14 (outside)        612 sparse groups, a gap of 16,777,217 groups
Macros scrambled at each core reset        core_reset, seed 6 (outside)  with tb/tseq_sram_scramble.sv bound in
=========================================  ============================  ==================================================

The ring run now also writes every state register with all ones and then
with zeros, and reads each back, because mutant 6 of run DF1 (the
trigger action of state 4 stuck at 0) survived the random register values.

Sign-off runs
-------------

Each run was ``signoff run signoff/tseq-d512.toml --only
lock,design,bench,coverage,mutants`` on commit 13f3c88 (DF1, F2) or
65813ff (F3), with the derivative's files in the working tree.

========  =============================  ==========  ================  ================  ==============  ========
Run       Output folder                  Bench runs  Lines             Branches          Mutants         Control
========  =============================  ==========  ================  ================  ==============  ========
DF1       build/signoff/h2-mut           12 of 12    97.01% (648/668)  96.09% (295/307)  25 of 30 (83%)  20 of 20
DF2       build/signoff/h2-mut2          12 of 12    97.01% (648/668)  96.09% (295/307)  26 of 30 (87%)  20 of 20
DF3       build/signoff/h2-final         12 of 12    97.01% (648/668)  96.09% (295/307)  26 of 30 (87%)  20 of 20
========  =============================  ==========  ================  ================  ==============  ========

DF1 failed the mutant bar of 85%. DF2 added the state register case
above. DF3 is the bench rebased on ECO 1's copy of the sources after the
matcher edge case was committed, with the trigger entry checked at 0 where
the trigger's group has no entry. Its twelve runs took 23.9 s of simulation
together, against the 40 s allowed, and sign-off's figures were
bench_groups_per_cycle 1 and bench_trigger_latency_cycles 8.

The four survivors of DF3 cannot be caught at the block's ports:

- Mutant 3 inverts bit 58 of the value that ``hs_rdata`` takes when an
  access begins. Every read that is done loads ``hs_rdata`` before the
  acknowledge, and the ring node sends 0 in place of the data of any other
  code, so that value never leaves the block.
- Mutant 8 raises map lane 5's read enable during a map write, so the
  kit's model passes the written word to the lane's output. MAPQ then holds
  that word until the next read, and group processing, map reads and the
  self-test compare each use MAPQ only after a read of their own.
- Mutant 10 sticks bit 41 of the group counter's increment. It shows after
  2^41 groups, 4.3 hours of acquisition at 7.0 ns. The timestamp module is
  release 1.1's, whose carries tests/timestamp covers.
- Mutant 19 inverts self-test address bit 4 at lane 7's pins. March C- on
  that order of the same 256 words, with address bit 0 unchanged, passes on a
  good macro and leaves the same contents. The netlist self-test bench below
  compares each lane's address with the capture macros' in every cycle, and
  fails on such a netlist.

Coverage misses the same twelve branches as release 1.1's bench (run M4 on
signoff/tseq-eco1.toml): the marker and backlog paths of tseq_capture.sv,
which need a gap of over 16.7 million groups and which the gap run below
reaches, and five branches of the self-test engine, the register block and
the ring node.

Runs outside sign-off
---------------------

Sign-off's design check refuses a bind into the kit's SRAM model in the
bench (bench/inside). The stuck cell is therefore in tb/tseq_sram_defect.sv,
bound into all three masters only for that run, and ``+test=stuck_cell``
fails unless all 13 macros carry it. The run finds each macro by a word
that only it holds at the chosen address, and sets the cell again at every
falling edge. tb/tseq_sram_scramble.sv now binds
once per master with its own shape: bound into models of several sizes, the
simulator keeps one shape, and release 1.1's file crashed the core reset
run on the derivative.

The rules in tools/d512_tests.mk run these cases in the simulator on
build/d512/src/rtl, four-state from X with the kit's cell and SRAM models,
each in its own folder under build/d512/bench_runs. A run passes only on
exit 0 with the line BENCH PASS, and fails where an input is missing. Each
run has a bad input in tests/cases/d512, an edit of one RTL or bench file
that names the run that must fail on it and the text that the run must
report.

===================  ========================================  ===========================================
Target               Run                                       Bad input
===================  ========================================  ===========================================
``d512-stuck-cell``  stuck_cell, seeds 8, 21 and 33, with      capture compares masked at addresses 256
                     tb/tseq_sram_defect.sv                    to 511, lane compares off (seed 8)
``d512-scramble``    core_reset, seed 6, with                  a request up in the core's first cycle
                     tb/tseq_sram_scramble.sv                  after a reset is run as usual, the
                                                               scramble's words written back unchanged
``d512-gap``         gap, seed 14                              no marker past the delta range
===================  ========================================  ===========================================

``make d512-bench-extra`` runs the first two targets and their bad inputs
(``d512-bench-cases``). The gap run and its bad input (``d512-gap-cases``)
take over three minutes each, so they are left out of it. D512_STUCK_SEEDS
sets other seeds for the stuck cell.

Run DF4 ran every target on the working tree of commit 65813ff with
THREADS=4, one simulation at a time. ``make d512-bench-extra`` took 38 s in
all and ``make d512-gap`` 3 min 24 s.

=====================================  =========================================================  ======
Run                                    Result                                                     Time
=====================================  =========================================================  ======
stuck_cell, seed 8                     BENCH PASS, fail bits 9 then 12, each alone                2.9 s
stuck_cell, seed 21                    BENCH PASS, fail bits 10 then 12                           2.7 s
stuck_cell, seed 33                    BENCH PASS, fail bits 10 then 12                           2.9 s
core_reset, seed 6, with the scramble  BENCH PASS                                                 12.1 s
gap, seed 14                           BENCH PASS, 16,781,992 cycles                              203 s
Compares masked, stuck_cell seed 8     fails as it must, fail bits 0 where bit 9 was expected     2.9 s
First-cycle request, scramble run      fails as it must, no request was met by the core reset     11.6 s
No marker, gap run                     fails as it must, every drained entry from entry 0 on      216 s
=====================================  =========================================================  ======

The simulator draws other numbers than Verilator from the same seed, so
the stuck cells differ from the earlier Verilator runs of these cases
(logs in build/h2-extra), which also passed, with fail bits 11, 8 and 11
and a gap run of 314 s. Fail bits 8 and 11 were not set in run DF4.

The first-cycle edit fails the core_reset run without the scramble too, and
we have no RTL bad input that fails only with the macros scrambled. That
the scramble takes effect was shown once in run DF4, outside make. With the writes
taken out of a copy of tb/tseq_sram_scramble.sv, the run reports
``testbench: map word kept through a core reset``.

All twelve sign-off runs also passed on the synthesis netlist
build/d512/synth/tseq.v (md5 0261488b...) in the four-state simulator from X
(``make sim-bench BENCH_ROOT=build/d512/src``, folders build/h2-gl/).
Sign-off's gatesim check was not run.

Netlist self-test bench
-----------------------

tests/mbist/tseq_mbist_d512_tb.sv binds a watch into the three masters. It
checks that the self-test passes with all 13 fail bits at 0, that each
capture macro takes 5,120 writes and 5,120 reads covering all 512 addresses
in March C- order (operation k at the address that the interface gives,
solid words, then checkerboard words that alternate bit by bit and flip
with address bit 0), that each lane takes 2,560 of each, only in cycles in
which the capture macros' address is below 256 and at that address, and
that every A_MEN stays 0 from 4 cycles before A_BIST_EN rises to 4 after it
falls. It then sets a stuck cell at address 345 of capture word 2, expects
fail bit 10 alone, and runs once more without it. The run on
build/d512/synth/tseq.v passed in 6.9 s::

  make sim-mbist MBIST_BENCH=tests/mbist/tseq_mbist_d512_tb.sv \
    SIM_SRAM_MASTERS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist" \
    NETLIST=build/d512/synth/tseq.v SIM_DIR=build/h2-sim

Bad inputs
----------

The RTL edits were made to copies of build/d512/src/rtl. The netlist edits
ran through ``make sim-cases`` with the settings above. The first two are
release 1.0's tests/cases/sim_mbist_*.sed, and the other four are now in
tests/cases/d512.

=======================================================  ==================  ===============================================
Bad input                                                Run                 First failure
=======================================================  ==================  ===============================================
Release 1.1's RTL (256 entries)                          all five tried      ID reads 0 in 49:40; drains of 256; abort in
                                                                             cycle 10,242 ends done
Lane compares not masked at addresses 256 to 511         selftest            fail bits 0000011111111, expected 0
Capture compares masked at addresses 256 to 511          stuck_cell          fail bits 0, expected bit 11
Entry count cut to 9 bits in STATUS                      wrap                STATUS read 0 in bit 41 with 512 entries
Trigger entry cut to 8 bits in STATUS                    wrap                trigger entry 255, expected 511
Netlist: map lane 6's A_MEN tied high                    sim-mbist           A_MEN not low around the self-test
Netlist: map lane 3's read bit 17 stuck                  sim-mbist           fail bit 3 set
Netlist: lanes on the capture macros' enables            sim-mbist           5,120 lane accesses at addresses 256 or above
Netlist: capture word 2's address bit 8 tied low         sim-mbist           address 256 not written and read
Netlist: lane 7's address bits 4 and 5 swapped           sim-mbist           2,560 accesses at another address
Netlist: capture word 1's address bits 0 and 8 swapped   sim-mbist           operation 1 writes address 256
=======================================================  ==================  ===============================================

``make d512-sim-cases`` runs those four edits and all four of release 1.0's
netlist cases (the two above, a cut scan chain and a count without its
reset) on the placed netlist build/d512/place/tseq.v, with the derivative's
self-test bench. Placement drives the macro pins through buffered nets, one
a line, so the edits of address buses write the bus again from the
self-test's address register. The rule does not run placement, because a
thread count other than the pinned one gives another layout, so ``make
d512-place`` must have built the netlist. In run DF4 (netlist md5
a968ec54...) all eight cases failed with their text, in 68 s together.

Self-test faults and the scramble's bad input (runs DF5 and DF6)
----------------------------------------------------------------

Run DF4 set fail bits 9, 10 and 12 only, and never a lane's. The stuck_cell
run now plants a stuck cell in each of the 13 macros in turn, in the order
of the fail bits, and expects that macro's fail bit alone, with a good
self-test before the first and after the last. A lane's cell is at a random
address below 255, found by a random map word written there, and a capture
or entry word's cell at a random address above 255, found by the word that
a whole buffer of groups leaves there. All macros are found before the first
self-test with a defect, because every self-test leaves the same words in
all of them. tb/tseq_sram_defect.sv is bound into the 256-word lane master
as well, with its own shape.

Sign-off's bench cannot hold such a fault. Its design check refuses a
bench that reaches inside dut, a force or a deposit on a macro's array
reaches inside as a bind does, and the kit's SRAM model has no fault of its
own. With good macros, a design whose capture compares are masked above
address 255 looks like a good one at the ports. To show the gap once, a
scratch configuration and design file (build/df5/badrtl, not committed)
pointed sign-off at a copy of the RTL with the edit of
tests/cases/d512/bench_stuck_cell_words_masked.sed, and the bench group
passed on it (build/signoff/df5-badrtl)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 51 s
  SIGNOFF PARTIAL tseq-d512 (not signed off): 3 passed; not run: coverage, ...

Sign-off counts the stuck_cell run instead, through a planted fault of its
own (``[[fault]]`` in signoff/tseq-d512.toml): its faults check builds a
copy of the project, masks the capture compares there with the same edit,
and requires ``make d512-stuck-cell-8`` to pass on a clean copy and to fail
on the masked one with the entry word's fail bit missing. Run DF6
(``signoff run signoff/tseq-d512.toml --only faults -j 2``) passed it in
21 s: the clean copy's run passed in 4.9 s and the masked one failed with
``self-test fail bits 0000000000000, expected 1000000000000``. The first
try of DF6 expected the text for word 0's bit, which the command's log did
not keep, and failed. ``make function-d512``, which CI runs, now includes
the faults check.

A bad input may now edit a file in model/ or tb/ as well as in rtl/.
``d512-bench-cases`` copies all three folders and hands them to the run
through D512_RUNS_RTL and D512_RUNS_BENCH. The scramble's own bad input,
tests/cases/d512/bench_scramble_no_writes.sed, writes every word of a macro
back unchanged. The core_reset run without the scramble does not read the
file, so it cannot be affected. The other new bad input,
tests/cases/d512/bench_stuck_cell_lanes_unchecked.sed, turns the lanes'
compares off, which a good chip's self-test cannot show.

No RTL edit was found that passes the plain core_reset run and fails only
with the scramble. The model forgets every map word at a core reset, and
every word that the run checks afterwards was written after the reset, so
such an edit would have to drop a write whose data equal the word from
before the reset. The one candidate tried, a request up in the core's first
cycle executed though answered with error, fails both runs alike (START
reads 6, expected 0).

Run DF5 was on the working tree of commit 83fc4b2, one simulation at a time.
``make d512-bench-extra THREADS=3`` passed in 56 s. ``make function-d512``,
pinned to three cores, passed in 51 s with 18.9 s of simulation in the
twelve runs (23.9 s in DF3).

==========================================  ===================================================  ======
Run                                         Result                                               Time
==========================================  ===================================================  ======
stuck_cell, seed 8                          BENCH PASS, fail bits 0 to 12 each alone, 163,238    3.9 s
                                            cycles
stuck_cell, seed 21                         BENCH PASS, fail bits 0 to 12 each alone             5.1 s
stuck_cell, seed 33                         BENCH PASS, fail bits 0 to 12 each alone             4.9 s
core_reset, seed 6, with the scramble       BENCH PASS                                           9.5 s
First-cycle request, scramble run           fails as it must, no request was met by the core     10.0 s
                                            reset
Scramble writes back unchanged              fails as it must, map word kept through a core       10.9 s
                                            reset
Lane compares off, stuck_cell seed 8        fails as it must, fail bits 0, expected bit 0        3.9 s
Compares masked, stuck_cell seed 8          fails as it must, fail bits 0, expected bit 8        4.2 s
==========================================  ===================================================  ======

``signoff run signoff/tseq-d512.toml --only lock,design,bench,coverage,mutants
-j 3`` (build/signoff/df5-mut) passed every group in 8 min 45 s:

========  =============================  ==========  ================  ================  ==============  ========
Run       Output folder                  Bench runs  Lines             Branches          Mutants         Control
========  =============================  ==========  ================  ================  ==============  ========
DF5       build/signoff/df5-mut          12 of 12    97.01% (648/668)  96.09% (295/307)  26 of 30 (87%)  20 of 20
========  =============================  ==========  ================  ================  ==============  ========

The survivors are again mutants 3, 8, 10 and 19, with the reasons given
under Sign-off runs, and 14 mutants were set aside by rule. The twelve runs
took 21.4 s of simulation in that run.

Failed or unchecked
-------------------

Sign-off's bench passes with the capture compares masked above address 255
(run DF5): no run of its bench plants a fault in a macro. Sign-off tells
such a design apart only through its faults check, which runs the
stuck_cell run (DF6), and the netlist bench does as well. Sign-off's
bench was not run on the lanes' edit. The lanes' enables and the order of
the self-test's addresses are checked only at the macro pins of a netlist.
The stalls at indexes 255, 256, 511 and 0 and the new reset cases rely on
release 1.1's link and reset checks and were given no bad input of their
own. The four netlist edits of tests/cases/d512 now match the placed
netlist's format and were not run on the synthesis netlist again.
tests/marker and tests/timestamp take release 1.0's file list and were not
run on the derivative. In run DF5 the gap run and its bad input, the netlist
self-test bench, the bench on the synthesis netlist and sign-off's gatesim
were not run again. No RTL fault was found.
