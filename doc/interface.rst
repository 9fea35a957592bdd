Interface of tseq
=================

This is what a user of the trigger sequencer sees at its ports and registers.
The testbench and the reference model are written from this page and from
the specification (spec.rst). A cycle is a rising edge of ``clk`` unless a
ring cycle (a rising edge of ``ring_clk``) is named.

Ports
-----

==================  ===  =====  ========  ==================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  ==================================================
``clk``             in   1      \-        core clock, 7.0 ns (6.4 ns in the 156.25 MHz grade)
``rst_n``           in   1      \-        core reset, asserted low asynchronously
``smp_data``        in   256    clk       sample i, channel c at bit 32i+c, sample 0 oldest
``smp_valid``       in   1      clk       the cycle carries a group of eight samples
``cap_data``        out  288    clk       one buffer entry (see Capture entries)
``cap_valid``       out  1      clk       ``cap_data`` holds an entry
``cap_ready``       in   1      clk       the link takes the entry in this cycle
``trig_out``        out  1      clk       two-cycle pulse for the trigger (see Trigger output)
``trig_sample``     out  3      clk       sample position of the trigger, valid with ``trig_out``
``ring_clk``        in   1      \-        ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      \-        ring reset, asserted low asynchronously
``ring_in_data``    in   16     ring_clk  ring word from the previous node
``ring_in_valid``   in   1      ring_clk  ``ring_in_data`` holds a word
``ring_in_first``   in   1      ring_clk  the word is a frame's header
``ring_out_data``   out  16     ring_clk  ring word to the next node
``ring_out_valid``  out  1      ring_clk  ``ring_out_data`` holds a word
``ring_out_first``  out  1      ring_clk  the word is a frame's header
``scan_en``         in   1      \-        scan shift enable, 0 in functional use
``test_mode``       in   1      \-        scan test mode, 0 in functional use
``scan_in``         in   16     \-        scan chain inputs
``scan_out``        out  16     \-        scan chain outputs (held low before scan insertion)
==================  ===  =====  ========  ==================================================

The 156.25 MHz grade has the same ports, pins, protocols, registers and
latencies as release 1.1; only the period of ``clk`` differs (6.4 ns in
functional use and self-test, 40 ns in scan shift as before). The port
budgets outside the block keep their values in ns (integration.rst).

A transfer on the capture link takes place in a cycle in which ``cap_valid``
and ``cap_ready`` are both high. Once ``cap_valid`` is high it stays high,
with ``cap_data`` unchanged, until the transfer, except at a core reset.

Sequencer states
----------------

=========  ====  ================================================================
State      Code  Meaning
=========  ====  ================================================================
idle       0     stopped; configuration and maps may be written
acquiring  1     groups are processed, stored and searched for the trigger
flushing   2     the last entries are written to the buffer after a stop
draining   3     entries leave over the capture link, oldest first
testing    4     the memory self-test runs on all 13 macros
=========  ====  ================================================================

The sequencer leaves flushing for draining within 4 cycles, and draining for
idle once every entry has been transferred. It leaves testing for idle once the
self-test has finished or has been aborted.

Processing a group
------------------

The sequencer has ``N_STATES`` states (10 in this build, 10 to 16 by
parameter). A valid group in the acquiring state is processed as follows.
The state at the start of the first group after arm is the start state
(register START).

Event codes
  Matcher m (0 to 7) has, per channel c, the bits ``care``, ``level`` and
  ``edge``. Channel c of sample i matches when ``care`` is 0, or when
  ``x[i][c]`` equals ``level`` and, if ``edge`` is 1, ``x[i][c]`` differs from
  ``x[i-1][c]``. Bit m of the event code ``e[i]`` is 1 when all 32 channels
  match. ``x[-1]`` is sample 7 of the last group that had ``smp_valid`` high,
  in any state (it is 0 after a core reset).

States after each sample
  Lane i holds map ``M_i``: at entry ``e``, bits ``4s+3:4s`` give the next
  state from state s. With S the state at the start of the group,
  ``s[0] = M_0[e[0]][S]`` and ``s[i] = M_i[e[i]][s[i-1]]``. The action of
  sample i comes from the state ``s[i]``, reached after it. Map values must
  be below ``N_STATES``.

Actions
  Each state has a store, a trigger and a stop bit. The stop position is the
  first i whose ``s[i]`` has stop. Sample i is stored when ``s[i]`` has store
  and i is at or before the stop position. The trigger fires at the first i
  whose ``s[i]`` has trigger, if i is at or before the stop position and no
  trigger has fired since arm. The group with a stop is the last one processed.

