Lilyturf-ARE slice verification plan
====================================

The slice is verified at its ports against a reference model written in
Python from the specification. The model computes every result beat and every
ring word that leaves the slice, LFSR draws included, and a generator turns
directed and random stimulus into case files. The testbench
(``tb/are_slice_tb.sv``) plays one case file a run, drives both streams and
the ring, and checks what leaves the slice in order, bit for bit.

Reference model
---------------

``model/are_model.py`` follows the specification section by section: element
unpack, the ``tkeep`` rules with start offset and zero fill, the block state,
accumulation with 7 guard bits and truncation, the stored-sum shift, completion
at a count that reaches or passes the peer count, requantization with the E8M0
scale, stochastic rounding, saturation and E4M3 encoding, and the 8 Galois
LFSRs with seed load and zero replacement, lane i rounding elements i, i+8,
i+16 and i+24 with four consecutive draws. It uses the Python standard library
only.

The model works at transaction level. ``Slice.packet`` takes the beats of one
packet and returns the results that complete, in order. ``RingNode.word``
returns the word that leaves the node for one word taken from ``ring_in`` and
applies its effect on the registers. A word that the node does not execute
leaves with its hop decremented modulo 64, so a refused command or one to an
unknown address leaves with hop 63. A COMMIT or a status clear leaves a
transfer pending in the model until ``settle`` is called, which stands for the
handshake running to its end. The cases are built so that the slice's own
timing, which the specification leaves free, cannot change what the model
predicts (see Case construction).

The model is checked by ``model/test_model.py``, with values worked out by
hand from the specification and with properties against exact arithmetic:

