Run 12: release 2.0, spare cells (in progress)
==============================================

Release 2.0 implements the slice again from RTL with release 1.1's function
in ``rtl/`` (commit ea15090) and spare cells in the base layers
(specification, section "Spare cells"), in release 1.0's outline. The stages
ran at 12 threads in ``build/flow``::

    make place NUM_CORES=12
    make global-route NUM_CORES=12

This record covers synthesis to detailed route and the clock tree trials.
The final stage, the ECO stage, the views and the sign-off of release 2.0
had not finished when it was written.

Synthesis and placement
-----------------------

Synthesis of the RTL with the zero flag gave 44,115 cells (44,025 for
release 1.0, 44,107 for release 1.1's patched copy), 10,558 flip-flops and
130 clock gates. The spare step after global placement printed::

    spare cells: 40 groups (4 on ring_clk), 8 macro edges, 560 cells, farthest row site 22.4 um from a group (at 119.6 32.1)
    scan stitch: 10594 flip-flops on 12 chains, 367 hop buffers, 2 synchronizer flip-flops left off

The floorplan check on the placed database counted the spares by kind
(AND 40, AO 40, BUF 40, HB 72, INV 80, NAND 80, NOR 80, OR 40, SDFH 40,
TIELO 48) and clock (36 on ``clk``, 4 on ``ring_clk``), found the farthest
placed cell 22.4 um from a group, and balanced the chains at 883 and 882
flip-flops. The four ``ring_clk`` groups are ``spare_g25``, ``g29``,
``g30`` and ``g33``, nearest the median place of the ring node's cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (release 1.0)
     - Run 12
   * - Cells synthesized
     - 44,025
     - 44,115
   * - Scan flip-flops, chain lengths
     - 10,554, 880 and 879
     - 10,594, 883 and 882
   * - Hop buffers of the stitch
     - 363
     - 367
   * - Setup, hold at placement, ideal clocks (ps)
     - +33.8, -12.6
     - -5.8, -14.1
   * - Hold buffers after the tree, at global route
     - 1,271, 512
     - 1,207, 399
   * - Setup at SS, hold at FF at global route (ps)
     - +20.2, +9.9
     - +19.2, +9.5
   * - Global-route overflow, wire length
     - 0, 385,341 um
     - 0, 388,527 um

The worst placed path ends at ``u_requant.measure_window[24]``, through an
``INVx1`` driving 14 loads at 135 ps of slew. Repair after the tree took it
up, and global route ended at +19.2 ps of setup at SS, 1 ps under release
1.0's at the same stage.

Clock tree
----------

The first tree of the new placement left three macros late and the stream
port registers later than release 1.0's. At SS with placement parasitics,
before repair (probe scripts on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run 9
     - Run 12, first tree
     - Trial t7, committed
   * - Registers' mean ``clk`` arrival
     - 257.2
     - 268.8
     - 268.3
   * - Stream port registers, mean (min, max)
     - 256.5 (246.0, 268.9)
     - 267.6 (256.3, 280.6)
     - 258.0 (251.7, 266.7)
   * - Latest macro branch
     - 263.8
     - 323.3
     - within 21.2 of the mean

Three macro buffers (banks 1, 4 and 5) took their clock from leaf nets of
the ungated register tree. ``flow/cts.tcl`` chose each macro's source by its
arrival plus 20 ps for the buffer stage, but the stage measured 39 to 42 ps
in run 9 and here, and a late branch cannot be brought back: it can only
move ahead of a trunk buffer whose input net has fewer than 12 loads. The
macros came out 51 to 58 ps after the registers' mean. The source is now
chosen with a 40 ps stage and lateness counted twice, which put every macro
branch within 21 ps of the mean in trial t6 and in the committed tree.

The stream port registers hang under two clock gates,
``u_in_port.u_skid_gate`` and ``u_out_fifo.u_output_gate``. Their mean
arrival was 11.1 ps later than run 9's, and release 1.1 signed off at 235.1
ps at SS, 21.4 ps under run 9's value at this point, so release 2.0 would
have come out about 246 ps, outside the 10 ps that the top allows. The
spares did not cause it: with the spare flip-flops off the tree during the
build (trial t4), the registers' mean was 262 ps against 263. Lowering
``-delay_buffer_derate`` to 0.8 (trial t2) changed no delay buffer, and a
balancing target 5 or 10 ps under the mean for every branch (t5, t3) moved
the port registers to 258 ps but left 54 to 60 branches more than 10 ps off
their target. The committed tree aims only the two port branches at 256.5
ps, run 9's value at this point, and the rest at the mean: the output
gate's branch moved ahead of its trunk buffer, from 275.6 to 255.7 ps, and
nothing else changed. The ungated register tree's root delay chain, the
lever that the plan names, holds only the ungated registers and does not
reach these gated branches.

The spare flip-flops joined the ungated ``clk`` tree (202 registers there,
166 in run 9) and the ``ring_clk`` tree, and the tree builder put 5 delay
buffers ahead of the ungated registers' root (7 in run 9).

A restart
---------

The first pass went on into detailed routing. CI's flow check then found
1,040 supply pins on no net in the placed database: ``global_connect`` skips
a ``dont_touch`` instance, and the spare step set ``dont_touch`` before its
own ``global_connect``, so the 520 spare gates and tie cells were not
connected to VDD and VSS. The route was stopped in its second pass (19,857
and 2,384 markers), the step now connects the supplies first, and the flow
was started again from global placement at 19:10 on the machine's clock.
Global placement is before the spare step, and the fix changes only the
spares' supply connections, so the placement, tree and global route above
are expected to repeat. The restarted run is this record's to complete.

The restarted run repeated the first pass: the clock tree report after
repair (+20.7 ps setup, +4.3 ps hold, 1,207 hold buffers), the global route
(+19.2 ps, +9.5 ps, 399 hold buffers, 0 overflow, 388,527 um) and the first
two router passes (19,857 and 2,384 markers) were the same.

Detailed route
--------------

``make route NUM_CORES=12`` from 19:28 to 21:53 on the machine's clock::

    router markers by pass: 19857 2384 1674 141 74 16 14 0
    [INFO DRT-0267] cpu time = 11:51:54, elapsed time = 02:21:14, memory = 22847.97 (MB), peak = 26403.48 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - Router markers by pass
     - 19,307, 2,430, 1,708, 151, 56, 28, 26, 26, 0
     - 19,857, 2,384, 1,674, 141, 74, 16, 14, 0
   * - Detailed route time, peak memory
     - 2 h 21 min, 26.2 GB
     - 2 h 21 min, 26.4 GB
   * - Wire length, vias
     - 296,476 um, 531,825 (final database)
     - 298,920 um, 534,644 (routed, before fill)

Run 12 has 2,444 um (0.8%) more wire and 2,819 more vias than run 9. How
much of that is the spares' own wiring was not measured.