Timeout
  The counter holds the number of groups that both started and ended in the
  present state S since S was entered. A group that starts and ends in S,
  with ``TIMEOUT[S]`` not 0 and the counter reaching ``TIMEOUT[S]`` with it,
  makes the next group start in ``TARGET[S]`` and clears the counter. A group
  that ends in another state clears the counter, and the next group starts in
  ``s[7]``. A timeout of 1 therefore moves on after the first whole group
  spent in S.

Timestamp
  The timestamp counts samples since arm, 48 bits, wrapping. The group with
  index g (0 for the first valid group processed after arm) has the timestamp
  8g, and its sample i has 8g + i.

Cycles with ``smp_valid`` low carry no samples. They change no state, counter,
timestamp or previous sample.

Trigger output
  ``trig_out`` is high for exactly two consecutive cycles for each trigger,
  and ``trig_sample`` equals the trigger's sample position in both.
  ``trig_sample`` is 0 whenever ``trig_out`` is low. The first edge that
  samples ``trig_out`` high is the 8th rising edge after the edge that
  captured the group at the west pins (the trigger latency is 8 cycles, and
  it is counted to this first cycle). A cross-trigger receiver that samples
  only every second core cycle therefore sees every trigger. From the
  assertion of ``rst_n`` both outputs are low, also in the middle of a pulse.

  Two triggers are always at least three cycles apart, so their pulses never
  overlap or touch. Only one trigger fires per arm, and arm is accepted only
  in idle, where ``acq`` is low and no group is processed. The last group
  that can fire is processed at least one cycle before idle is entered, and
  the first group after the next arm at least two cycles after the arm
  command is accepted. A re-arm right after a trigger still takes a stop or
  abort and a new arm, two ring accesses of many core cycles each.

  Release 1.0 (before ECO 1) drives ``trig_out`` for one cycle, with
  ``trig_sample`` valid in that cycle only. Its latency is the same.

  The 156.25 MHz grade behaves as release 1.1: a two-cycle pulse, 8 cycles
  of latency, cycles of 6.4 ns.

Capture entries
---------------

A processed group with at least one stored sample writes one entry into the
circular buffer of 256 entries. When the group index g lies more than
16,777,215 groups after the previous entry (or after 0, for the first entry),
a marker entry is written just before the group's entry.

==============  ===========================  ===================================================
``cap_data``    Group entry                  Marker entry
==============  ===========================  ===================================================
255:0           the group's eight samples,   47:0 the timestamp of the previous entry's
                as on ``smp_data``           group (0 for the first entry after arm),
                                             95:48 the timestamp 8g of the group whose
                                             entry follows, 255:96 zero
279:256         delta: g minus the group     0
                index of the previous
                entry, or g for the first;
                0 after a marker
287:280         valid mask, bit i for        0
                stored sample i
==============  ===========================  ===================================================

Every stored group thus takes one or two entries, so the buffer keeps at least
the newest 128 stored groups. With more than 256 entries written, the oldest
are overwritten. After a stop the buffer drains oldest first: the number of
entries is ``min(written, 256)``. Entry k of the drain is at buffer index
``(next - count + k) mod 256``, where next is the index that the next write
would have taken.

The entries can be dated from LAST_TIME, the timestamp of the newest group
entry, by going backwards: an entry's group lies ``delta`` groups after the
previous entry's. The group entry after a marker has delta 0, and the marker
gives the timestamp of the group before the gap (bits 47:0), so the chain goes
on across a gap of any length. Its bits 95:48 give the timestamp of the group
after the gap, so the entries can also be dated forwards from a marker.

For example, with group A stored at group index 1,000, nothing stored for
50,000,000 groups and group B stored at index 50,001,000, the buffer ends
with A, a marker holding 8,000 and 400,008,000, and B with delta 0.

Control ring
------------

Each node takes a word from ``ring_in_*`` and passes it to ``ring_out_*`` one
ring cycle later. Words of frames for other nodes pass unchanged. While
``ring_rst_n`` is low, and for two ring cycles after its release, the node
drives no valid word (``ring_out_valid`` and ``ring_out_first`` are low) and
drops the words that arrive.