.. list-table::
   :header-rows: 1

   * - Check
     - Value
   * - 32 elements of BF16 1.0 from one peer
     - sum 2^22 at E = 127, scale 119, every element 256 (0x78)
   * - 1.0625 beside 1.0, first draw of seed 0xACE1
     - 272 lies between 256 and 288, the draw 0xC4 rounds it up to 0x79
   * - LFSR from 0xACE1
     - states E270, 7138, 389C, 1C4E, 0E27, B313, ED89, C2C4, first draw 0xC4
   * - LFSR from 1
     - first draw 0x68, period 65535, never zero
   * - seed 0
     - loads 0xACE1
   * - 1.0625 throughout, eight different seeds, three blocks
     - element 8r+i rounds up exactly when draw r of lane i (counting from the
       block's first) is 0x80 or more
   * - a zero block and an error block
     - each advances every LFSR by four draws
   * - SEED7 and addresses 0x18 and 0x1F
     - SEED7 at 0x17 loads lane 7, 0x18 and 0x1F leave with done clear and
       hop 63, and a configuration of 16 seeds is refused
   * - 1.9921875 beside 1.0
     - 510 saturates to 448 (0x7E, 0xFE negative) for any draw
   * - 1.0 then 2^10 from two peers
     - stored sum shifted by 10, sum 2^22 + 2^12, scale 129
   * - -1.0 then 2^40
     - shift limited to 31 leaves -1
   * - 2^-99 and its negation beside 2^-120, from two peers
     - sum 2 at E = 28, p + E - 30 = -1, scale clamped to 0, element 128 (0x70)
   * - largest FP32 value of both signs from 128 peers
     - sums of 2^30 - 2^14 in magnitude, scale 253, every element saturates
   * - random sums and draws
     - every element is one of the two E4M3 neighbours of the exact value,
       the floor for a draw of 0, and the largest lands in [256, 448]
   * - random contributions
     - the sum stays within 2 units a peer of the exact sum
   * - unknown addresses, COMMIT during a load, STATUS write during a clear
     - the word leaves with done clear and hop 63, and passes the next 63
       nodes of a chain without being executed
   * - REVISION, in release 2.1's model (``Ring.test_revision``)
     - a read at hop 0 leaves with done set and 0x0201, reads at hops 1, 2
       and 63 leave with the hop decremented, a done word passes unchanged,
       writes at hop 0 leave with hop 63 and one at hop 4 with hop 3, and
       afterwards every register, the holding register and the load count
       are as before

Case files
----------

``model/gen_cases.py`` writes ``tests/cases/NAME.txt`` with fixed seeds, so
every run of it gives the same files. Each file starts with a comment line
saying that it was generated. Lines starting with ``#`` are comments, fields
are separated by one space, and hex fields carry no prefix.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Meaning
   * - ``IN <tuser:2> <tlast:1> <tkeep:8> <tdata:64>``
     - queue one ``s_axis`` beat
   * - ``OUT <tuser:4> <tdata:64>``
     - expect the next ``m_axis`` result
   * - ``RING <word:8>``
     - queue one ring word, driven for one ``ring_clk`` cycle
   * - ``RINGOUT <word:8>``
     - expect the next word at ``ring_out``
   * - ``RINGMAY <word:8>``
     - expect the next word at ``ring_out`` unless it was lost in a ring reset
   * - ``VALID <percent>``, ``READY <percent>``
     - probability of ``s_axis_tvalid`` while beats are queued, and of
       ``m_axis_tready``, from now on
   * - ``WAIT <cycles>``
     - let this many ``clk`` cycles pass while queued traffic flows
   * - ``SYNC``
     - wait until every queued beat and word has been driven and every
       ``OUT`` and ``RINGOUT`` has been seen, then 20 quiet ``clk`` cycles
   * - ``RESET <c|r|b> <cycles> [busy]``
     - assert ``rst_n``, ``ring_rst_n`` or both for this many cycles of
       their own clocks, then release. With ``busy`` the reset must meet
       rows in the lanes (see Accumulator macro checks).
   * - ``FIGURE <name> start``, ``FIGURE <name> stop <blocks> [<limit>]``
     - bracket a throughput figure over the stated number of blocks, with an
       optional upper limit in cycles a block
   * - ``LATENCY <cycles>``
     - the next ``IN`` starts a single-block packet whose result must be
       valid exactly this many cycles after its last beat is accepted
   * - ``NOTE <text>``
     - printed by the testbench

``RINGMAY``, the block count of ``FIGURE ... stop`` and its limit, and
``busy`` on ``RESET`` extend the format shared by the generator and the
testbench. A word seen at
``ring_out`` is compared with the expected words in order: leading
``RINGMAY`` words that differ from it are dropped as lost, and it must then
equal the next expected word. ``RINGMAY`` words still unmatched at a ``SYNC`` are dropped. A word that
must be lost has no expected word at all, so seeing it fails the run. The
generator checks that the words of such a stretch can be told apart.

``FIGURE`` reports cycles from the first beat accepted after ``start`` to the
last result taken before ``stop``, divided by the blocks contributed, which
is the number that ``stop`` gives. The testbench prints it as
``FIGURE <name> <value>``, followed by the simulation times of the first beat
and the last result as ``<name>_start_ns`` and ``<name>_stop_ns``.

The limit on ``stop`` is optional and is a decimal number of cycles a block.
A figure above it fails the run, while a figure without a limit is only
reported. In ``same_slot`` every part but FP32 at offset 5 carries the
specification's limit of 5. An FP32 block at a nonzero offset takes five
beats, and the figure counts the last result's latency of 14 cycles once over
the part's 16 blocks, so that part is held to 5 + 13/16 = 5.8125, the least
that a slice without a bubble can give. The two workload figures carry none in their
cases, because sign-off holds them to 5 as goals.

The cases rely on these testbench rules:

* At power-up ``ring_rst_n`` is held for 8 ``ring_clk`` cycles and ``rst_n``
  for 32 ``clk`` cycles, both from the start, so ``rst_n`` is released after
  ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles. The first record is
  played after both have been released.
* Records are played in zero time, except ``WAIT``, ``SYNC`` and ``RESET``,
  and ``RESET`` returns after the release. ``OUT`` records follow the ``IN``
  records of the packet that completes them, before the next ``IN`` record,
  and a packet holds at most 64 blocks. The slots of its ``OUT`` records
  therefore name the blocks of the packet that complete, which the
  accumulate span check needs.
* Consecutive ``RING`` words are driven in consecutive ``ring_clk`` cycles,
  and the driver goes on driving while ``ring_rst_n`` is asserted, since the
  ring has no ready.
* A ``c`` or ``b`` reset drops the queued beats not yet taken, and is never
  played with a result still expected.
* ``m_axis_tlast`` is compared with ``m_axis_tvalid`` at every ``clk`` edge of
  every run.

Latency and accumulate span
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification puts the result of a single-peer block into an empty
pipeline on ``m_axis`` at L+13, where L is the cycle in which its last beat
sits in the port register, and L = c+1 for a last beat accepted in cycle c.
The beat is accepted at the rising edge that ends cycle c, the port register
holds it in cycle c+1, and the result is first valid in cycle c+14. A
testbench that samples at rising edges sees the acceptance at one edge and
``m_axis_tvalid`` first high exactly 14 edges later, so the cases write
``LATENCY 14``. This holds for a whole block in both formats and at every
offset, because L counts from the last beat. A block that ends a short
packet is later by the beats that fill it, and no ``LATENCY`` record is
written for one.

The accumulate span is held on every block of every run, whether the block
completes or is only accumulated. The testbench takes the beats of each block
at the port and its accumulator accesses from its model of the macros (see
Accumulator macro checks). The model opens an issue of slot s at the first
read of an even word 2s, in the block's scan cycle t, and closes it once every
macro has written the high half of word 2s+1, in the cycle W of the block's
last accumulator write. Issues are matched in order with the blocks taken at
the port. An issue of another slot, at fewer than eight macros or with no
block taken fails the run, and a ``SYNC`` also waits until every block taken
has been written.

The blocks of a packet follow from its ``tkeep`` and its format, which the
testbench takes from the last COMMIT seen executed at ``ring_out`` before the
packet's first beat. The case construction rules make it the loaded format. A
block's first beat holds its first payload halfword. Its last beat holds its
last halfword or, for a short block, ends the packet. With n beats from
the first to the last, and L the cycle in which the last one is in P0, the
testbench measures

.. code-block:: text

   span = (n - 1) + (W - L) - h

The specification defines the span for a block whose beats arrive in
consecutive cycles and which is issued in its first possible scan cycle. For
such a block n - 1 + W - L is the distance from its first beat in P0 to W,
and h is 0, so the measure is the specification's span. The other blocks are
measured as if they had met both conditions:

* A block whose beats were not accepted in consecutive cycles, because
  ``s_axis_tvalid`` or ``s_axis_tready`` was low between them (a full row
  buffer holds ``s_axis_tready`` low), is measured from n - 1 cycles before
  L. The gaps at the port are not counted.
* A block that waited at the scan stage has h taken off, the number of
  cycles from L+2 to the earlier of its scan cycle and its first possible
  scan cycle. The first possible scan cycle is the latest of these:

  * L+2, the scan cycle of the specification's schedule,
  * four cycles after the previous block's scan cycle (issue spacing),
  * for a block that completes, two cycles after the cycle in which the
    result that frees its credit was taken. With eight credits, the k-th
    completing block issued since the last ``clk`` reset takes the credit
    of the (k-8)-th, and the two cycles allow for the registered return.

Cycles by which a block is scanned after its first possible cycle stay in
its span. A register stage added ahead of the scan stage therefore lengthens
the span of every block that was not held. A block completes when an ``OUT``
record of its packet names its slot, and a completing block issued while
all eight credits are held fails the run. A span above 12, the
specification's limit, fails the run.

The realigner emits the zero fill of a short block after its last beat, so a
short block is scanned after L+2 without being held. Those cycles stay in its
span. The testbench prints a note for every block scanned after its first
possible cycle. In the bench check these were 20 short blocks (9 in
``offsets`` and 11 in ``keep``) with spans of 8 to 11 cycles, and no whole
block. None is longer than a whole block at the same offset, except a short
block ended by a null last beat, which waits one more beat for the end of
its packet (9 cycles in BF16 and 11 in FP32 at offset 0, against 8 and 10).

At the end of each run the testbench prints the number of blocks measured,
those with gaps at the port, those held at the scan stage and those held for
a credit, and the longest span in each format as ``FIGURE
bf16_accumulate_cycles`` and ``FIGURE fp32_accumulate_cycles``.

.. list-table:: Accumulate spans in the bench check (``signoff run --only bench``)
   :header-rows: 1

   * - Run
     - Blocks
     - Gaps at the port
     - Held at the scan stage (for a credit)
     - Longest BF16, FP32 (cycles)
   * - ``workload_bf16``
     - 1,024
     - 756
     - 1,023 (0)
     - 9, none
   * - ``workload_fp32``
     - 512
     - 0
     - 0 (0)
     - none, 11
   * - ``offsets``
     - 193
     - 58
     - 101 (0)
     - 9, 11
   * - ``values``
     - 1,982
     - 1,047
     - 1,437 (0)
     - 9, 11
   * - ``backpressure``
     - 292
     - 173
     - 233 (7)
     - 9, 11
   * - ``same_slot``
     - 320
     - 27
     - 267 (0)
     - 9, 11
   * - ``config``
     - 112
     - 26
     - 65 (0)
     - 9, 11
   * - ``resets``
     - 603
     - 98
     - 327 (0)
     - 9, 11
   * - ``ring``
     - 7
     - 0
     - 2 (0)
     - 9, 11
   * - ``latency``
     - 13
     - 0
     - 0 (0)
     - 9, 11
   * - ``keep``
     - 28
     - 9
     - 15 (0)
     - 9, 11
   * - ``error_zero``
     - 244
     - 123
     - 115 (0)
     - 9, 11

The table is from the bench on the RTL and cases of commit ea15090. Its
rows for the eleven runs of release 1.0 are those that release 1.0's RTL
gave.

A ``LATENCY`` block is also held to the exact schedule. The testbench prints
its span on a line of its own and fails a last write in any cycle other than
L+7. Its span is held to one whole packet of one block: exactly four writes
in each of the eight macros between the first beat and the close of the
span, and none after it up to the result. The exact latency check also
catches a stage added anywhere between the port register and the result.

.. code-block:: text

   NOTE accumulate span LATENCY line 108, FP32 at offset 5: 5 beats in P0 from
   cycle 750 to 754, last accumulator write in cycle 761, 11 cycles

.. list-table:: Accumulate spans of the ``latency`` run
   :header-rows: 1

   * - Format and offset
     - Span (cycles)
   * - BF16, offset 0
     - 8
   * - BF16, offsets 1, 7, 8 and 14
     - 9
   * - FP32, offset 0
     - 10
   * - FP32, offsets 1, 2, 5, 8 and 15
     - 11

Accumulator macro checks
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's model of ``fakeregfile_128x64`` (``tb/fakeregfile_128x64.v``)
checks the ports of each of the eight macros at every rising edge of ``clk``,
in every run. Outside the resets it asserts the two accumulator rules of the
specification. Under the specification's schedule an issued block reads each
of its two words in two successive cycles c and c+1 and writes the low half of
that word at c+2 and the high half at c+3. The model therefore checks that:

* a read at c is followed by a read of the same word at c+1,
* the word's low half is written at c+2 and its high half at c+3, each with
  the write mask on that half alone,
* no other read of the word falls in cycles c to c+3, so a row is read only
  after the previous block of its slot wrote it, and no word is read and
  written in one cycle,
* every write belongs to such a pair of reads.

A run fails unless the model finds exactly eight macros and, when results
were checked, sees writes, so the checks cannot pass by seeing nothing. The
model also records every block issue and the last write of each, for the
accumulate span check.

The reset check follows the specification's rule that the memories see no
access from the second rising edge of ``clk`` after the ``rst_n``
synchronizer output falls until it rises again. The testbench takes this
window from the ``rst_n`` port alone. The synchronizer output falls with
``rst_n`` and rises at the second rising edge after ``rst_n`` is released, so
the window runs from the second edge after ``rst_n`` falls to the second
edge after it rises, both included. At every edge in it, read and write
enable must both be 0 at every macro. The power-up reset is checked in the
same way.

The check shows a fault only if the reset meets rows in the lanes. A row read
at the last edge before ``rst_n`` falls is in its align stage at the first
edge of the reset and would be written at the second. The testbench prints
every ``rst_n`` reset with the note "with rows in flight" when some macro was
read at that edge, and fails a ``RESET ... busy`` that was not. In the
``resets`` run of the bench check (``signoff run --only bench``), 63 of the 508
``rst_n`` resets after power-up meet rows in flight, and 57 of them are marked
``busy``. Every kind of ``clk`` reset in the run meets rows at least once, at
both lengths. The six resets of the ``rst_n`` sweep at 22 to 27 cycles after
its COMMIT meet rows in that run without the mark, because their filler is
taken only after the load, whose end the crossing sets.

The 428 resets of the two sweeps across a load from one peer (see Resets
across a load) meet no rows, because their traffic is offered only after the
last reset. The other 17 resets that meet no rows are quiet by design. They
are the ``rst_n`` sweep at 8 to 21 cycles after its COMMIT and both resets at
6, 14 and 22 cycles after a COMMIT, and they are there to meet the stages of a
load handshake that runs as it would without traffic. The load waits until the
realigner, row buffer, lanes and requantizer are empty (specification,
Configuration). Rows in the lanes at these cycles would have to come from a
packet taken before the load request crossed, and that packet would hold the
load until the lanes drained, so the reset would meet the load waiting instead
of the stage that the sweep is after. A packet offered once the request has
crossed is taken only after the load, so none of its beats can reach the lanes
before the handshake has been met. In the ``resets`` run such a filler first
puts rows in flight at a reset 22 cycles after the COMMIT.

Each of the 17 has a busy counterpart at the same distance from its COMMIT,
with a filler offered 12 cycles before the COMMIT: ``rst_n`` at 8 to 21 cycles
and both resets at 6, 14 and 22 cycles, each meeting a load that waits for
the filler with rows in every lane.

Case construction
~~~~~~~~~~~~~~~~~

The specification leaves the length of each crossing free. The generator
therefore keeps every checked outcome independent of it:

* After a COMMIT the case waits for its ``RINGOUT``, then 120 ``clk``
  cycles, before any traffic, STATUS read or further COMMIT, so the load and
  its handshake have ended. Traffic queued before a COMMIT that is meant to
  meet it runs for more than 100 cycles past it.
* A COMMIT or a STATUS write is sent only after a ``SYNC``, unless the case
  means it to meet the traffic queued before it.
* A STATUS read follows a ``SYNC`` and 60 cycles, because bits 8 to 11 reach
  STATUS up to four ``ring_clk`` edges after they are set. A STATUS clear is followed by
  a ``SYNC`` and 120 cycles.
* After a ``clk`` reset the reload handshake is still running, so no COMMIT
  or STATUS write follows before a ``SYNC`` and 120 cycles. Results that
  needed the reload end this wait early, because the handshake is over by
  the time they are out.
* After a ring reset the first four words are ``RINGMAY``, since the node
  leaves reset two or three cycles after the release. Words that must be lost
  are driven in cycles 5 to 10 of a 16-cycle ring reset.
* Traffic in flight at a ``clk`` reset never completes a block (the peer
  count is above the contributions sent), so no result is pending.
* Filler traffic keeps rows in the lanes at a ``clk`` reset. It is one packet
  of 16 blocks at offset 0, sent to empty slots with a peer count of at least
  2, and the reset drops it. Under the specification's schedule its first
  block is read from L+2, 6 cycles after the first beat is taken in FP32 and 4
  in BF16, and at one block every four cycles the reads then fill every
  cycle. A reset at least 12 cycles after the packet is offered is therefore
  marked ``busy``. A status clear may
  meet the filler, because it sets no sticky bit.
* Ahead of each status clear that a ``clk`` reset meets, every error packet
  (NaN, short packet, ``tkeep`` pair 01) shares its block with one clean
  contribution, first or second in turn. The peer count of 2 completes the
  block, so every error packet has its result checked before the clear.
* Where a reset meets a load, the filler is offered 16 cycles after the
  COMMIT. The load request has then crossed, so the port takes the filler only
  after the load and the handshake runs as it would without traffic. Resets
  from 28 cycles after the COMMIT are marked ``busy``.
* Where a reset is meant to meet a load held by traffic, the filler is
  offered 12 cycles before the COMMIT, which is sent against it. The port
  takes the filler at once, the load waits for it, and the reset falls while
  it streams, so no load has taken place and the reload after the reset
  takes the new configuration. These resets are marked ``busy``.
* In the ``rst_n`` sweep the COMMIT is queued at least 8 ``clk`` cycles
  before ``rst_n`` is asserted. The testbench drives it within one
  ``ring_clk`` cycle and the node takes it in the next, so it is always
  executed, and the outcome is the new configuration whichever stage of the
  handshake the reset meets.
* A ring reset during a load leaves either configuration in the ``clk``
  domain, so after it no traffic is sent until a fresh COMMIT has loaded, and
  all slots are empty at that time.
* With both resets asserted for 4 cycles, the ``clk`` side leaves reset
  first and can reload the old holding register before the synchronized ring
  reset marks it invalid. A case then either loads a new configuration before
  any traffic, or keeps the committed configuration equal to the one
  committed after the reset and counts the LFSR states as unknown until one
  more load. ``RESET b 32`` keeps the power-up order instead, because
  ``ring_rst_n`` has then been low for 4 ``ring_clk`` cycles when ``rst_n``
  is released. The ``clk`` side stays unloaded, and beats offered after it
  wait for the next COMMIT.
* Words meant to meet a load or a clear handshake are driven in the
  ``ring_clk`` cycles right after the word that starts it. Its acknowledge
  passes a two-stage synchronizer in each direction, so a load sets
  ``loaded`` no earlier than the third cycle after its COMMIT, and either
  handshake is still in progress four cycles after it started.
* A status clear against new errors is checked with errors that go on for
  more than 100 cycles after the clear, so the bit ends set.

Runs
----

The testbench runs twelve cases, each with ``+test=NAME``. Cycle counts are
the generator's estimates, with the beats at one a cycle and the issue at one
block every four cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - clk cycles
   * - ``workload_bf16``
     - Two chunks of 64 blocks from 8 peers in BF16, one packet a peer at
       offsets 0, 1, 3, 7, 8, 12 and 15, start slots spread round the
       ring, Gaussian values around exponents 101 to 138, ``READY`` and
       ``VALID`` 100. ``FIGURE bf16_cycles_per_block`` over 1,024 blocks.
       This run gives the activity for power.
     - 4,300
   * - ``workload_fp32``
     - One chunk of 64 blocks from 8 peers in FP32 at offsets 0, 2, 5, 8,
       11 and 15. ``FIGURE fp32_cycles_per_block`` over 512 blocks.
     - 2,300
   * - ``offsets``
     - All 16 start offsets in both formats with packets of one to three
       blocks, blocks that share a beat, short packets of 1 to 125
       halfwords (odd counts in FP32), two peers at different offsets on one
       slot. Null halfwords carry random data, NaN and Inf patterns.
     - 2,300
   * - ``values``
     - Exponent growth and decay between peers, stored-sum shifts of 30, 31
       and 35 over negative sums, element distances 22 and 23, NaN, signalling
       NaN and both infinities, subnormals, signed zeros, exact and near
       cancellation, saturation, exponents 1 and 254, peer counts 1, 3, 4,
       65 and 128. The scale clamp at 0 is met at block exponents 22 to 32
       with the largest sum at every bit from 0 up to p + E - 30 = 3, in both
       formats, and by sums that are a single power of two from 2^0 to 2^29
       at exponents 28 to 30. At E = 254 the largest sums lead at bits 29 and
       28 (scales 253 and 252), with saturation of both signs.
     - 10,400
   * - ``backpressure``
     - ``READY`` 0 while 32 blocks complete, random ``READY`` and ``VALID``
       from 10% to 100%, ``READY`` toggled in stretches of 1 to 150 cycles,
       the same in FP32.
     - 2,300
   * - ``same_slot``
     - One-block BF16 packets to one slot from 8 peers in turn, at offset 0
       and at nonzero offsets, two slots in alternation, 4-block packets from
       4 peers to slots 0 to 3 and 62 to 1 and to the overlapping runs that
       start at slots 30 to 33, a packet at slot 62 behind a full chunk, and
       FP32 one-block packets to one slot at offsets 0 and 5. Each part prints
       its cycles a block, and every part but FP32 at offset 5 is held to 5.
       At that offset an FP32 block takes five beats, so the input alone sets
       five cycles a block and the figure is reported only.
     - 2,300
   * - ``config``
     - Peer count 8 to 4 over a slot at count 6, peer count 4 to 3 over a slot
       at count 3, a load that meets a streaming FP32 packet with a BF16
       packet behind it, register writes without COMMIT, five seed loads
       (random, all zero, all 0xACE1, three zero lanes, the same lanes at
       0xACE1) with equal results where the seeds are equivalent.
     - 3,900
   * - ``resets``
     - Beats offered before the first load, each reset alone in mid-traffic
       at 4 cycles with the first access as it ends, the reload after every
       ``clk`` reset, ``nan_inf`` kept through a ring reset, both together,
       both in the power-up order with a ring reset alone behind them,
       ``rst_n`` in a stream of BF16 blocks at four successive cycles, so
       that each row of a block is in the align stage as it falls,
       ``rst_n`` at each of 40 successive cycles after a COMMIT,
       ``ring_rst_n`` at every other cycle of 25, both at 5 points,
       ``rst_n`` at 8 to 21 cycles and both at 6, 14 and 22 cycles after a
       COMMIT whose load waits for traffic, and ``rst_n`` and ``ring_rst_n``
       during a status clear, after error packets whose results are checked.
       Filler traffic keeps rows in the lanes at most ``clk`` resets.
       From one peer loaded and idle, a COMMIT of two peers met by one
       4-cycle ``rst_n`` 3 to 69 cycles after its ``RING`` record, in four
       passes, or by two 4-cycle resets 10 to 25 cycles apart, the first 4,
       12, 20, 28 or 36 cycles after the record, each step with 8 results
       and STATUS checked (see Resets across a load).
     - 167,900
   * - ``ring``
     - Hop counts 1 to 63, done words with every field, unknown addresses
       (0x18 and 0x1F among them), SEED0 to SEED7 and the other register
       field widths, STATUS read-only bits, COMMIT refused during a
       load, STATUS writes during a load (``loaded`` cleared and set again by
       the load, no clear handshake without bits 11 to 8, then one started
       and a STATUS write refused), status clears against new errors and a
       refused STATUS write, a ring reset while words pass, commands lost in
       a node in reset. In release 2.1's patched copy the case goes on with
       the REVISION steps (section "REVISION register of release 2.1").
     - 4,200
   * - ``latency``
     - Single-peer one-block packets, each alone in an empty pipeline, in
       BF16 at offsets 0, 1, 7, 8 and 14 and in FP32 at offsets 0, 1, 2, 5,
       8 and 15, each checked with ``LATENCY 14`` and its last accumulator
       write at L+7.
     - 1,100
   * - ``keep``
     - ``tkeep`` pairs 01 and 10, null halfwords inside the payload, a null
       first beat, a null last beat, empty packets, each followed by a good
       packet at another offset, in both formats, with STATUS checked.
       Empty packets alone set ``keep_error`` without ``short_packet``.
       A null last beat after payloads of 16 halfwords at offset 0, 7 at
       offset 9, 27 at offset 5 and 45 at offset 3 sets ``short_packet``
       alone, and after one or two whole blocks at offset 0 sets nothing,
       with STATUS read and cleared after each packet.
     - 5,600
   * - ``error_zero``
     - In each format, one packet of 16 blocks that mixes error blocks with
       all-zero sums, clean all-zero blocks, error blocks with nonzero sums
       and normal blocks back to back, ten one-block packets of those kinds
       to one slot, four 6-block packets with ``VALID`` at 70% and ``READY``
       at 40%, three peers over 12 slots with the NaN or Inf from the first,
       middle, last or every peer and an error block whose sums cancel
       exactly, and a read and clear of ``nan_inf``. Its 148 results hold 55
       error blocks with all-zero sums, 17 error blocks with nonzero sums, 38
       clean zero blocks and 38 normal blocks.
     - 2,800

``bad_result`` is not a run. It holds one block of ones whose expected
result has one bit inverted, and the testbench must end it with
``BENCH FAIL``. Together the twelve runs come to about 209,600 ``clk``
cycles by the same estimate.

Handshake branches
~~~~~~~~~~~~~~~~~~

The ring node's refusals and the crossings are reached by these runs, and each
outcome is checked at ``ring_out``, in STATUS or in the results that follow.

.. list-table::
   :header-rows: 1

   * - Branch
     - Runs
   * - COMMIT refused while a load is in progress
     - ``ring``
   * - STATUS write refused while a clear is in progress
     - ``ring`` (twice)
   * - STATUS write with bits 11 to 8 zero, no clear started
     - ``ring``
   * - Reload of the holding register after a ``clk`` reset
     - ``resets``, after every ``clk`` reset
   * - Clear handshake
     - ``offsets``, ``values``, ``config``, ``resets``, ``ring``, ``keep``

Resets across a load
~~~~~~~~~~~~~~~~~~~~

A ``clk`` reset during a load handshake must give exactly one load after it.
Two sweeps of the ``resets`` run test this. Each step starts from a loaded,
idle slice in BF16 with one peer, writes PEERS with 1 and sends a COMMIT,
asserts ``rst_n`` for 4 cycles once or twice, and offers two one-block
packets to each of slots 2 to 9 as the last reset ends. The 8 results are
checked, the slice is loaded with one peer again, and STATUS is read. A
second load after the reset clears the slots, so it shows as a wrong result
or as ``slots_dropped`` in that STATUS.

The testbench plays the records on ``clk``, but the node executes the COMMIT
at a rising edge of ``ring_clk``. The ``SYNC`` before the COMMIT ends 20
cycles after the first ``clk`` edge that follows a ``ring_clk`` edge, and the
word is driven at the next falling edge of ``ring_clk``, so it is executed 2
to 7 ``clk`` cycles after its ``RING`` record. A ``WAIT`` after the record
therefore places a reset at a distance from the COMMIT's edge that depends
on the phase of the two clocks. The single-reset sweep runs waits of 3 to 69
cycles in four passes that idle 0, 1, 2 and 3 cycles before the COMMIT, so
each pass meets the edge at other phases. The two-reset sweep waits 4, 12,
20, 28 or 36 cycles before the first reset, and each wait is run with the
second reset starting 10 to 25 cycles after the first.

The offset of a reset is the number of rising edges of ``clk`` from the
COMMIT's ``ring_clk`` edge to the fall of ``rst_n``. The offsets were
measured in the ``resets`` run with a probe bound into a copy of the
testbench outside the repository, which printed that count at every fall of
``rst_n``. Its notes were identical to those of the bench check's run, and
the probe was not kept. Offsets depend on the cycles ahead of the sweeps, so
a change of the records before them calls for a new measurement.

.. list-table:: Offsets reached in the ``resets`` run
   :header-rows: 1

   * - Sweep
     - Steps
     - Offsets
   * - One reset
     - 268
     - 0 to 67, each of 0 to 64 at least twice. In 5 steps ``rst_n`` falls
       0.6 to 2.8 ns before the COMMIT's edge.
   * - Two resets
     - 80
     - First at 1 and 2, 9 and 10, 17 and 18, 25 and 26, 33 and 34. Every gap
       from 10 to 25 with each of the five waits, the second reset at 12 to
       58.

With release 3.0's ``are_cfg_cdc.v`` and ``are_realign.v`` (commit dfe1721)
in ``rtl/``, the bench check fails ``resets`` in the single-reset sweep, at a
reset with offset 10::

    BENCH FAIL OUT line 5380: result taken at cycle 22632 differs

It also fails ``keep`` at ``RINGOUT line 120``, where STATUS reads 0x0009
instead of 0x0409 after a null last beat. The bench stops at the first
failure, so the two-reset sweep was also run alone from a copy of its records
outside the repository, after the configuration that precedes it. It fails
at its fifth step (offsets 2 and 16) with release 3.0's files and passes with
``rtl/``. With each step run alone after that configuration, release 3.0's
files fail only the single resets with offsets 10 to 12 (8 of 268 steps) and
10 of the 80 two-reset steps, which is why every offset is swept.

Planted faults
~~~~~~~~~~~~~~

The accumulate span check, the busy counterparts and the error results of
the status-clear loop were each seen to fail on a bad input. The faults were
planted in copies of ``rtl/`` outside the repository, the testbench was built
against each copy with Verilator and run on every case, and the copies were
not kept. The last fault is a copy of ``resets.txt``, also outside the
repository.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Outcome
   * - Two register stages on every row signal between ``are_unpack`` and
       ``are_scan``
     - Seven runs fail on the span, ``values`` with ``IN line
       331 block 0 (slot 0, FP32 at offset 2): 5 beats in P0 from cycle 1278
       to 1282, scan in cycle 1286 (first possible 1284), last accumulator
       write in cycle 1291, accumulate span 13 cycles, over the limit of
       12``. ``latency`` fails on its latency. In ``workload_bf16``,
       ``workload_fp32`` and ``offsets`` nearly every block waits at the scan
       stage, so they pass with longest spans of 10 in BF16 and 12 in FP32,
       and print 1, 6 and 63 blocks scanned after their first possible cycle.
   * - Accumulator write one cycle late in ``are_acc_ram``
     - Every run fails on the macro's access rule before a span closes, as
       in ``latency``: ``accumulator access
       are_slice_tb.dut.g_bank[1].u_acc_ram.u_regfile word 74 cycle 282:
       write of the low half missing``.
   * - Nine output credits in ``are_scan``
     - ``backpressure`` fails with ``IN line 96 block 8 (slot 8, BF16 at
       offset 3): completing block issued in cycle 419 with all eight output
       credits held``. The other runs pass.
   * - Stored error flag dropped in ``are_scan`` (``error = head_error``)
     - ``resets`` fails at the first result of the status-clear loop, ``OUT
       line 6059``, expected tuser 41ff (error set) and got 0177.
       ``values`` fails at ``OUT line 234``. The ``resets`` case as it stood
       before its error packets were completed passes against the same copy.
   * - ``resets.txt`` with the 64 filler beats of the first busy counterpart
       (``rst_n`` 8 cycles after its COMMIT) taken out
     - ``rst_n asserted in cycle 15982 with no accumulator read at the edge
       before, rows in flight expected``.

Zero flag of an error block
---------------------------

Releases 1.1 and 2.0 clear the zero flag of an error block (Lilyturf-ARE
slice specification, Requantization). From release 2.0 the change is in
``rtl/`` (``are_requant``), and its model, generator, cases and the
``error_zero`` run are part of the main bench, named in ``design.json``.
Release 1.1 carried the same change as ``eco/zero_flag.patch``, which
``make eco-patch`` applied to a copy of the project in ``build/eco/patched``
with a design file of its own (``eco/design.json``). The patch, that design
file and release 1.1's sign-off configuration stay at commit c0d703c.

The model clears the zero flag of an error block. Its self-checks add error
blocks whose sums are all zero in BF16 and FP32 (tuser 0x51FF), an error
block whose other elements cancel (0x44FF), and a clean all-zero FP32 block
(0x8200). Of release 1.0's cases only ``values`` changes: its four error
blocks with all-zero sums (slot 10 of the four-peer table and slot 42 of the
one-peer block, in each format) go from tuser ``caff`` and ``eaff`` to
``4aff`` and ``6aff``.

The ``[[fault]]`` ``zero_flag_on_error`` of ``signoff/are_slice.toml`` is a
patch of ``rtl/`` (``tests/faults/zero_flag_on_error.patch``) that puts
release 1.0's requantizer line back, and sign-off's ``faults`` check requires
``error_zero`` to fail with it. On release 1.1's patched copy, with the same
cases, the fault made ``values`` fail at ``OUT line 236`` and ``error_zero``
at ``OUT line 69`` (expected tuser ``4fff``, got ``cfff``). On ``rtl/`` it
runs in the full sign-off of ``make signoff``, and not in CI.

REVISION register of release 2.1
--------------------------------

Release 2.1 adds the read-only REVISION register at ring address 0x04
(Lilyturf-ARE slice interface, section "Registers"). This section describes
release 2.1 as built at its commit 77fa424, where its patch, design file,
level and mapping stand; release 3.0 takes the register into ``rtl/`` (see
Release 3.0). ``rtl/`` stays release
2.0's, so the change to the ring node, the model, the case generator and the
regenerated ``ring`` case is ``eco/revision.patch``. ``make eco-patch``
applies it to a copy of the project in ``build/eco/patched``, as release
1.1's patch was, and ``eco/design.json`` names the copy's RTL, testbench,
cases and model for the level ``are_slice_eco``. The bench runs from the
project's root, so the patched testbench opens its cases in the copy
(``build/eco/patched/tests/cases``). Without that it read release 2.0's
``ring`` case, and the first sign-off run of the ECO level failed on its
line 92.

Sign-off's bench takes at most 12 runs and the design already has 12, so the
REVISION steps are appended to the ``ring`` case of the patched copy instead
of forming a case of their own. After a load of FP32 with three peers and a
first contribution to one slot, they check that:

* reads of REVISION at hop 0 leave with done set, the hop kept and 0x0201,
* reads and writes of REVISION at hops 1, 2, 5, 32, 62 and 63 leave with the
  hop decremented,
* done REVISION words, reads and writes, pass unchanged,
* reads of the addresses one bit away from 0x04 (0x05, 0x06, 0x07, 0x0C,
  0x24, 0x44 and 0x84) are refused with done clear and hop 63,
* five writes to REVISION (0xFFFF, 0x0F07, 0x0201, a random value and
  0x0000) are refused with hop 63, each followed by a read of REVISION,
* FORMAT, PEERS, the eight seeds and STATUS read back unchanged after the
  writes and a wait long enough for any load or clear that a write had
  started by mistake,
* the slot then completes with the configuration committed before the
  writes.

The registers read back all hold nonzero data and the last write is zero, so
a write that reached one of them would show. 0x0F07 is the value that clears
every sticky bit when written to STATUS. One line of the earlier ``ring``
case changes with the patch: in its step of unknown addresses, the read of
0x04 that release 2.0 refused (``RINGOUT 3f0426c6``) now executes
(``RINGOUT 80040201``). The write to 0x04 in the same step is still refused.
``Ring.test_revision`` of the patched model checks the same rules (section
"Reference model").

The ``[[fault]]`` ``revision_removed`` of ``signoff/are_slice_eco.toml``
(``tests/faults/revision_removed.patch``) puts release 2.0's ring node back
into the patched copy, and sign-off's ``faults`` check requires
``bench:run/test=ring`` to fail with it. Sign-off's mutant draw on the ECO
level did not land on the new lines. Eighteen mutants of the new lines were
made by hand in copies outside the repository, and the REVISION steps of the
``ring`` case caught each one. The copies are not part of the repository.

CI runs the ECO level after the main one: ``make eco-patch`` (step
``eco_patch``), the patched copy's model self-test (``eco_model``), the
patched generator, whose cases must equal those of the patch (``eco_cases``),
and ``signoff run signoff/are_slice_eco.toml --only
lock,design,bench,coverage,mutants`` (``eco_function``).

The change in gates is derived and proved before anything is routed.
``make eco-logic`` (``flow/eco_revision.py``) simulates release 2.0's final
netlist against the synthesis of the patched copy and finds the 23
``out_word`` registers whose next state differs (done bit 31, hop bits 29:24
and data bits 15:0). It builds ``revision_read`` from eight literals of the
ring word, taken from nets of the released netlist that decode done and the
hop, the address and the write bit, with four NOR2, two NAND2, an OR2 and an
inverter. An AND2 holds one released net of the address decode (``_11954_``)
low during a REVISION read, which turns the read into an executed read like
one of FORMAT with data 0, and ``revision_read`` is ORed into data bits 0 and
9 at the D inputs of ``out_word[0]`` and ``out_word[9]``. ``make eco-map``
(``flow/eco_map.tcl``) maps these gates onto the free spares nearest the nets
that they tap, by measured distance, adds a spare inverter where the nearest
net of a literal has the other polarity and a group's ``BUFx2`` on any new net
longer than 60 um, and fails when its mapping differs from the committed
``eco/revision_map.txt``. The mapping lists each changed net's estimated
length, slew at SS and hold at FF. ``make eco-prove`` (``flow/eco_prove.py``)
applies the mapping to release 2.0's final netlist, proves every flip-flop and
clock-gate input that the new nets reach equal to the patched synthesis with
Yosys's SAT solver, and compares every other register by simulation.

``make eco-metal`` checks release 2.0's base fingerprint on its start, runs
``check-eco-map``, ``eco-map``, ``eco-prove`` and ``eco-prove-case``, then
connects the spares, routes only the mapping's nets with every other net held
as special wiring, splices the new wires into the connected database, and
checks the base fingerprint again on release 2.1's database. The routing
session sees the held nets only as special wiring, and its router missed
three corner-spacing markers on M3 against them in the first run, which
sign-off's routing check found. The stage therefore routes in up to three
rounds: after each splice, ``flow/eco_metal_check.tcl`` runs the router's
rule check around the routed nets on the ECO's database and on its start,
and each new marker between a routed and a held net becomes a small
obstruction in the next round. Run 13 needed two rounds. Ten new markers on
two routed nets alone (end-of-line and spacing on M2 and M5) are listed and
do not stop the stage. The same check reports the same kinds on release
2.0's own wiring in the same box (100 markers, run 13's record, "Route"),
so they are of forms that a full detailed route also leaves; why the check
reports what the router's last pass did not count was not found out.
Sign-off's routing and DRC checks passed with them.

