Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has the failing case they
worked through, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring access takes about six ring cycles of four-phase handshake, but
       the ring delivers a word every cycle, so a second data word or a
       back-to-back frame overran the staging registers, and a write could
       not report a refusal.
     - serious
     - One access per frame, pad words covering the round trip, a status
       word filled in place (done, refused, retry, error), and retry for a
       frame that finds the handshake busy.
     - bench ``ring``: back-to-back write frames, a cut frame followed at
       once by a read that gets retry
   * - R2
     - With one stored event a second, 24-bit deltas forced filler entries
       every 117 ms and the buffer kept about 28 real groups.
     - serious
     - One marker entry per long gap with the group's 48-bit timestamp, so at
       least 128 stored groups remain.
     - unit bench tests/marker (16.8 million empty groups, then stored
       groups and a drain)
   * - R3
     - A core reset while the ring request was up left both sides waiting for
       each other.
     - serious
     - The core reset is synchronized into ``ring_clk``, no request is raised
       while it is low, and a request found up in the first cycle after the
       reset is answered with error.
     - bench ``core_reset``
   * - R4
     - During the self-test the sequencer looked idle, so map writes were
       lost and arm was accepted against the macro's enable rules.
     - serious
     - A testing state that refuses writes, arm and start, guard cycles
       around ``A_BIST_EN`` and an abort that sets a flag.
     - bench ``bist``
   * - R5
     - A node leaving its reset in mid-frame took a data word as a header.
     - serious
     - ``ring_in_first`` marks headers; after a reset the node decodes only
       from the next header, and an early header ends the current frame.
     - bench ``ring_reset``
   * - R6
     - Matchers banded by sample needed 960 wires across the west strip
       against 874 raw tracks.
     - serious
     - Matchers sliced by channel, west pins channel-major.
     - placement run's congestion map (runs/)
   * - R7
     - The 256x32 macro in the middle of the east spine left 3 to 29 um for
       about 465 wires.
     - serious
     - The 256x32 stands at the south end of the spine, pins north, and the
       capture macros at the south of the column.
     - placement run's congestion map (runs/)
   * - R8
     - The macro column nearly filled the core height, and a smaller
       ``N_STATES`` would shrink the outline below it.
     - serious
     - Channel width follows from the frozen outline (60 to 100 um), the
       column at least 40 um shorter than the core, no logic above or below.
     - floorplan check in CI (column height against the core)
   * - R9
     - Status pointed at a trigger entry that had been overwritten.
     - minor
     - Status gives the newest entry's timestamp and a flag for a trigger
       entry that was overwritten or never stored.
     - bench ``wrap``
   * - R10
     - Map read-back during acquisition competes with the lookups for the
       single port.
     - minor
     - Map reads are refused unless idle.
     - bench ``ring``
   * - R11
     - A marker held only the timestamp of the group after the gap, so the
       entries before a gap of more than 2^24 - 1 groups could not be dated
       back from LAST_TIME.
     - serious
     - The marker holds the timestamps of the groups on both sides of the
       gap, and the entry after it has delta 0.
     - unit bench tests/marker, and the bench's ``gap`` run on the whole
       block (16,777,217 empty groups in a wrapped buffer), both run by
       ``make marker``
   * - R12
     - A request that the core ran just before a core reset, whose
       acknowledge the node had not yet seen, was still up after the reset
       and could have been run again.
     - serious
     - A request found up in the first cycle after a core reset gets error
       and is not executed, even where it ran before the reset.
     - bench ``core_reset`` (arm met by a 35 ns reset at 24 offsets, then a
       read of STATUS)
   * - R13
     - A core reset asserted during a macro write can change any word, yet
       the maps were said to survive it.
     - serious
     - Map and buffer contents are undefined after a core reset, and every
       map is written again before the next arm.
     - bench ``core_reset`` (reset around map writes, all 2,048 map words
       loaded again, then an acquisition); the macros scrambled at each reset
       in the ``core_reset`` run of ``make marker``
   * - R14
     - The plan did not say whether an abort while draining with
       ``cap_ready`` low may withdraw the entry on ``cap_data``, or leave
       entries in the link for the next arm.
     - minor
     - Entries already in the link stage (at most 4) are still transferred
       in order before idle, an offered entry is never withdrawn, and the
       next arm starts with an empty link.
     - bench ``drain`` (aborts at six points of a stalled drain)
   * - R15
     - The plan did not say that read data keep the ring's one-cycle
       latency, so a node could have held words back to wait for a slow
       answer.
     - minor
     - Eight pad words come ahead of the read data, and every word leaves
       the node one ring cycle after it arrived.
     - bench ``ring`` (reads of 1 to 4 words back to back, between other
       nodes' frames, and map reads)

Review of the 156.25 MHz grade
------------------------------

A review of the grade's budgets, modes and limits, given the requirements,
the plan with its speed-grade section and the release records, found four
faults. Runs are those of runs/grade156.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lane 3's address path (+0.044 ns at 7.0 ns) and its read (+0.891 ns)
       share one SRAM clock; at 6.4 ns their sum is -0.265 ns, so moving
       the clock cannot close both, and the release's balancing would have
       moved it 0.856 ns later and left the read at -0.565 ns.
     - serious
     - The grade's flow takes the gain from repair of the address paths
       (a placement aim of 1.2 ns, then 0.6 ns at the tree and on the
       global routes), no SRAM clock comes later than the tree gives it,
       and a clock moves earlier only where a side keeps under 0.3 ns at
       the tree and both sides together keep both margins. The event-code
       paths were judged at placement.
     - placement trials GP1 to GP9 (every lane's address gains over
       0.56 ns from an aim of 0.9 ns); the tree stage's log of G2 (which
       clocks moved and why)
   * - S2
     - Repairing to the margin in the shared flow would add a round to
       release 1.0's build, change its final database and with it ECO 1's
       base.
     - serious
     - Every grade setting is in files only the grade's build reads
       (flow/grade156.tcl, its SDCs, build/tseq156, signoff/tseq-156.toml);
       each hook in the release's scripts defaults to the release's
       behaviour; ``make signoff`` compares both releases' netlists and
       final DEF with W8's before it builds the grade.
     - run C1 (releases 1.0 and 1.1 byte for byte after the hooks);
       ``make layouts-unchanged`` in ``make signoff``, failing on a bad
       list
   * - S3
     - A register stage inside the event tree makes the trigger latency 9
       cycles, which is not a drop-in.
     - serious
     - The grade keeps release 1.1's RTL and its latency of exactly 8
       cycles; no RTL step was needed, since the event-code paths gained
       the 0.56 ns at placement.
     - the locked bench at 6.4 ns (``make function-156``: latency 8)
   * - S4
     - The chip balances the block's clock pin to release 1.1's mean
       insertion, and ``smp_data`` keeps 0.19 ns of hold against it at
       fast; a tree 0.2 ns earlier or later breaks the drop-in.
     - minor
     - The grade keeps the tree that its layout gives, and
       doc/integration.rst gives its mean insertion at each corner and
       the hold of ``smp_data`` against it, for the chip to balance to.
       Delay cells at the root (run G3) could only add latency, and G3's
       own tree came out 0.45 ns later than G2's.
     - sign-off's clocks check of the grade (run G2E);
       doc/integration.rst, 156.25 MHz grade
   * - S5
     - At 6.4 ns two bench runs no longer caught mutants 1 and 23 (slice
       2's edge term and an edge-write decode); the runs that caught them
       instead had seeds chosen after the two survived.
     - minor
     - A directed case at the end of the matchers run exercises every
       slice's edge term at every channel and sample position and every
       MATCH_E decode, with nothing drawn at random, and the grade runs the
       release's run list again.
     - runs M3 (without the case: 25 of 30) and M4 (with it: 27 of 30 and
       20 of 20 control in releases 1.0, 1.1 and 2.0; runs/bench-edges.rst)

Review of the 512-group capture derivative
------------------------------------------

A review of the derivative's reads, floorplan, self-test, power and register
fields against the macros' Liberty and LEF, given the requirements, the plan
with its derivative section and the earlier findings, found three faults.
Runs are those of runs/d512.rst and runs/d512-closure.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At slow the 512x64 takes 6.48 ns to ``A_DOUT`` at the budget's slew
       and load, 1.27 ns more than the 256x64. From a balanced clock the
       capture read misses by 0.6 to 0.8 ns once the scan flop's setup,
       its wire and the skew are counted, and the self-test's compares
       read the same pins.
     - serious
     - The read and compare register is a bare flop on ``A_DOUT`` behind
       its own clock gate, with the backlog in a register of its own. The
       five capture clocks are planned 0.8 ns ahead of the registers'
       mean and the read registers' clock gate 0.4 ns behind it, modelled
       as latencies at placement; the capture macros leave the tree and
       get a branch of their own from the clock port after it
       (flow/d512_clocks.tcl; the first pass took an earlier net of their
       branch, planned 1.0 ns early); each SRAM's read and input slack and
       clock arrival are reported after the tree.
     - DT1 (flow/sram_clocks.tcl after the tree); DT5 (every capture macro
       within 0.12 ns of its plan at the tree, reads +0.15 ns or more);
       DW3 (sign-off's timing of the routed layout; DK1: reads +0.17 to
       +0.39 ns at slow)
   * - D2
     - The taller column moves the lanes 105 to 189 um north of the
       slices, which would cost release 1.0's worst path about 0.3 ns.
     - serious
     - The derivative's flow starts from the grade's settings (placement
       repair aiming 1.2 ns past zero, 0.6 ns at the tree and on the
       global routes, 0.05 ns on the extracted wires, a timing ECO), and
       the event-code paths are judged at placement.
     - placement trials DP1 to DP5 (every lane's address +1.25 ns or more
       at placement in DP5, against +0.93 ns in release 1.0's placement)
   * - D3
     - At addresses 256 to 511 the lanes take no self-test operation and
       hold their last read, so one shared compare flags a good chip.
     - minor
     - The lanes have enables of their own, low at addresses 256 to 511,
       and their compares are masked there by a tag carried down the
       compare pipeline; the interface's cycle table shows it.
     - the derivative's bench (``selftest`` run: a good chip passes, a
       stuck bit above address 255 is caught); the self-test bench of its
       placed and final netlists (``make d512-checks``, own checks of DW1)