Frames
  A frame is N + 11 words, numbered from 0. The header word has
  ``ring_in_first`` high. Idle ring cycles (``ring_in_valid`` low) may come
  between a frame's words and are not counted.

  ===========  ==============================  ==============================
  Words        Write frame                     Read frame
  ===========  ==============================  ==============================
  0            header                          header
  1            address                         address
  2 to N+1     data 0 to N-1                   pad
  N+2 to 9     pad                             pad
  10 to N+9    pad                             data 0 to N-1, filled by the node
  N+10         status, filled by the node      status, filled by the node
  ===========  ==============================  ==============================

  Both frames have 8 pad words: a write frame at words N+2 to N+9, a read
  frame at words 2 to 9.

  Header bits: 15:12 node number, 11:8 operation (1 read, 2 write),
  2:0 N, the number of data words (1 to 4). Bits 7:3 must be 0. The node number
  of tseq is the parameter ``NODE`` (0 in this build).

  A node takes a frame when the header names it. It passes every word of
  that frame on, and in place of the read data and status words it sends
  its own values. The data words form a 64-bit value, data 0 lowest, and a
  write of N words sets the upper 64 - 16N bits to 0.

  Address bits: 15 selects the space (0 register, 1 map). For a register,
  7:0 give its index and 14:8 are 0. For a map word, 10:8 give the lane and
  7:0 the entry, and 14:11 are 0.

Status word
  =====  ========  ===========================================================
  Code   Name      Meaning
  =====  ========  ===========================================================
  1      done      the access took place
  2      refused   not allowed in the present sequencer state, not executed
  3      retry     the handshake was busy or the core in reset, not executed
  4      error     bad header, address or command, or a request met a core
                   reset; not executed (see Resets)
  =====  ========  ===========================================================

  Bits 2:0 hold the code, bits 6:4 the sequencer state as the core saw it
  (0 for retry and for a header error), and the other bits are 0. Read data
  words are 0 unless the code is done.

Timing of a frame
  The node starts the access to the core after the last data word of a write,
  or after the address word of a read. A read frame carries its pad words
  ahead of its data words, so the access has ended before the data words
  reach the node, which fills them in place. Every word, read data included,
  leaves the node one ring cycle after it arrived, whatever the frame. The access takes at most 7 ring cycles,
  which the 8 pad words cover, so back-to-back frames never see retry for a
  busy handshake. A frame whose access starts while the previous one has not
  finished, or while the core is in reset, gets retry. So does a frame whose
  access would start within 3 ring cycles after the node leaves reset, two
  ``ring_clk`` edges after the release of ``ring_rst_n``, so that a late
  answer to a request cut by that reset is never taken for a new one.
  ``ring_clk`` runs at 40 ns; the frame timing and the retry window after a
  ring reset hold at that period.

Header errors
  An operation other than read or write, N of 0 or above 4, or a header with
  bits 7:3 not 0 gets error and no access. A header that arrives before the
  current frame's N + 11 words have passed ends that frame: it is passed on as received, no access is
  started for it if none has begun, and the new header is decoded.

Registers
---------

Every register is 64 bits wide. Unused bits read 0 and ignore writes,
except in COMMAND (see its row).

=====  ============  ====  =====================================================
Index  Name          Kind  Fields
=====  ============  ====  =====================================================
0x00   ID            RO    31:0 0x54534551, 39:32 ``N_STATES``
0x01   COMMAND       WO    0 arm, 1 stop, 2 abort, 3 self-test start. A value
                           other than 1, 2, 4 or 8 is an error. Reads 0
0x02   STATUS        RO    2:0 state, 3 triggered, 4 trigger entry lost,
                           8 self-test done, 9 self-test aborted,
                           28:16 self-test fail per macro, 40:32 entry count,
                           55:48 trigger entry
0x03   TRIG_TIME     RO    47:0 timestamp of the trigger sample, 50:48 its
                           sample position
0x04   LAST_TIME     RO    47:0 timestamp of the newest group entry
0x05   START         RW    3:0 start state
0x10+  MATCH_LC m    RW    m = 0 to 7 at 0x10 + 2m: 31:0 care, 63:32 level,
                           bit c for channel c
0x11+  MATCH_E m     RW    at 0x11 + 2m: 31:0 edge
0x40+  STATE s       RW    s = 0 to ``N_STATES`` - 1 at 0x40 + s: 23:0 timeout,
                           27:24 target, 32 store, 33 trigger, 34 stop
=====  ============  ====  =====================================================