Release 3.0
-----------

Release 3.0 takes REVISION into ``rtl/`` reading 0x0300, with the model,
the generator and the ``ring`` case, as release 2.0 took release 1.1's
change; the REVISION steps of the section above stand with 0x0300, and the
``[[fault]]`` ``revision_removed`` now belongs to ``signoff/are_slice.toml``
and patches ``rtl/`` directly. The locked bench is unchanged and runs at the
standard period in both levels.

Its other RTL changes shorten paths of the 1250 grade and are meant to be
cycle-equivalent at the ports: the registered one-hot of the head slot, the
output queue's gates without ``m_axis_tready``, the Kogge-Stone lane adder
and the block-state updates applied one cycle late. Two kinds of evidence
were taken. The bench passed 16 of 16 with all 78 bench figures equal to
release 2.0's. ``make port-trace`` then ran the twelve tests on release
2.1's RTL (commit 77fa424 with its patch, REVISION set to 0x0300) and on
``rtl/``, and every output and input line at every ``clk`` and ``ring_clk``
edge was equal::

    port trace: PASS, 12 of 12 tests equal

The trace records the inputs too, so a change of stimulus would show as a
difference. Sign-off's mutants passed on the new RTL (2 of 2 items, with 12
mutants set aside by its rule) and coverage stayed at 100% of lines and
branches. The one-cycle-late block-state update rests on the four-cycle
issue spacing of the Pipeline section: a write lands at the end of the
cycle after its scan cycle, two cycles before the read that the slot's next
block uses at the soonest, a read in the cycle after a wipe
returns the wiped state, and ``occupied`` counts a pending write. The trace
and the bench show it on the twelve tests; no proof was run.

