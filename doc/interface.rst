Lilyturf-ARE slice interface
============================

The slice has an AXI4-Stream input on the west edge, an AXI4-Stream output on
the east edge, and a register ring, clocks, resets and scan on the south edge.
Both streams are on ``clk`` and reset by ``rst_n``, which is their ARESETn. The
ring is on ``ring_clk`` and reset by ``ring_rst_n``. The arithmetic behind the
data is given in the Lilyturf-ARE slice specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - 16 halfwords, halfword 0 in bits 15:0
   * - ``s_axis_tkeep``
     - in
     - 32
     - clk
     - byte enables, read in pairs a halfword
   * - ``s_axis_tuser``
     - in
     - 6
     - clk
     - first slot of the packet, read on the first beat only
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of the packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - registered, low in reset and until a configuration has been loaded
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - 32 E4M3 elements, element 0 in bits 7:0
   * - ``m_axis_tuser``
     - out
     - 16
     - clk
     - bits 7:0 E8M0 scale, 13:8 slot, 14 error, 15 zero
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - equal to ``m_axis_tvalid``: every result is a packet of one beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - registered, low in reset
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - result taken
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring word valid
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - registered ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - registered, low in reset
   * - ``clk``
     - in
     - 1
     -
     - 1171.875 MHz, or 1250 MHz in the 1250 grade
   * - ``rst_n``
     - in
     - 1
     -
     - active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - active low, synchronized on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable, 0 in operation
   * - ``scan_in``
     - in
     - 12
     -
     - one a chain
   * - ``scan_out``
     - out
     - 12
     -
     - one a chain

Input stream
------------

