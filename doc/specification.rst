Lilyturf-ARE slice specification
================================

The allreduce engine slice, ``are_slice``, sums block-floating-point
contributions from up to 128 peers and returns each finished block of 32
elements as MXFP8: one E8M0 scale and 32 E4M3 elements. Four slices sit behind
the NIC's 800G port and each takes a quarter of a collective's gradient
traffic. The slice runs ``clk`` at 1171.875 MHz (853 ps) and takes a block of
32 elements every four cycles at best, in BF16 and in FP32, which is 150 Gb/s
of BF16. From release 3.0 the same macro also serves a 1250 MHz grade (800
ps, 160 Gb/s of BF16); see Speed grades. The limit is five cycles a block in both formats (120 Gb/s of BF16),
and the NIC adds slices to reach its port rate.

The slice is one flat hard macro in the ASAP7 PDK. It contains 8 accumulate
lanes, each with its 32-bit sums in its own two-port ``fakeregfile_128x64``
macro, and keeps 64 blocks (2,048 elements) resident. Configuration and status
are reached over a daisy-chained register ring on its own clock, ``ring_clk``
(250 MHz, asynchronous to ``clk``).

Ports, registers and what is seen at them are given in the Lilyturf-ARE slice
interface. This document gives the arithmetic, the pipeline, the
configuration and reset behaviour, and the physical plan.

Data flow
---------

A packet is one peer's contribution to a run of consecutive block slots. Its
first block goes to the slot given in ``s_axis_tuser`` on the first beat, and
each further block to the next slot, wrapping from 63 to 0. A block slot
collects contributions until its contribution count reaches or passes the
configured peer count. The finished block is requantized and sent on
``m_axis`` as a single beat, and the slot becomes empty.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input port
     - ``are_in_port``
     - Skid buffer and registered ``s_axis_tready``. Its output register is
       the port register (stage P0).
   * - Realigner
     - ``are_realign``
     - Start offset and end from ``tkeep``, halfword rotation across two
       beats, zero fill of short packets, slot count, ``tkeep`` checks.
   * - Unpack
     - ``are_unpack``
     - Row assembly, sign, exponent and 16-bit significand of each element,
       subnormal flush, NaN and Inf detection, row exponent maximum.
   * - Exponent scan
     - ``are_scan``
     - Row buffer, block exponent, scan cycle, issue spacing, output
       credits, accumulator read port, issue of four rows a block to the
       lanes.
   * - Block state
     - ``are_block_state``
     - 64 entries of exponent (8 bits), count (7 bits) and error (1 bit) in
       flip-flops, one read and one write a cycle, each write applied in the
       cycle after the scan cycle that makes it. A slot that reaches its peer
       count is emptied, so a stored count never exceeds 127.
   * - Lane
     - ``are_lane`` (8)
     - Alignment with 7 guard bits, stored-sum shift, 32-bit add.
   * - Accumulator memory
     - ``are_acc_ram`` (8)
     - Wrapper around ``fakeregfile_128x64``. Macro k holds lane k alone.
   * - Requantizer
     - ``are_requant``
     - Largest magnitude, E8M0 scale, stochastic rounding, E4M3 encoding.
   * - LFSR
     - ``are_lfsr`` (8)
     - One 16-bit LFSR a lane, seeded at each configuration load.
   * - Output buffer
     - ``are_out_fifo``
     - Eight-entry FIFO with credits, registered ``m_axis_*``.
   * - Ring node
     - ``are_ring_node``
     - Ring protocol, configuration registers, status, and from release 2.1
       the read-only REVISION register.
   * - Crossings
     - ``are_cfg_cdc``, ``are_sync``, ``are_reset_sync``
     - Configuration load and status clear handshakes, synchronizers, reset
       synchronizers.
   * - Clock gate
     - ``are_clock_gate``
     - Wrapper around ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``.

Packets and elements
--------------------

Halfword h of a beat is ``tdata[16h+15:16h]`` and is enabled by
``tkeep[2h+1:2h]``. A halfword is null when both of its ``tkeep`` bits are 0.

* The start offset o of a packet is the number of leading null halfwords of
  its first beat (halfwords 0 to o-1). A first beat that is null throughout
  and is not the last beat counts as o = 0.
* The last beat ends the payload after its last halfword that is not null.
  Trailing null halfwords of the last beat carry no payload.
* Every other halfword is payload, whatever its ``tkeep`` bits.
* ``keep_error`` is set when any ``tkeep`` pair is 01 or 10, when a null
  halfword stands anywhere other than the leading run of the first beat or
  the trailing run of the last beat, when a multi-beat packet has a first
  beat that is null throughout, or when a packet has no payload at all. A
  packet with no payload contributes no block and does not set
  ``short_packet``.