Twenty-nine mutants of the new lines were made by hand in a clone outside
the repository and run through the bench and the port trace, which agreed on
every one. The bench caught 16. Twelve passed both and are equivalent at the
ports by argument, not by proof: a one-hot select that differs only in the
cycle after an issue (two), the four read bypasses on a wipe, the two terms
of ``occupied`` for a pending write, a pending write not cancelled by a
reset, the completion flag taken unregistered, the output queue's entry
gate enabled on ``push`` (release 2.1's enable), and the generate of the
adder's bit 31, which feeds nothing. The bypasses and ``occupied`` terms
rest on the configuration load waiting for a drained pipeline and on the
reset lasting two edges; sign-off's own draw, whose proof starts from zeros,
cannot show them equivalent either, and would count them as survivors. One
survived for want of a case: ``pending_mask`` without ``write_pending``,
which loses ``slots_dropped`` when the one occupied slot is the slot that
the idle head selects at a load. The ``config`` case now ends with that
step (slot 17 in all three row-buffer entries, then a load to two peers),
which fails the mutant at its ``RINGOUT`` of STATUS; the other case files
are unchanged. The head slot's arriving-row term and the output queue's
entry gate without ``result_valid`` are caught by ``backpressure`` alone,
and the output register's hold by ``backpressure`` and ``error_zero``
alone.

``make mutant-proof`` (``scripts/mutant_proof.py``, its miters in
``scripts/mutant_proof/``, the mutants in ``tests/cases/mutants.txt``) then
checked the twelve formally with SymbiYosys, each in a miter of the
original and the mutated copy of the smallest unit that its argument needs:
``are_scan`` with its block state for the ten of the head-slot select and
the block state, ``are_out_fifo`` for the entry gate, ``are_lane`` for the
adder. Both copies start from one arbitrary state with the reset asserted,
a gated register is clocked by its gate's clock with the gate's output as
its enable, and the miter asserts equal outputs at every cycle (the issue
fields only with ``issue_valid``, the read address only with the read
enable, output data only with ``m_axis_tvalid``). The environment enters as
named assumptions, each from the specification: the reset held low for at
least two edges, ``scan_en`` low, a row only while fewer than three blocks
are held, two rows a BF16 word and one an FP32 word with four rows and one
slot a block, no row in the cycle after a reset, the peer count changing
only with ``cfg_load``, the load only with a drained pipeline and no row
around it, and at most eight results held or owed a credit. A bounded run
of the slice to depth 30, with the lanes, the requantizer and the macros
cut free and ``ring_clk`` tied to ``clk``, asserts all of them but the last
two, which were not checked on the slice. The thirteen caught mutants of
the same units, and a load that does not wait for the drain, are the bad
inputs; each must give a counterexample. A run on this RTL
(3 jobs, 13.8 min) printed::

    mutant proof: m02, m05, m09 to m14, m16, m18 BOUNDED 11 (induction timeout after 30 s; m16: induction fails on the entry equalities)
    mutant proof: m19 PROVEN (k-induction, depth 3) [equivalent, out_fifo, 39 s]
    mutant proof: m27 PROVEN (k-induction, depth 4) [equivalent, lane, 3 s]
    mutant proof: m01, m04, m06, m07, m08, m17 REFUTED at steps 8 to 10; m20 to m23 at steps 3 to 12; m24 to m26 at step 1
    mutant proof: e01 REFUTED counterexample at step 6 (load_drained) [bad input, environment, 3 s]
    mutant proof: environment ASSUMPTIONS HOLD on are_slice, BOUNDED 30 [28 s]
    mutant proof: FAIL, 12 to prove and 14 to refute, 10 not as expected, 13.8 min

(the lines of each group are summarized here). Two are proven: the adder's
bit-31 generate (m27) without any assumption, and the entry gate on
``push`` (m19) under the unchecked credit limit. The other ten are only
bounded: no difference within 11 cycles of the power-up reset, which covers
one configuration load and the first blocks after it, not a long run of
blocks. Induction on their miter, with the history and equality invariants
of ``scan_miter.sv``, gets 30 s in the target; longer runs of the same
miters (z3 over 5 minutes at depths 1 to 3, and ABC's PDR to frame 7) did
not finish either. m03 and m15, caught by the bench, are left out of the
bad inputs because their counterexamples did not come within 300 s. The
target fails while any of the twelve is only bounded; it is not run by CI
or ``make signoff``.

The port trace is as strong as the tests: ``scan_en`` and ``scan_in`` stay
0 in every test, so shift mode is not compared; ``m_axis_tready`` is low
while valid only in ``backpressure`` and ``error_zero``; ring traffic is
mostly configuration words and the ``ring`` case; each crossing is seen at
one phase (one seed, one period); and the simulation is two-state RTL from
zero, with the project's own clock-gate and macro models.

Release 3.1
-----------

Release 3.1 changes two lines of behaviour in release 3.0's RTL and REVISION,
which reads 0x0301. In ``are_cfg_cdc`` the ``clk`` side's acknowledges of the
load and status clear handshakes are no longer reset by ``rst_n``, so a load
or clear answered before a short reset is not answered again after it. In
``are_realign`` an empty packet is a first beat that is null throughout and
last, so a null last beat of a longer packet ends its payload and
``short_packet`` is set when the payload does not fill its block. The
``resets`` and ``keep`` runs test both (see Resets across a load and the
``keep`` row of Runs), and each fails with release 3.0's two files.

On ``rtl/`` the bench check passed 16 of 16 items, with 100% of lines and
branches covered and sign-off's mutants at 100% and 100% in control
(``signoff run --only lock,design,bench,coverage,mutants``). The four-state
run passed. ``make port-trace`` applies the two files' changes,
``tests/cases/port_trace_3_1.patch``, to release 2.1's RTL as intended
differences beside REVISION, since both files are equal in releases 2.1 and
3.0. With the patch every port of the twelve tests is equal::

    port trace: PASS, 12 of 12 tests equal

``make mutant-proof`` gave the same results as on release 3.0's RTL (3
jobs, 14.7 min): m19 and m27 proven, the other ten bounded to 11 cycles,
every bad input refuted, and the environment's assumptions held on the slice
to depth 30.

Checks outside the testbench
----------------------------

The project's own scripts cover what the testbench and sign-off do not.
Each must fail on a bad input, and its planted case is a make target or a CI
step that requires the failure line. ``make signoff`` runs its checks and
cases after sign-off, on the final database at each level (``are_slice`` at
853 ps and ``are_slice_1250`` at 800 ps, on the same database; until
release 3.0, ``are_slice`` for release 2.0 and ``are_slice_eco`` for release
2.1), and fails if one fails. CI runs its own on the RTL and on the database after global placement
(``make ci-flow``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Check
     - Run by
     - Planted case
     - Required failure
   * - Ports cycle by cycle against release 2.1's RTL (``scripts/port_trace.sh``,
       ``make port-trace``): every output and input of the slice at each
       ``clk`` and ``ring_clk`` edge in all twelve bench tests, with 2.1's
       REVISION value set to 0x0301 and release 3.1's two corrected files
       patched in (``tests/cases/port_trace_3_1.patch``)
     - CI, ``make signoff``
     - ``make port-trace-case``, in CI: the output register held one cycle
       after ``m_axis_tready`` rises, and the credit return one cycle late,
       each in a copy of ``rtl/``
     - ``port trace: FAIL`` naming the first differing cycle and port, for
       each planted slip
   * - Hand mutants of release 3.0's new lines against the RTL, formally
       (``scripts/mutant_proof.py``, ``make mutant-proof``)
     - by hand; not in CI or ``make signoff``
     - the 13 caught mutants of the same units, and the load without its
       drain (``e01``), all in ``tests/cases/mutants.txt``
     - ``REFUTED counterexample at step <n>`` for each; the target fails
       while ten of the twelve are only ``BOUNDED 11``
   * - The two grades' ``func`` SDC against their template
       (``scripts/grade_sdc.py --check``)
     - CI
     - CI step ``grade_sdc_bad``: the 1250 SDC with its ``rst_n`` bound at
       853 ps
     - ``FAIL ... are_slice_1250.func.sdc differs from the template at 800 ps``
   * - The 1250 grade's hand-off SDC against the standard one
       (``scripts/compare_grades.py``, ``make compare-grades``): in ``func``
       only the ``clk`` period and its four one-period bounds differ, in
       ``shift`` nothing
     - ``make signoff``
     - ``make compare-grades-case``, in ``make signoff``: the 1250 SDC's
       setup uncertainty set to 20 ps
     - ``FAIL func command <n>: 'set_clock_uncertainty -setup 26 ...``
   * - Four-state run after reset (``scripts/four_state.sh``)
     - CI, ``make signoff``
     - ``scripts/four_state.sh --bad``, resets left out (CI step
       ``four_state_bad``)
     - ``FOUR-STATE FAIL``
   * - Scan shift through every chain of the routed netlist
       (``scripts/scan_shift.sh``)
     - ``make signoff``
     - ``scripts/scan_shift.sh --bad``, chain 4 out of order
       (``tests/cases/bad_scan_order.awk``), in ``make scripts-cases``
     - ``SCAN SHIFT FAIL``
   * - Clock slews, insertion and SLVT share (``scripts/clock_report.sh``),
       on sign-off's extracted parasitics at SS and FF
     - ``make signoff``
     - limits tighter than any layout meets
       (``tests/cases/clock_report_tight.env``), with the same parasitics,
       in ``make scripts-cases``
     - ``CLOCK REPORT FAIL`` with the slew, SLVT share and insertion
       reasons, and the parasitics named as read from sign-off's files
   * - Constraints, macros and supplies on the placed database
       (``flow/ci_checks.tcl``)
     - CI
     - ``make check-flow-case``, in CI: a missing port and free outputs
     - ``FAIL ... bad_constraints.sdc names objects that do not exist``,
       ``FAIL check_setup in func is not clean``
   * - Floorplan: outline and utilization, macro places and orientation,
       keep-outs, pin sides, layers and order (``scripts/check_floorplan.tcl``)
     - CI, ``make signoff``
     - ``make check-floorplan-case``, in CI
     - ``FAIL orientation``, ``FAIL side m_axis_tready``
   * - Scan chains: count, balance, ends and lockup latches
     - CI, ``make signoff``
     - ``make check-chains-case``, in CI
     - ``FAIL synchronizer``, ``FAIL lockup``, ``FAIL ends``, ``FAIL
       chains``, ``FAIL balance``
   * - Spare cells: 40 complete groups of 13 on the lattice, each within
       8 um of its point and spread over at most 8 um, tied, ``dont_touch``
       but for the flip-flop, 4 flip-flops on ``ring_clk`` nearest the ring
       node, 4 delay cells and a tie cell beside each macro's pin edge, every
       placed cell within 24 um of a group
     - CI, ``make signoff``
     - ``make check-spares-case``, in CI: a NAND2 removed, an
       inverter moved 10 um, an OR2 unheld, a ``clk`` spare flip-flop far
       from the ring node moved to ``ring_clk``
     - ``FAIL spares spare_g5 lacks nand2_1``, ``spare_g7 spreads over``,
       ``spare_g9_or2 is not dont_touch``, ``spare_g0 is on ring_clk``,
       ``5 spare flip-flops on ring_clk``
   * - Routing layers of the final database (signals on M1 to M7)
     - ``make signoff``
     - ``make check-routed-case``, in ``make signoff``: a wire planted above
       M7
     - ``FAIL layers 1 signal wire segments above M7``
   * - Views against sign-off's timing and the database (``make
       check-views``): parasitics, plain timer, boundary of the late view,
       LEF
     - ``make signoff``
     - ``make check-views-cases``, in ``make signoff``: one net's
       capacitance changed, an SDC that sources a file, ``ring_clk``'s
       reference pins moved to ``out_word[0]``, a shift SDC without its hold
       exceptions, the arc of ``m_axis_tvalid`` removed, ``s_axis_tvalid``
       moved in the LEF
     - ``FAIL parasitics``, ``FAIL plain SDC``, ``FAIL reference ring_clk
       SS: the hand-off -max pin``, ``FAIL hold FF``, ``FAIL setup SS m_axis_tvalid``, ``FAIL pin
       s_axis_tvalid``
   * - Early libraries: with the early view read with ``-min``, every
       output's hold slack within 3 ps of sign-off's at each corner
     - ``make signoff`` (in ``make check-views``)
     - in ``make check-views-cases``, in ``make signoff``: the late library
       given as the early one
     - ``FAIL hold SS s_axis_tready ... ps at the boundary of the view``
   * - Clock corners: arrivals at SS, TT and FF, and the mean ``clk``
       arrival at the stream port registers within 10 ps of release 1.1's
       (235.1 ps at SS, 158.8 ps at FF) (``make clock-corners``)
     - ``make signoff``
     - ``make clock-corners-case``, in ``make signoff``: a target 20 ps
       later at SS
     - ``clock corners: FAIL SS port registers mean``
   * - Spare list written by ``make views`` (``scripts/spare_list.tcl``):
       every role present, gates and tie cells ``dont_touch``, inputs on the
       tie net, outputs open, the clock and scan enable of each flip-flop
       reaching a port
     - ``make views``
     - ``make check-spare-list-case``, in ``make signoff``: a NAND2 unheld,
       one input opened
     - ``FAIL spares <cell> is not dont_touch``, ``FAIL spares <cell>/<pin>
       is on no net``
   * - Base fingerprint against a database (``make check-fingerprint``,
       first step of ``make eco-function`` and ``make eco-metal``, which
       also checks release 2.1's database after the ECO)
     - ``make eco-function``, ``make eco-metal``
     - ``make check-fingerprint-case``, in ``make signoff``: a tap cell
       moved by one site
     - ``FAIL fingerprint row <row>``, ``FAIL fingerprint instance
       <cell>:``, ``FAIL fingerprint: 1 of N rows and 0 instances outside
       rows differ``
   * - Views against an earlier release's (``make compare-release``):
       LEF outline and pins, SDC ports and clocks
     - ``make signoff``
     - ``make compare-release-case``: the views against copies of
       themselves with ``s_axis_tvalid`` moved in the LEF, and with another
       ``clk`` period in the SDC
     - ``FAIL lef pin s_axis_tvalid shapes: M4``, ``compare-release:
       failed, 1 FAIL line``, ``FAIL sdc func clock clk period: 853 in
       base, 800 in new``
   * - Mapped spares against the patched synthesis (``make eco-prove``):
       every flip-flop and clock-gate input that the new nets reach proved
       equal with Yosys's SAT solver, every other register compared by
       simulation
     - ``make eco-metal``
     - ``make eco-prove-case``, in ``make eco-metal``: the A input of the
       mapping's first NOR2 moved onto a tie net
     - an ``eco_prove:`` line that names a difference, in simulation or in
       the proof
   * - ECO level's ``nets_rerouted`` bound equal to the mapping's net lines
       (``make check-eco-map``)
     - ``make eco-metal``
     - ``make check-eco-map-case``, in ``make eco-metal``: the bound raised
       by one in a copy of the configuration
     - ``check-eco-map: FAIL`` after the line with the count and the bound
   * - Spares used by a metal ECO: with the ECO's mapping (``SPARE_MAP``,
       ``CHECK_SPARE_MAP``), the spare list and the floorplan check accept
       exactly the mapping's spares and pins and still hold every other
       spare tied, open and ``dont_touch``
     - ``make signoff``, level ``are_slice_eco``
     - ``make check-spare-use-case``, in the same level: one more tied
       input of a spare in a used group moved onto a mapped net
     - ``FAIL spares <cell>/<pin> is on net <net>, not on ...`` from both
       scripts, with ``FAIL spares: 1 faults in`` and ``check_floorplan: 1
       failures``
   * - GDS of release 2.1 against release 2.0's, layer by layer (``make
       compare-gds``): no difference below M1, no moved, added or removed
       instance and no changed cell definition
     - ``make signoff``, level ``are_slice_eco``
     - ``make compare-gds-case``, in the same level: a 1 um box on Active
       in the top cell, and a logic instance moved by one site
     - ``FAIL layer <layer> ... (below M1): differing shapes 1`` with
       ``compare_gds_layers: FAIL, 1 faults``, and ``FAIL instance <cell>
       moved:``