A beat is taken at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` can fall at any time and
does not depend on ``s_axis_tvalid`` in the same cycle. Packets, offsets,
``tkeep`` rules and zero fill are given in the specification (Packets and
elements). A packet carries whole blocks of 32 elements, so a packet that
ends inside a block is completed with zeros and sets ``short_packet``.

The sender should keep ``tkeep`` of the form given there. Other patterns set
``keep_error`` and are parsed by the rules given, without losing alignment of
later packets.

Output stream
-------------

A result is taken at a rising edge of ``clk`` where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, it stays high
and the data stay stable until the result is taken, unless ``rst_n`` is
asserted. Results leave in the order in which their blocks completed. The
slice never drops a result for lack of space. It stops taking completing
blocks instead.

The flags in ``m_axis_tuser`` depend on the release:

.. list-table::
   :header-rows: 1

   * - Block
     - Bit 14 (error)
     - Bit 15 (zero), releases 1.1 to 3.0
     - Bit 15 (zero), release 1.0
     - Scale
   * - sums all zero, error flag clear
     - 0
     - 1
     - 1
     - 0x00
   * - sums all zero, error flag set
     - 1
     - 0
     - 1
     - 0xFF
   * - some sum nonzero, error flag set
     - 1
     - 0
     - 0
     - 0xFF
   * - some sum nonzero, error flag clear
     - 0
     - 0
     - 0
     - X

A consumer that skips the payload of a beat with the zero flag set skips no
error block in releases 1.1, 2.0, 2.1 and 3.0. Release 1.0 sets both flags on an
error block whose sums are all zero, for example one whose contributions hold
only NaN, Inf, zeros and subnormals, so such a consumer must test the error
flag first. Every other field, the elements and the draws are the same in
every release. Software finds the release from the REVISION register (section
"Registers").

Ring
----

The ring is a daisy chain of nodes, each with one register stage. A word
entered at ``ring_in`` with ``ring_in_valid`` high leaves at ``ring_out`` one
``ring_clk`` cycle later, changed as below. Nodes are addressed by position,
so identical slices need no strap.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - done
     - set by the node that executed the command
   * - 30
     - write
     - 1 for a write, 0 for a read
   * - 29:24
     - hop
     - number of nodes to pass before the target
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data on return

A node passes a word with done set unchanged. A word with done clear and a
nonzero hop leaves with hop decremented. A word with done clear and hop zero
is a command for this node. If the node executes it, the word leaves with
done set, and a read returns the register in bits 15:0 with the other bits
unchanged. A command to an address not in the table below, or one that the
node refuses, leaves with done clear and hop 63, since the hop is decremented
modulo 64. No later node in a chain of fewer than 64 nodes can then execute
it. Every word travels on to the end of the chain, where the ring master sees
whether its command was executed.

A node in reset takes nothing from ``ring_in`` and keeps ``ring_out_valid``
low, so a word that reaches it is lost. The ring master detects this by the
missing word.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - FORMAT
     - read, write
     - 0
     - bit 0: 0 for BF16, 1 for FP32. Bits 15:1 read as 0.
   * - 0x01
     - PEERS
     - read, write
     - 0
     - bits 6:0: peer count less one (1 to 128 peers). Bits 15:7 read as 0.
   * - 0x02
     - COMMIT
     - read, write
     - reads 0
     - any write copies FORMAT, PEERS and the seeds into the holding register
       and starts a load. Refused (done clear) while a load is in progress.
       A read returns 0 and is never refused.
   * - 0x03
     - STATUS
     - read, write 1 to clear
     - 0
     - status bits below
   * - 0x04
     - REVISION
     - read
     - 0x0301
     - from release 2.1: bits 15:8 major release, bits 7:0 minor release
       (0x0301 in release 3.1, 0x0300 in 3.0, 0x0201 in 2.1). A write is
       refused. Absent in release 2.0 and older.
   * - 0x10 to 0x17
     - SEED0 to SEED7
     - read, write
     - 0
     - bits 15:0: LFSR seed of lane n (address 0x10 + n)

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - committed
     - the holding register holds a committed copy. Cleared only by
       ``ring_rst_n``. Writes to it are ignored.
   * - 1
     - load_pending
     - a load handshake is in progress. Writes to it are ignored.
   * - 2
     - loaded
     - sticky: the ``clk`` side has loaded a configuration since the bit was
       last cleared.
   * - 3
     - clk_ready
     - the ``clk`` side has a valid shadow configuration. Writes to it are
       ignored.
   * - 8
     - nan_inf
     - sticky: an input element was NaN or Inf
   * - 9
     - keep_error
     - sticky: an input beat broke the ``tkeep`` rules
   * - 10
     - short_packet
     - sticky: a packet ended inside a block
   * - 11
     - slots_dropped
     - sticky: a configuration load cleared a slot with a nonzero count

Bits 2 and 8 to 11 are sticky. Bit 2 lives on the ring side and clears at the
write, unless a load completes in the same cycle, which sets it. A load counts
as in progress (bit 1) from the request until the acknowledge has fallen.
Bits 8 to 11 live in the ``clk`` domain. ``keep_error`` and ``short_packet``
are set at the end of the cycle after the realigner takes the beat that
causes them, ``nan_inf`` at the end of the cycle after its word is
unpacked, and ``slots_dropped`` at the end of the cycle after the load
clears the slots. They reach STATUS through two-stage synchronizers, so a
read that the node executes at the fourth ``ring_clk`` edge after the bit
is set, or at any later edge, shows it. A write of ones to them
starts a clear handshake, and the bits read as cleared once it has finished.
A write with bits 11:8 all zero starts none. A STATUS write that finds a clear
handshake still in progress is refused and leaves with done clear. Bits 3 and
8 to 11 come from the ``clk`` side and keep their values through a
``ring_rst_n`` alone, so STATUS reads 0 after reset only when both domains
were reset.

REVISION is a constant and holds no state. A read of it for this node leaves
with done set, the hop kept and the release in bits 15:0, like any other read. A
write to it is refused like a write to an unknown address: it leaves with
done clear and the hop decremented, so a write with hop 0 leaves with hop 63,
its data are passed on and no register changes. The ring master tells
the releases apart by a read of 0x04 that reaches the node with hop 0:

.. list-table::
   :header-rows: 1

   * - Release
     - Word that leaves the node
   * - 3.1
     - done set, hop 0, bits 15:0 0x0301
   * - 3.0
     - done set, hop 0, bits 15:0 0x0300
   * - 2.1
     - done set, hop 0, bits 15:0 0x0201
   * - 2.0, 1.1 and 1.0
     - done clear, hop 63, the other fields unchanged, since 0x04 is an
       unknown address there

The read does not tell releases 1.0, 1.1 and 2.0 apart, so software that
finds no REVISION register must still test the error flag before the zero
flag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two blocks for one slot in succession
     - The second is issued four cycles after the first at the earliest and
       adds onto the first's sums. Results equal those of the blocks taken
       one at a time in arrival order.
   * - COMMIT while a load is in progress
     - Refused, done clear. The configuration loaded is the one copied at
       the earlier COMMIT.
   * - Register write between two COMMITs
     - No effect on the ``clk`` side until the next COMMIT is loaded.
   * - Configuration load against traffic
     - The packet in progress finishes under the old configuration. The slice
       then takes no new packet until the pipeline is empty and the load is
       done. Slots holding partial sums are cleared, and ``slots_dropped`` is
       set if any were not empty. A packet whose first beat is accepted more
       than five ``clk`` cycles after the ``ring_clk`` edge at which the node
       executes the COMMIT waits for the load.
   * - Status clear against a new error in the same ``clk`` cycle
     - The new error wins and the bit stays set.
   * - Ring command against ``ring_rst_n``
     - A word that reaches a node in reset is lost. A command executed in the
       cycle before the synchronized reset takes effect completes normally.
   * - ``rst_n`` during a load handshake
     - The ``clk`` side clears its shadow and loads the holding register
       exactly once after the reset. If it had not yet acknowledged the
       request, it loads as soon as its reset ends. If it had, the
       acknowledge outlasts the reset, and the ring side, which then finds
       the shadow empty, requests the load again once the acknowledge has
       fallen.
   * - ``ring_rst_n`` during a load handshake
     - The request falls. If the ``clk`` side has already loaded, it keeps
       that configuration. If not, it keeps its previous one. The handshake
       has ended when the reset ends, so the next COMMIT is executed.
   * - A completing block while the output buffer is full
     - It waits at the scan stage, and the row buffer fills behind it.