Any other index is an error. The self-test fail bits are ordered map lanes
0 to 7, capture words 0 to 3, then the entry-word macro. Entry count and the
trigger fields are cleared at arm, follow the acquisition, and hold their
values from its end until the next arm.
Triggered is set when the trigger fires. The trigger entry is the buffer
index of the entry of the trigger's group, and trigger entry lost is 1 when
the trigger sample was not stored or its entry has been overwritten by a
later one. When the trigger's group has no entry at all, the trigger entry
reads 0 and trigger entry lost is 1. With up to 256 entries written the
drain starts at index 0; after a wrap the trigger's entry is found by dating
the drained entries against TRIG_TIME. LAST_TIME is 0 after arm until the
first group entry. Self-test done and aborted never read 1 together, and
the fail bits of an aborted run are kept. After a self-test all maps and the
buffer hold test data.

Map words are written and read at their lane and entry, and take no part in
processing until the next arm.

Outcome of each request
-----------------------

The table gives the status code of each access in each sequencer state.
An access is judged by the sequencer state of the cycle before its
execution, which its status word gives.

=====================  =======  =========  ========  ========  =======
Access                 idle     acquiring  flushing  draining  testing
=====================  =======  =========  ========  ========  =======
register read          done     done       done      done      done
configuration write    done     refused    refused   refused   refused
map write              done     refused    refused   refused   refused
map read               done     refused    refused   refused   refused
arm                    done     refused    refused   refused   refused
stop                   done     done       done      done      done
abort                  done     done       done      done      done
self-test start        done     refused    refused   refused   refused
=====================  =======  =========  ========  ========  =======

Their effects:

- arm clears the buffer (entry count 0, next write at index 0), the
  timestamp, the timeout counter, the trigger flags and fields, and loads
  the start state; it enters acquiring. Groups that reach the west pins
  within 10 cycles either side of the arm's execution may or may not be
  processed, so the user keeps ``smp_valid`` low then.
- stop in acquiring ends processing after the group being processed, if any;
  a group in flight behind it is not processed. Flushing and draining
  follow. Elsewhere it has no effect.
- abort in acquiring or flushing goes to idle without a drain. The groups
  already processed still write their entries, and the entry count includes
  them. In draining,
  no further entry is read; the entries already in the link stage (at most 4)
  are still transferred in order, and idle follows. An entry on ``cap_data``
  is never withdrawn, and the next arm starts with an empty link. In testing
  the self-test winds down through its guard cycles, sets aborted and goes to
  idle, unless the abort comes after the last test operation (see Memory
  self-test). In idle it has no effect.
- self-test start clears the self-test flags and enters testing.

A write to a read-only register, or to COMMAND with a value other than 1, 2,
4 or 8, is an error. The refused and error outcomes change nothing.

The stop action and a stop command in the same cycle give one stop. An abort
that meets a stop action in the same cycle wins.

Memory self-test
----------------

The self-test start command runs March C- on all 13 macros at once, first on
a solid and then on a checkerboard background, with one operation per cycle.
Every macro has 256 words and all are tested in step, so their number does
not change the length. A background takes 256 + 4 x 512 + 256 = 2,560
operations: one write per word in the first element, a read and a write per
word in each of the four middle elements and one read per word in the last.
The two backgrounds take 5,120.

The cycle in which the start command is executed is cycle 0.

================  ==============================================
Cycles            Self-test
================  ==============================================
1 and 2           guard, no operation
3 to 5,122        operation k (0 to 5,119) in cycle 3 + k
5,123 to 5,126    guard, no operation
5,127             done is set
5,128             the state reads idle
================  ==============================================

A whole run thus takes 5,127 cycles, 35.9 us at 7.0 ns and 32.8 us at
6.4 ns. An abort executed
in cycle n, counted in the same way, at most 5,122 (the cycle of the last
operation) makes no operation in cycle n; aborted is set in cycle n + 5 and
the state reads idle in n + 6. From cycle 5,123 on it no longer stops
anything, and the test ends with done in cycle 5,127. A read of STATUS
returns the flags of the cycle after its execution, so the first read to
show done is one executed in cycle 5,126.

Resets
------

``rst_n`` alone resets the whole core: the sequencer goes to idle, every
register and counter goes to 0 (START too), and ``cap_valid`` and ``trig_out``
fall. The contents of the maps and of the buffer are undefined after a core
reset, because a reset that is asserted while a macro is being written can
change any word of it. Every map must be written again before the next
arm. While it is low, and at the first two ``clk`` edges after its release,
no group is taken and no transfer is offered. The ring node keeps running:
frames for tseq get retry while the core is in reset as the node sees it,
except a header error, which gets error. A request that the core finds up in
the first cycle after its reset was raised before the reset, since the node
cannot raise a new one that early. It gets error and is not executed, even
where the core had executed it before the reset and the node had not yet
seen the acknowledge. A configuration write that took place before the reset
is undone by it.