The floorplan, chain and spare checks run on the placed database in CI and
on the final database, with legality and the layer count, in ``make
signoff``. The committed spare list and fingerprint are compared with the
ones just built by sign-off's ``rebuilt`` check. Each level compares its own
set of views. Release 2.1's were committed in ``views/2.1/`` (at 77fa424), apart from
release 2.0's, and its base fingerprint is compared with release 2.0's
committed one. ``make eco-views-update`` requires release 2.1's scan chain
file and base fingerprint to equal release 2.0's before it copies the views.
On the ECO level ``make compare-release`` runs against release 2.0's commit
578761d.

In run 12, ``make signoff-level`` ran every check above but those of release
2.1 (``eco-prove``, ``check-eco-map``, the mapped spares and the GDS
comparison) on release 2.0's final database, with ``make scripts-cases``,
``make compare-release`` and its planted case, and all passed. Two view checks
passed close to their tolerance there, which was left as it is:

* The boundary check of the late Liberty view read setup at ``scan_out[9]``
  35.72 ps apart from sign-off at FF, against 37.1 ps allowed (96%), and
  35.25 of 42.7 ps at TT. The late tables leave out the port net's
  resistance, and the scan outputs have long port nets (``views/README.rst``,
  "Timing at the top").
* With the early libraries, output hold came within 2.90 ps of sign-off's
  at TT (``ring_out_data[6]``), 2.80 ps at SS and 2.56 ps at FF, against
  3 ps allowed.