The payload is a sequence of halfwords h[0], h[1] and so on. In BF16 element
n is h[n]. In FP32 element n is {h[2n+1], h[2n]}, so the lower halfword comes
first. Block b of the packet holds elements 32b to 32b+31 and goes to slot
(tuser + b) mod 64. A block is four rows of 8 elements. Row r (0 to 3) holds
elements 8r to 8r+7 of the block, and lane i takes element 8r+i. Once the
halfwords are aligned, a BF16 beat carries two rows and an FP32 beat one.

A packet whose payload does not fill its last block is a short packet. The
missing halfwords are taken as zero, the block is accumulated as usual, and
``short_packet`` is set. In FP32 a payload of an odd number of halfwords
leaves the last element without its upper halfword, so that element reads as
zero.

Each element is unpacked into a sign s, a biased exponent e and a 16-bit
significand m:

.. list-table::
   :header-rows: 1

   * - Format
     - s
     - e
     - m
   * - BF16 (bits 15:0)
     - bit 15
     - bits 14:7
     - {1, bits 6:0, 8'b0}
   * - FP32 (bits 31:0)
     - bit 31
     - bits 30:23
     - {1, bits 22:8}

An element with e = 0 (zero or subnormal) is flushed to zero. An element with
e = 255 (NaN or Inf) is taken as zero and sets the error flag of its block and
the sticky ``nan_inf`` status. A flushed or erroneous element has m = 0 and
takes no part in the exponent maximum. The value of an element is
(-1)^s x m x 2^(e-142).

Accumulation
------------

Each slot holds in flip-flops an exponent E_s, a count C (0 to 127) and an
error flag, and in the accumulator memory one 32-bit two's-complement sum for
each of its 32 elements. The sum of element 8r+i of slot s is kept by lane i
in its macro, in word 2s + (r div 2), in bits 31:0 for even r and bits 63:32
for odd r. A slot with C = 0 is empty, and its exponent and sums
are not used.

When a block for a slot is scanned, its block exponent is

* E = max(E_in, E_s) when C > 0,
* E = E_in when C = 0,

where E_in is the largest e over the block's normal elements, or 0 when it has
none. For each element the contribution is

  a = (m x 2^7) >> (E - e), taken as 0 when E - e > 22,

which keeps 7 guard bits and truncates the magnitude, then negated when s = 1.
The stored sum A is replaced by

  A' = (A >>> min(E - E_s, 31)) + c   when C > 0,

  A' = c                              when C = 0,

where >>> is an arithmetic shift, so the stored sum is truncated toward minus
infinity. The slot then holds E_s = E, C = C + 1 and an error flag that is the
OR of the old flag and the block's. A sum represents the value
A x 2^(E-149). No sum can overflow, since a contribution is below 2^23 in
magnitude and a slot completes after at most 128 of them.

The block completes when C + 1 reaches or passes the configured peer count P.
Its final sums go to the requantizer and the slot becomes empty (C = 0, error
clear). The sums left in the memory are not cleared, because an empty slot
never reads them.

Requantization
--------------

A completed block has 32 sums A_0 to A_31, its exponent E and its error
flag. Let a_i = \|A_i\| and let p be the position of the most significant one in
the OR of all a_i (0 to 31).

* Scale. X = min(max(p + E - 30, 0), 254). This is the OCP MX rule: the
  largest element's exponent less 8, the largest E4M3 exponent, biased by
  127. Since every sum is below 2^30 in magnitude, p + E - 30 never exceeds
  253 and the upper bound of the clamp does not bind. A block whose sums are
  all zero has X = 0. A block with its error flag set is sent with the scale
  field 0xFF and the error flag, and its elements are computed as below.
* Zero flag. From release 1.1 the zero flag is set on a block whose sums are
  all zero and whose error flag is clear, so an error block never carries it.
  In release 1.0 it is set on every block whose sums are all zero, error
  blocks included (see Releases below).
* Element i has the value q_i = A_i x 2^t with t = E - 22 - X.
* For a_i = 0 the element is 0x00. Otherwise let j be the position of the
  most significant one of a_i and k = j + t, the binade of \|q_i\|. The E4M3
  LSB is 2^l with l = k - 3 for k >= -6 and l = -9 below (the subnormal
  range).
* Rounding. r = floor(a_i x 2^(t - l + 8)) is the magnitude in units of a
  256th of the LSB, truncated. With the 8-bit draw d of the element,
  u = floor((r + d) / 256), and the rounded magnitude is v = u x 2^l.
* Saturation. A v above 448 becomes 448.
* Encoding. v is exactly representable in E4M3 and is encoded with the sign
  of A_i. A v of zero is encoded 0x00, never as negative zero.

Lane i rounds elements i, i+8, i+16 and i+24 of the block, in that order,
with four consecutive draws.

Each lane has a 16-bit Galois LFSR that shifts right and applies the mask
0xB400 (x^16 + x^14 + x^13 + x^11 + 1) when the bit shifted out is one. A draw
advances the LFSR by eight steps and takes the low 8 bits of the new state.
Every completed block takes exactly four draws in every lane, whether it is
an error block or a zero block. At each configuration load, lane i is loaded
with its seed, and a seed of zero is replaced by 0xACE1, since a zero state
never leaves zero.

The output beat carries element i in ``m_axis_tdata[8i+7:8i]``, and in
``m_axis_tuser`` the scale (bits 7:0), the slot (bits 13:8), the error flag
(bit 14) and the zero flag (bit 15). Each beat is a packet of its own, so
``m_axis_tlast`` is high whenever ``m_axis_tvalid`` is. Results leave in the
order in which their blocks were scanned.

Pipeline
--------

Stage names count from L, the cycle in which the block's last needed beat is
in the port register P0, and the scan cycle is t = L+2. Rows leave the scan
stage one a cycle, and every issued row reads its word of the accumulator
memory in its read cycle and writes its half of that word two cycles later.
This holds for a fresh block (C = 0), whose read data are taken as zero, as
for every other, so the memory sees the same pattern of accesses for every
block.

.. list-table:: Schedule of one block
   :header-rows: 1

   * - Cycle
     - Work
   * - L
     - Realigner rotates the last beat, aligned beat registered at the end of
       the cycle (stage A).
   * - L+1
     - Unpack of the last rows, exponent maximum of each row, rows written
       into the row buffer.
   * - t = L+2
     - Scan cycle: E_in from the maxima of the block's four rows, E computed
       with the block state, block state read and updated (the write lands
       at the end of t+1, before the slot's next read for a block), credit
       check, issue. Read address of row 0.
   * - t+1
     - Row 0 aligned to E. Row 0 read data shifted right arithmetically by
       min(E - E_s, 31), or taken as zero when C = 0. Both registered. Read
       address of row 1.
   * - t+2
     - Row 0 added. The sum drives the write port of the macro and the
       requantizer input, and is written at the end of the cycle. Row 1
       aligned and its read data shifted. Read address of row 2.
   * - t+3
     - Row 1 added and written. Row 2 aligned and shifted. Read address of
       row 3.
   * - t+4
     - Row 2 added and written. Row 3 aligned and shifted. Earliest scan
       cycle of the next block.
   * - t+5
     - Row 3 added and written.

The adder output goes to the macro without a register, because the macro
registers its write inputs. The lane is placed beside its macro's pin edge, so
the add, the short wire and the macro's write setup fit in one cycle, while
the read-data cycle carries the macro's clock-to-data delay and the stored-sum
shift.

The accumulate span of a block runs from the cycle in which its first beat is
in P0 to the cycle of its last accumulator write (row 3, at t+5 = L+7). It
counts the whole block, not each element, for a block whose beats arrive in
consecutive cycles and which is issued in its first possible scan cycle. A
block that shares a beat with its neighbour counts that beat.

.. list-table:: Accumulate span
   :header-rows: 1

   * - Format and offset
     - Beats
     - First beat in P0
     - Span (cycles)
   * - BF16, offset 0
     - 2
     - L-1
     - 8
   * - BF16, offset 1 to 15
     - 3
     - L-2
     - 9
   * - FP32, offset 0
     - 4
     - L-3
     - 10
   * - FP32, offset 1 to 15
     - 5
     - L-4
     - 11

The block-state read-after-write window is sized to a span of at most 12
cycles, the limit of this specification, so one register stage can still be
added ahead of the scan stage for wire.

Issue spacing
~~~~~~~~~~~~~

There is no bypass from the accumulator write back to the read. Two rules keep
every sum correct:

1. A row of a slot is read only in a cycle after the previous block of that
   slot wrote it.
2. No word is read and written in the same cycle.

The memory is read only for issued rows, so every read is followed two cycles
later by the write of the same row, and a block that waits at the scan stage
reads nothing.

A block scanned at t reads word 2s at t and t+1 (rows 0 and 1) and word 2s+1
at t+2 and t+3 (rows 2 and 3), and writes word 2s at t+2 and t+3 and word
2s+1 at t+4 and t+5. The lanes take one row a cycle, so the scan stage issues
at most one block every four cycles, and the next scan cycle is t+4 at the
earliest. A block of the same slot scanned at t' >= t+4 reads row r at t'+r,
after the write of that row at t+2+r. It reads word 2s no earlier than t+4,
after the last write of that word at t+3, and word 2s+1 no earlier than t+6,
after the last write of that word at t+5. Within one block the reads of word
2s+1 meet the writes of word 2s. Blocks of other slots use other words. The
four-cycle spacing therefore keeps both rules in every case, blocks of one
slot can follow each other at four cycles a block, and no interlock is built.
If a register stage is ever added between the read and the write of a row,
the rules no longer follow from the spacing, and a time-based interlock (a
slot and a down-counter for each block in flight) is needed.

A block is issued when all four of its rows are in the row buffer, at least
four cycles have passed since the last issue, and, when it will complete, a
credit of the output buffer is free. A block waiting at the scan stage holds
the row buffer, and the input port stops once the row buffer is full, so
backpressure from ``m_axis_tready`` reaches ``s_axis_tready`` through the row
buffer and never stops a block that has been issued.

Output credits
~~~~~~~~~~~~~~

The output buffer has eight entries and the scan stage holds eight credits.
A completing block takes a credit when it is issued, and the credit returns
when its beat leaves on ``m_axis``. A block that does not complete needs no
credit.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The requantizer registers each row's sums at its input. It folds the
magnitudes of each row into a running OR and holds rows 0 to 2 in a three-row
buffer until row 3 has arrived, then runs four register stages. An entry
written into an empty output buffer at the end of one cycle is valid on
``m_axis`` in the next. With an empty pipeline, a single-peer block whose last
beat is accepted at cycle c is in P0 at c+1 (L), its row 3 sum is in the
requantizer input register at L+8, and its result is valid on ``m_axis`` at
L+13, that is cycle c+14, in BF16 and FP32 alike. A short packet's missing
beats are filled after its last beat, one a cycle, and the realigner takes no
beat of the next packet until then, so a single-peer block that ends a short
packet is valid at c+14+m, where m is the number of beats that the packet
lacks to fill it. The result is valid six cycles after the block's last
accumulator write.

The sustained rate is one block every four cycles in BF16, where a block is
two beats, and in FP32, where it is four. A packet at a nonzero offset adds
one beat, so one-block FP32 packets at a nonzero offset take five cycles a
block. The bench measures the rate as cycles from the first accepted beat to
the last result, divided by the number of blocks contributed, and reports it
as ``bf16_cycles_per_block`` and ``fp32_cycles_per_block``. The limits are
five and five.

Configuration
-------------

The ring registers (format, peer count and 8 seeds) are written one at a
time over the ring. They take effect in two steps, so that a configuration
that is still being written never reaches the accumulator:

1. A COMMIT command copies all ring registers at once into the holding
   register and marks it valid. The holding register has no reset, and it is
   written only while no load handshake is in progress.
2. The ``clk`` side loads its shadow copy from the holding register in a
   qualified crossing. It stops taking new packets after the current one,
   waits until the realigner, row buffer, lanes and requantizer are empty,
   then loads the shadow, reseeds every LFSR, and clears all 64 slots. If any
   slot had a nonzero count, ``slots_dropped`` is set. The load sets the
   sticky ``loaded`` status bit.

The output buffer is not drained for a load, since results no longer depend
on the configuration once requantized.

From release 2.1 the ring node also holds REVISION, a read-only constant that
names the release (section "Releases"). It is no part of the configuration, so
a COMMIT does not copy it and a write to it is refused.

A COMMIT that arrives while a load handshake is in progress is not executed,
and its word leaves the node with the done bit clear. The ring master retries
it.

The handshake is a four-phase request and acknowledge. ``ring_clk`` raises
the request, the ``clk`` side loads and raises the acknowledge, the request
falls, then the acknowledge falls. The ``clk`` side also holds a
``need_load`` level while its shadow is not valid. While that level is seen
and the holding register is valid, the ring side raises the request without a
new copy.

Resets
------

``rst_n`` resets the ``clk`` domain. It is the ARESETn of both stream
interfaces, as AXI4-Stream requires, so the receive transport and the
transmit scheduler are reset with the slice, and the first beat after reset
starts a packet. ``ring_rst_n`` resets the ``ring_clk`` domain.

``rst_n`` is asserted asynchronously into a two-stage synchronizer and
released on ``clk``. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the
synchronizer output, so they fall as soon as ``rst_n`` is asserted.
``ring_rst_n`` is synchronized in both directions, since the next node on the
ring samples ``ring_out_valid`` as ordinary data and must never see it fall at
an arbitrary time. All other registers that need a reset are reset
synchronously from their domain's synchronizer, because no ASAP7 scan
flip-flop has a reset pin. The ``clk`` side's acknowledges of the load and
status clear handshakes follow their requests and are not reset by
``rst_n``, so that a request answered before a reset is never answered a
second time after it.

The accumulator memories see no read and no write from the second rising edge
of ``clk`` after the synchronizer output falls up to and including the edge at
which it rises again. The first
edge can still complete an access that was set up in the cycle before, which
is harmless, because the reset empties every slot.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Pipeline, row buffer, block state, output buffer and sticky status are
       cleared and the shadow is marked invalid. ``s_axis_tready`` stays low until the shadow has
       been loaded again from the holding register, so the slice resumes on
       the last committed configuration. Results not yet taken from
       ``m_axis`` are lost.
   * - ``ring_rst_n``
     - Ring registers return to their defaults (BF16, one peer, seeds 0), the
       holding register is marked invalid, and the node forwards nothing and
       drives ``ring_out_valid`` low. The ``clk`` side keeps working on its
       shadow. STATUS then shows ``committed`` clear with ``clk_ready`` set,
       which means that the two sides differ. A ``clk`` side without a valid
       shadow stays unloaded, with ``s_axis_tready`` low, until the next
       COMMIT.

The minimum assertion is 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``ring_clk`` for ``ring_rst_n``. These cover the two synchronizer stages and
one cycle in which every register is reset. No handshake needs a longer
reset. After a ``clk`` reset in any cycle of a load, the ``clk`` side loads
the stable holding register exactly once: at once if it had not yet
acknowledged the request, and otherwise when the ring side, having seen the
acknowledge fall and the shadow empty, requests the load again. A status
clear that the ``clk`` side has acknowledged is not applied again.

At power-up both resets are asserted, and ``rst_n`` is released only after
``ring_rst_n`` has been asserted for at least 4 cycles of ``ring_clk``.
Otherwise the ``clk`` side could load a holding register that the ring side
has not yet marked invalid. Until the first COMMIT after power-up has been
loaded, ``s_axis_tready`` stays low.

Scan and clock gating
---------------------

Every flip-flop except those of the reset synchronizers is replaced after
synthesis by an ``SDFHx1`` scan flip-flop and stitched into one of 12 chains,
balanced within 5%, in placement order after global placement. In ``shift``
both clocks run at 10 ns with the same phase, and a ``DLLx1`` lockup latch
sits wherever a chain passes from the ``ring_clk`` tree to the ``clk`` tree or
back. The ``ring_clk`` flip-flops form one segment inside a chain, so every
chain starts and ends on ``clk``, the clock of the scan port budgets. ``scan_en`` is also the test enable of every clock gate, and the
accumulator memory's read and write enables are held off while it is high.
The RTL declares ``scan_in`` and ``scan_out`` with the outputs tied low.

Clock gates cover the port and realigner registers, the row buffer, the
block-state entries, the issue register, the lane and requantizer pipeline
registers, the output buffer entries, the LFSRs, the ring registers and the
shadow configuration.

Ports and neighbours
--------------------

The port budgets are the limits of this specification, in ``func``, counted
from the mean clock arrival at the port registers, since the neighbouring
blocks balance their trees to the same 350 ps insertion. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Driver or load
     - Reason
   * - ``s_axis_*`` inputs
     - 340 ps input delay
     - ``BUFx4_ASAP7_75t_L``
     - the receive transport abuts the west edge
   * - ``s_axis_tready``
     - 340 ps output delay
     - 4 fF
     - short wire into the transport's skid logic
   * - ``m_axis_*`` outputs
     - 425 ps output delay
     - 12 fF
     - the transmit scheduler lies about 50 um east
   * - ``m_axis_tready``
     - 425 ps input delay
     - ``BUFx4_ASAP7_75t_L``
     - transmit scheduler register
   * - ``ring_in_*``
     - 1.8 ns input delay on ``ring_clk``
     - ``BUFx4_ASAP7_75t_L``
     - register of the previous node
   * - ``ring_out_*``
     - 1.8 ns output delay on ``ring_clk``
     - 20 fF
     - about 100 um of wire to the next slice
   * - ``clk``, ``ring_clk``
     - none
     - ``BUFx8_ASAP7_75t_L``
     - the chip clock tree ends in a large buffer
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``
     - asynchronous or static
     - ``BUFx2_ASAP7_75t_L``
     - reset controller and tester
   * - ``scan_in``, ``scan_out``
     - 425 ps in ``func``, 3.0 ns in ``shift``
     - ``BUFx2_ASAP7_75t_L``, 10 fF
     - chip test multiplexer

In ``shift`` both clocks run at 10 ns and the stream and ring ports keep their
``func`` budgets. The chains cross between the trees only through the lockup
latches, which are timed. The functional crossings into D pins are not checked
for hold in ``shift``, because no D pin is captured while ``scan_en`` is high. ``rst_n`` and ``ring_rst_n`` are bounded by one ``clk``
period from the port to their synchronizers.

Speed grades
------------

The NIC derives ``clk`` from its 156.25 MHz reference. The standard grade
multiplies it by 7.5, a faster grade by 8. One database, GDS, LEF and
Liberty set serve both, and each grade has its own ``func`` SDC.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - BF16 a slice
     - ``func`` SDC
   * - standard
     - 1171.875 MHz, 853 ps
     - 150 Gb/s
     - ``constraints/are_slice.func.sdc``
   * - 1250
     - 1250 MHz, 800 ps
     - 160 Gb/s
     - ``constraints/are_slice_1250.func.sdc``

Every other figure is the same at both grades and in the same units: 5% OCV,
26 ps of setup and 8 ps of hold uncertainty, ``ring_clk`` at 250 MHz, the
port budgets above in ps (so the block's own share of the cycle is 53 ps
less at 1250 MHz), insertion of at most 350 ps at SS, and IR drop of at most
2% a rail at each grade's activity. The SDCs differ only in the ``clk``
period and in the four bounds that are one ``clk`` period: ``rst_n`` and
``ring_rst_n`` to their synchronizers, and the crossings each way.
``scripts/grade_sdc.py`` writes both from ``constraints/are_slice.func.sdc.in``.
``shift`` is the same at both grades.

Physical plan
-------------

The outline is a rectangle 1.4 times as wide as tall, sized at RTL freeze
from a placement for 46% utilization (standard cells and taps, without fill
or decap, plus macros, over the core). The core lies 2.16 um inside the die
on every side. Its height is a multiple of 2.16 um, where rows and M4 tracks
meet, so that macros flush with the core edge have their pins on track. The
die width is 1.4 times the die height, rounded to 0.216 um. Of the two core
heights on the 2.16 um grid next to the exact one, the one whose utilization
is nearer 46% is taken (``flow/floorplan.mk``).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 181.44
     - 129.6
     - 23,514.6
   * - Core
     - 177.12
     - 125.28
     - 22,189.6

The outline was sized from 10,061 um2 of standard cells, taps and macros: the
first eight-lane placement (9,554 um2) grown by the 5.3% that the tree and
hold repair added up to the final database of the last 16-lane pass. At 46%
this needs a core of 21,872 um2, 124.99 um high at the aspect ratio of 1.4,
which lies between 57 and 58 steps of the grid:

.. list-table::
   :header-rows: 1

   * - Core height (um)
     - Die (um)
     - Core (um)
     - Core area (um2)
     - Utilization
   * - 123.12 (57 steps)
     - 178.416 x 127.44
     - 174.096 x 123.12
     - 21,434.7
     - 46.94%
   * - 125.28 (58 steps)
     - 181.44 x 129.6
     - 177.12 x 125.28
     - 22,189.6
     - 45.34%

The smaller outline lies 0.94 points above 46% and the larger 0.66 points
below it, so the larger is the 46% outline on this grid. The first full
eight-lane pass came to 10,050 um2 after the tree and its repair, and the
signed-off database of run 8 to 10,082 um2 (45.4%). Both give the same
choice, since the smaller outline would then stand at 46.9% and 47.0%.

The input stream enters on the west edge, and the port register, realigner
and unpack sit in the west third. The scan, block state and exponent
broadcast registers sit in the centre. The macros stand flush with the core
edge in the middle of x, those of lanes 0 to 3 on the south edge and those of
lanes 4 to 7 on the north edge, in lane order from west to east. A macro has
all its pins on one edge (its M4 left edge in R0). The four macros of an edge
form two back-to-back pairs, each macro turned by R0 or MY so that its pin
edge faces away from its partner, and lane k is placed beside the pin edge of
macro k. The channel between the two pairs therefore holds one lane a macro,
the lanes of the two inner macros with the memory pins that face them, and
the lanes of the outer macros sit beyond the pairs. A lane is about 1,350
cells, some 200 um2, which takes about 10 um of width at 60% density beside
the 33.6 um pin edge, so the channel is 20 um wide. A row beside a macro gets
no tap when it is shorter than 14 um, so macros abut or leave at least that
much. The requantizer and the output buffer sit in the east third beside the
output pins, which are ordered by lane from south to north with the four
elements of each lane together. Ring, scan, clock and reset pins sit on the
south edge clear of the macro row.

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5 and M6
straps over the macros' M4 supply pins, and M7, M8 and M9 straps to the block
supply pins on M9, where the chip top connects from above.

The ``clk`` tree starts at the south pin and is built of ``BUFx12`` class
buffers with clock wire RC taken from M5. Its insertion delay must stay
within 350 ps at SS to every register and macro clock pin, to balance with
the neighbouring blocks. The macro clock pins are disconnected before the
tree is built and driven from their own buffer on the register tree
afterwards.

The tree builder treats the clock gates as macro sinks and gives each gate's
registers a subtree of their own, so the branches can differ by tens of
picoseconds. After the tree is built, the root of each branch (a gate, the
root buffer of the ungated registers or a macro's buffer) is moved toward the
mean register arrival at SS, a late one by taking its clock ahead of the
trunk buffer that drives it and an early one by a buffer in front.

Spare cells
~~~~~~~~~~~

A later fix to the released layout must change metal only, so the base
layers hold spare cells from release 2.0 on. They are created after global
placement (``flow/spare_cells.tcl``) in groups, each enough for a small
change:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - AND2, OR2
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 1
   * - buffer, hold delay
     - ``BUFx2_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R``
     - 1 each
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1

A group is 13 cells named ``spare_g<N>_<role>``, placed together at its
lattice point. Legalization spreads a group over two to five rows; in run 12
every group lies within 1.8 x 1.1 um. Every gate
input is tied low by the group's own tie cell, every gate output is open,
and the gates and the tie cell are ``dont_touch``, so that repair, the scan
swap and the ECO stage leave them alone. The flip-flop has D tied low, is
stitched into the scan chains like any other, and is not ``dont_touch``,
since a ``dont_touch`` sink stops the tree builder. It hangs on the ungated
``clk`` tree and is balanced by it, so a later ECO needs no clock change.
The four groups nearest the middle of the ring node hang their flip-flop on
the ungated ``ring_clk`` tree instead, inside that clock's chain segment, so
that a fix in the ring node needs no new crossing and no lockup latch.

The groups stand on a diamond lattice over the core: columns 20 um apart from
the west core edge to the east one, groups 40 um apart in a column, and every
other column shifted by 20 um. Each group then covers the square of 20 um
Manhattan reach around it, 800 um2, and a wire from a cell to its nearest
group is at most 20 um long away from the core edges. The lattice points are
clamped into the core, which gives 10 columns of 4 groups, and a point on a
macro or its halo moves to the nearest row spot where the whole group fits.
The lattice is taken from the core's rows by query, so it follows the
outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core (um)
     - 177.12 x 125.28
   * - Columns, groups a column
     - 10, 4
   * - Groups
     - 40, of which 4 on ``ring_clk``
   * - Cells in groups
     - 520
   * - Delay cells beside macro pin edges
     - 8 x 4, with a tie cell each
   * - Spare cells in all
     - 560, about 1.2% of the 47,300 placed cells

An input of an accumulator macro needs about 50 ps of hold at FF, while a
group's two inverters give about 10 ps. Each group therefore holds a buffer
and an ``HB4xp67`` delay cell (about 36 ps at FF), and four more
``HB4xp67`` cells stand in a column beside each macro's pin edge, outside
its halo, tied by a tie cell of their own (``spare_m<K>_delay_<J>``). The
spares are fixed after detailed placement, so no later legalization moves
them.

The spares add about 0.3% of the core area, which leaves the outline fixed
at RTL freeze at 45.7% utilization (run 12's sign-off).

Unit boundaries
---------------

The units meet at the signals below, all on ``clk`` unless named otherwise.
``reset_n`` is the output of the domain's synchronizer and resets every
register synchronously. Element i of a row bus, or lane i, is at bits
8i+7:8i of an exponent bus, 16i+15:16i of a significand or seed bus, and i of
a sign bus.

Issue of rows to the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``are_scan`` drives these from registers. Row r of a block issued in scan
cycle t is presented in t+1+r.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``issue_valid``
     - 1
     - a row is in the lanes' align stage
   * - ``issue_row``
     - 2
     - row index
   * - ``issue_slot``
     - 6
     - slot of the block
   * - ``issue_exponent``
     - 8
     - block exponent E
   * - ``issue_shift``
     - 5
     - min(E - E_s, 31), the stored-sum shift
   * - ``issue_fresh``
     - 1
     - the slot was empty, so the stored sum is taken as zero
   * - ``issue_complete``
     - 1
     - the block completes with this contribution
   * - ``issue_error``
     - 1
     - error flag of the slot including this block
   * - ``issue_sign``
     - 8
     - element signs
   * - ``issue_exp``
     - 64
     - element exponents e
   * - ``issue_sig``
     - 128
     - element significands m, zero for flushed and erroneous elements

The memory read port of every macro is driven by ``are_scan``:
``acc_read_enable`` and ``acc_read_address`` (7 bits, slot x 2 + (r div 2))
in t+r for row r. The enable is high only in the read cycles of issued rows,
so in the scan cycle it follows the issue decision.

Lanes, memory and requantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane i is connected to macro i (instance ``g_bank[i].u_acc_ram``) alone and
takes bits 31:0 of its read data for an even row and bits 63:32 for an odd
row. For row r of a block scanned at t, its stages are align (t+1+r), in
which the element is aligned and the read data are shifted, both into
registers, and add (t+2+r). In the add stage the adder output drives the
macro's write port without a register: ``write_enable``, ``write_address``
(slot x 2 + (r div 2)), ``write_data`` (the 32-bit sum in both halves) and
``write_mask`` (all ones on bits 31:0 for an even row or on bits 63:32 for an
odd row, and all zeros on the other half). The same adder output goes to the
requantizer, which registers it at its input. The requantizer takes a
completing block's rows as they are added, holds rows 0 to 2, and starts when
row 3 is in its input register.

``are_acc_ram`` has the ports ``clk``, ``scan_en``, ``read_enable``,
``read_address`` (7), ``read_data`` (64), ``write_enable``,
``write_address`` (7), ``write_data`` (64) and ``write_mask`` (64). A write
changes only the bits whose mask bit is set. Read data appear after the
rising edge that samples the read address and hold until the next read. A
read and a write of one address at the same edge return the old data, which
the schedule never relies on.

Configuration, drain and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``are_cfg_cdc`` drives the shadow configuration and takes the drain and
status signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir from ``are_cfg_cdc``
     - Meaning
   * - ``cfg_valid``
     - out
     - the shadow holds a loaded configuration
   * - ``cfg_format``
     - out
     - 0 for BF16, 1 for FP32
   * - ``cfg_peers_minus_one``
     - out
     - 7 bits, peer count less one
   * - ``cfg_seeds``
     - out
     - 128 bits, seeds as written (zero not yet replaced), seed of lane i in
       bits 16i+15:16i
   * - ``cfg_load``
     - out
     - one-cycle pulse in the first cycle that shows the new shadow. Slots are
       cleared and LFSRs loaded at the edge that ends it.
   * - ``load_hold``
     - out
     - take no new packet, finish the current one
   * - ``drained``
     - in
     - the realigner is between packets, ``s_axis_tready`` is low, and the
       row buffer, lanes and requantizer hold nothing
   * - ``event_nan_inf``, ``event_keep_error``, ``event_short_packet``,
       ``event_slots_dropped``
     - in
     - one-cycle pulses that set the sticky status bits

``are_out_fifo`` returns a credit to ``are_scan`` with the one-cycle pulse
``credit_return`` for each result taken on ``m_axis``.

Releases
--------

Release 1.0 is the flow's implementation of the frozen RTL. Release 1.1 is a
functional ECO on release 1.0's routed database that clears the zero flag of
every error block: one gate on the D input of ``round_zero`` in the
requantizer's round stage. Release 2.0 is a new implementation of release
1.1's function, with the change in the RTL and spare cells in the base layers
(section "Spare cells"). It keeps release 1.1's outline, pins, port names and
clocks, so the top keeps its floorplan and constraints, but its timing is new
and the top must time it again from its views.

Release 2.1 adds a read-only REVISION register to the ring node at address
0x04. It holds the major release in bits 15:8 and the minor release in bits
7:0 (Lilyturf-ARE slice interface, section "Registers"), so release 2.1 reads
0x0201 and release 3.0 reads 0x0300. Software on the NIC has no other way to
tell the releases apart, and their zero flags differ: release 1.0 sets the
zero flag on an error block whose sums are all zero, and releases 1.1 and 2.0
do not (section "Requantization"). A read of REVISION is executed like any
other read, and a write to it is refused like a write to an unknown address.
Release 2.0 and older releases have no register at 0x04 and answer a read of
it with done clear and hop 63, which the ring master takes as release 2.0 or
older. Every other register, ring word and result of release 2.1 is release
2.0's.

Release 2.1 is a metal-only ECO on release 2.0's final database. The register
is built from release 2.0's spare cells, connected and routed on M1 to M7, so
only the metal and via masks change. No cell is added, removed, moved or
resized, and the outline, pins, placement, clock tree and the supply layers
M8 and M9 are release 2.0's. Its RTL is release 2.0's, whose freeze stands,
and its change to the RTL, the model and the cases is ``eco/revision.patch``
at its commit 77fa424, which is applied to a copy of the project as release
1.1's change was. The
new logic has no register and all of its inputs are on ``ring_clk``, so it
adds no crossing and leaves the scan chains as they are.

Release 3.0 takes the REVISION register into ``rtl/``, the model and the
cases with the value 0x0300, as release 2.0 took release 1.1's change. A read
of 0x04 thus returns 0x0300 from release 3.0, 0x0201 from release 2.1, and
done clear with hop 63 from release 2.0 and older. Writes to REVISION and
every other register, ring word and result are release 2.1's.

Release 3.1 is a new implementation of release 3.0's RTL with two
corrections, and REVISION reads 0x0301. A ``clk`` reset during a load
handshake is followed by exactly one load (section "Resets"), where release
3.0 could load twice after a reset of under 8 cycles and clear the slots that
the traffic after the reset had begun to fill. A packet of more than one beat
whose last beat is null throughout sets ``short_packet`` when its payload
does not fill its last block, which release 3.0 left clear. Every other
register, ring word, result and port cycle is release 3.0's.

.. list-table::
   :header-rows: 1

   * - Release
     - Zero flag (``m_axis_tuser`` bit 15)
     - RTL
     - Database
   * - 1.0
     - sums all zero
     - commit 7e37683
     - the flow's final database
   * - 1.1
     - sums all zero and error flag clear
     - 1.0's with the zero-flag patch of commit c0d703c
     - release 1.0's final database with the ECO
   * - 2.0
     - sums all zero and error flag clear
     - frozen at commit ea15090
     - the flow's final database, with spare cells
   * - 2.1
     - sums all zero and error flag clear
     - release 2.0's with ``eco/revision.patch`` of commit 77fa424
     - release 2.0's final database with a metal-only ECO on its spare cells
   * - 3.0
     - sums all zero and error flag clear
     - frozen at commit c09b7e9, with REVISION reading 0x0300
     - the flow's final database at 800 ps, with spare cells, signed off at
       both grades
   * - 3.1
     - sums all zero and error flag clear
     - ``rtl/``, release 3.0's with the two corrections, REVISION reading
       0x0301
     - the flow's final database at 800 ps, with spare cells, signed off at
       both grades
