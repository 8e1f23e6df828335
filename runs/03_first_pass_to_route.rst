Run 3: first pass through clock tree and routing
================================================

This pass took the RTL of commit d0ba684 with the scan chains of commit
e22d4b1 (ordered by position only) through chain stitching, the clock tree,
global route and detailed route. Its databases are in the ``build/pd`` work
folder of the flow.

Clock tree
----------

The ``clk`` tree is built of SLVT ``BUFx12`` class buffers with clock wire RC
from M5. The sixteen macro clock pins were disconnected before the tree was
built and each macro was hung on its own ``BUFx12f`` afterwards.
``scripts/clock_report.sh`` on ``4_cts.odb`` (placement parasitics) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``clk`` insertion at SS, min / mean / max
     - 244.8 / 271.1 / 320.5 ps
     - 350 ps
   * - ``clk`` insertion with the 5% late derate, max
     - 336.6 ps
     -
   * - worst clock slew, slow / fast
     - 110.7 / 99.4 ps
     - Liberty limits
   * - SLVT share of placed cells
     - 8.96%
     - 25%

The latest sinks are macro clock pins (``g_bank[3]`` and ``g_bank[5]``). The
tree balances gated and free branches coarsely, and the rising skew is
188.7 ps::

    140.5         network latency u_requant.capture_exponent[0]/CLK
            329.3 network latency g_bank[3].u_acc_ram.u_regfile/rclk

Hold repair after the tree inserted 6,669 buffers with a 5 ps margin, and
stopped with RSZ-0060 after 13,209 with a 15 ps margin. Of the hold chains,
3,241 of 4,662 ended at scan inputs: consecutive flops on a chain sat on
different clock-gate subtrees, up to about 190 ps apart. Utilization rose
from 49% to 53%. Commit 46f2486 orders each chain by clock-gate leaf, which
cut the hold buffers to 2,189 to 3,095 and those at scan inputs to under 100
in two trial runs through the tree (placed setup +1.2 ps). That order is for
the next pass.

Global route
------------

No overflow, 18.5% of the routing resource used, M2 at 37.9%::

    M2   557952   211478   37.90%   0 / 0 / 0
    M3   787950   231834   29.42%   0 / 0 / 0
    M4   606597   105826   17.45%   0 / 0 / 0

With global-route parasitics, ``func`` setup at SS was -6.4 ps (TNS
-13.2 ps) in the requantizer window and the unpack maximum, hold +12.3 ps at
SS and +4.6 ps at FF. In ``shift``, hold at FF failed by 8.1 ps on
``ring_in_*`` into ``u_ring_node.out_word``, where the port's minimum input
delay of 0 meets the ring tree's latency. Cells numbered 69,786 without taps,
and the design area was 12,542 um2.

Detailed route
--------------

The router's first passes left 22,683 and then 2,524 markers, at about
26 GB of memory and 20 to 30 minutes a pass on 8 threads. The first attempt
was stopped in its third pass when the process that owned it ended, and the
stage was started again from ``5_1_grt.odb`` on 12 threads. It gave the same
marker counts, as the router is deterministic.

Open after this run: the final DRC count, antenna repair, fill and GDS, the
ECO stage, the full sign-off run, the scan shift simulation and the
clock report on the routed database, and utilization, which is above the
46% target by 7 points.