On release 3.1's database the scan outputs have repeaters, and in run 18
their setup at the boundary of the late view came within 4.99 ps of
sign-off's (``scan_out[4]``, SS); with the early libraries output hold came
within 1.93 ps. ``views/README.rst`` derives both tolerances from the views' known errors,
and a failure there is a view or a layout to correct, not a reason to widen
them.

The planted timing cases write their port slacks and reference arrivals
under a ``case_`` prefix, so that a boundary check run after them still
reads the views' own.

Not run
~~~~~~~

* The spare buffers and delay cells have not been used. The design review's
  finding R5-3 works through a macro write enable gated from a nearby
  register with about 50 ps of hold at FF taken from the spare delay cells,
  and none was built. Release 2.1's mapping takes only gates of the spare
  groups, so of the buffers and delay cells only the count, place and ties
  are checked.

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - DR-1 interlock deadlock
     - ``same_slot``: one slot from successive peers, 4-block packets from 4
       peers, slot 62 behind a full chunk, each with its figure. No
       interlock is built.
   * - DR-2 accumulate path over 12 cycles
     - every run: the accumulate span of every block held at 12.
       ``latency``: exact latency 14 and the last write at L+7 for FP32 at
       offsets 1, 2, 5, 8 and 15
   * - DR-3 lane count
     - first synthesis report (no bench case)
   * - DR-4 load during accumulation
     - ``config``: peer count 8 to 4 and 4 to 3 over partial sums, format
       change between packets, seed loads checked bit for bit
   * - DR-5 shadow after a reset of one domain
     - ``resets``: FP32 with 4 peers across a ``clk`` reset, ``rst_n`` at
       each cycle of a transfer, ring resets alone and during loads
   * - DR-6 ``clk`` reset in mid-packet
     - ``resets``: ``rst_n`` after 40 cycles of a 128-beat packet, the next
       chunk holds only new contributions
   * - DR-7 no reset pin on scan flip-flops
     - four-state run and scan shift simulation (project scripts). Every run
       applies both resets from power-up.
   * - DR-8, DR-9, DR-10, DR-13
     - floorplan check, placed timing, insertion delay and SLVT share, placed
       cell count (no bench case)
   * - DR-11 ring commands lost silently
     - ``ring``: commands driven into a node in reset are never seen, commands
       right after its release are seen executed or not at all
   * - DR-12 zero seed
     - ``config`` seed loads, ``model/test_model.py``
   * - R3-1 four-row schedule at the 12-cycle limit
     - every run: the accumulate span of every block held at 12. ``latency``:
       exact latency 14 and the last write at L+7, BF16 and FP32 at offset 0
       and at odd and even nonzero offsets
   * - R3-2 interlock slows same-slot traffic
     - ``same_slot``: one-block packets to one slot from successive peers,
       held to 5 cycles a block and matched with the model, and the macro
       model's assertion of both accumulator rules on every access in every
       run
   * - R6-1 a sticky bit for a refused COMMIT repeats what the master sees
     - ``ring`` of release 2.1's patched copy: the REVISION steps. The fault
       ``revision_removed`` fails it.

