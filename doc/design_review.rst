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