``ring_rst_n`` alone resets the ring node only. Acquisition, draining and
the self-test go on. The node drives and drops words as Control ring says,
and after it leaves reset it decodes only from the next header word. A
request in flight is either executed once, with its own data, or not at
all, and never left pending: the core completes the handshake when the node
lets the request fall.

A reset pulse shorter than a clock period also resets in full, for either
reset. ``test_mode`` high bypasses both reset synchronizers, for scan.

Derivative with a 512-group capture buffer
------------------------------------------

The derivative (configuration ``tseq-d512``) has release 1.1's ports, pins
on its own edges, protocols, pipeline and latencies at 7.0 ns; its trigger
output is release 1.1's two-cycle pulse. Only what this section names
differs from the sections above.

Buffer
  The capture buffer holds 512 entries. Every stored group takes one or two
  entries, so the buffer keeps at least the newest 256 stored groups. With
  more than 512 entries written, the oldest are overwritten. After a stop the
  buffer drains oldest first: the number of entries is ``min(written, 512)``,
  and entry k of the drain is at buffer index ``(next - count + k) mod 512``,
  where next is the index that the next write would have taken. Entries,
  markers and the link are as in Capture entries.

Registers
  =====  ============  ====  ==================================================
  Index  Name          Kind  Fields that differ
  =====  ============  ====  ==================================================
  0x00   ID            RO    31:0 0x54534551, 39:32 ``N_STATES``,
                             49:40 buffer depth in entries, 512
  0x02   STATUS        RO    2:0 state, 3 triggered, 4 trigger entry lost,
                             8 self-test done, 9 self-test aborted,
                             28:16 self-test fail per macro, 41:32 entry
                             count (0 to 512), 56:48 trigger entry (0 to 511)
  =====  ============  ====  ==================================================

  Releases 1.0, 1.1 and 2.0 read 0 in ID bits 49:40 (their buffer holds 256
  entries), so software tells the derivative apart by that field. STATUS
  bit 41 and bit 56 are 0 in the releases, whose fields end at 40 and 55.
  The other bits of both registers read 0. The entry count saturates at 512;
  the trigger entry is the buffer index of the trigger group's entry, 0 to
  511, with the rules of Registers for trigger entry lost. With up to 512
  entries written the drain starts at index 0; after a wrap the trigger's
  entry is found by dating the drained entries against TRIG_TIME.

Memory self-test
  The self-test runs March C- on all 13 macros in step on one address
  counter of 9 bits, first on a solid and then on a checkerboard background,
  one operation per cycle, as in Memory self-test. Each element runs over
  addresses 0 to 511 (up) or 511 to 0 (down). The capture words and the
  entry word (512 words each) take an operation at every address; the map
  lanes (256 words) take one only at addresses 0 to 255, with their enables
  low at addresses 256 to 511, and the compare of a lane's read data is
  masked there, since the lane's output still holds its last read. The fail
  bits of the capture macros can thus be set at any address, those of the
  lanes only by a read at an address below 256. The checkerboard's parity is
  that of address bit 0, as before.

  A background takes 512 + 4 x 1,024 + 512 = 5,120 operations, and the two
  backgrounds 10,240. The cycle in which the start command is executed is
  cycle 0.

  ================  ==============================================
  Cycles            Self-test of the derivative
  ================  ==============================================
  1 and 2           guard, no operation
  3 to 10,242       operation k (0 to 10,239) in cycle 3 + k
  10,243 to 10,246  guard, no operation
  10,247            done is set
  10,248            the state reads idle
  ================  ==============================================

  A whole run thus takes 10,247 cycles, 71.7 us at 7.0 ns. An abort executed
  in cycle n at most 10,242 (the cycle of the last operation) makes no
  operation in cycle n; aborted is set in cycle n + 5 and the state reads
  idle in n + 6. From cycle 10,243 on it no longer stops anything, and the
  test ends with done in cycle 10,247. The first STATUS read to show done is one
  executed in cycle 10,246. Operation k of a background's element follows
  March C-: element 0 writes addresses 0 to 511 (operations 0 to 511),
  elements 1 and 2 read and then write each address upwards (512 to 1,535 and
  1,536 to 2,559), elements 3 and 4 downwards from 511 (2,560 to 3,583 and
  3,584 to 4,607), and element 5 reads addresses 0 to 511 (4,608 to 5,119);
  the checkerboard background's operations are numbered 5,120 on.

Resets
  As in Resets. The contents of all 13 macros are undefined after a core
  reset.