.. list-table::
   :header-rows: 1

   * - Review case
     - Covered by
   * - Two BF16 blocks at offset 8 sharing a beat, ones and 2^20
     - ``offsets``, BF16 at offsets 8 and 15 and FP32 at offsets 5 and 15. The
       generator asserts scale 119 and 139 with every element 0x78.
   * - Peer count 4 to 3 over a slot with three contributions
     - ``config``: ``slots_dropped`` set at the load, the next result holds
       the three new contributions only
   * - ``clk`` reset after a FORMAT write, before PEERS and COMMIT
     - ``resets``: traffic after the reset runs on the committed BF16
       configuration with 2 peers, FORMAT still reads 1, the later COMMIT
       loads FP32
   * - Ring reset while the node forwards a word
     - ``ring``: 12 passing words around a 4-cycle ring reset, each seen
       whole or not at all
   * - ``tlast`` on every result
     - every run

Unreachable branches
--------------------

The high clamp of the scale cannot be reached, so the code in
``are_requant`` that selects scale 254 stays uncovered. A contribution is below
2^23 in magnitude and a block completes after at most 128 of them, so every
sum is below 2^30 and p is at most 29. With E at most 254, p + E - 30 is at
most 253, which ``values`` reaches with 128 peers at E = 254.

Running
-------

.. code-block:: sh

   python3 model/test_model.py
   python3 model/gen_cases.py

The generator prints the records, beats, results and ring words of each case
and stops with an error where a case would depend on free timing that it can
detect (a result pending at a ``clk`` reset, a strict ring word right after a
ring reset, traffic while the configuration is unknown).

Open points
-----------

The model takes these readings where the specification leaves a choice:

* A last beat that is null throughout, in a packet of several beats, carries
  no payload and is no ``keep_error``, since its null halfwords all stand in
  the trailing run of the last beat.
* An FP32 payload with an odd number of halfwords is a short packet even when
  its elements fill the block.
* The reload after a ``clk`` reset is a load, so it sets ``loaded``. The
  ``resets`` run depends on this.

Known gaps
----------

These weaknesses of the testbench were found while the accumulate span check
was extended to every block. They are listed, not closed.

* Where blocks queue at the scan stage, as in both workloads and in
  ``offsets``, the wait taken off the span hides a stage added ahead of the
  scan. A copy of the RTL with two such stages still passed those runs with
  spans of 10 and 12 cycles. Only blocks that did not wait, and the
  ``latency`` run, catch it.
* No ``LATENCY`` record checks the c+14+m of a block that ends a short
  packet. Such blocks are checked for their results and spans only.
* The zero fill of a short block counts in its span, so a short block may be
  scanned after its first possible cycle without being held. In the bench
  check this happened to 20 short blocks, with spans of 8 to 11 cycles.
* The two cycles of the credit return follow the RTL's registered return.
  The specification does not give that cycle.
* The testbench takes a packet's format from the last COMMIT seen at
  ``ring_out`` before its first beat, not from the load. The case
  construction rules make the two agree.
* In the ``resets`` run, the six ``rst_n`` resets 22 to 27 cycles after a
  COMMIT meet rows but are not marked ``busy``, since the generator cannot
  guarantee that they do, and 17 resets are quiet by design (see
  Accumulator macro checks).
* The bench check takes about 45 s, most of it in the Verilator build, over
  the 40 s that the plan gives for the runs together. The runs themselves
  take about 2.4 s, 1.7 s of it in ``resets``.
* ``error_zero`` runs with one seed. Its block kinds and neighbours are
  chosen by the generator, and no random draw of the bench varies them.
