Run 3: first full pass to GDS and sign-off
==========================================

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

The router's passes left 22,683, 2,524, 1,550, 39, 1, 1 and then 0
markers, at about 26 GB of memory and 20 to 30 minutes for each of the first
passes. The first attempt was stopped in its third pass when the process
that owned it ended, and the stage was started again from ``5_1_grt.odb`` on
12 threads. It gave the same marker counts, since the router is
deterministic. Fill, the final database and the GDS followed.

First full sign-off run
-----------------------

``signoff run signoff/are_slice.toml`` on this layout (``build/signoff/full1``)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, drc,
lvs, corners, parasitics, sdc, constrained, exceptions and goals. The drc
check counted no marker beyond the rules that stock blocks break. Power was
89.8 mW on the BF16 workload. The misses::

    setup/func/SS: -0.013749 ns, u_scan.head_slot[3] to u_scan.prior_count[1]; 6 of 25598 endpoints
    hold/func/FF: -0.001576 ns, u_requant.measure_zeros[14] to u_requant.row_sign[7]/SI; 5 endpoints
    hold/shift/SS: -0.048877 ns, u_cfg_cdc.clear_request to u_clear_request_sync.stage1/D; 265 endpoints
    slew/func/SS: u_out_fifo.g_entry[3].entry[128]/SI 0.3774 ns (at most 0.32)
    port_buffers: scan_in[4], [7], [9], [10], [11] meet logic with no buffer
    clocks slew/func/TT: 63.69 ps (at most 60), u_requant.row_sign[9]/CLK
    ir drop/VDD: 3.2624 % (at most 2), drop/VSS: 3.39 %, at g_bank[4]
    rtl registers: 187 of 12420 differ, all behind u_requant.measure_low_mask[31],
        which synthesis removed as a constant

In ``shift`` both clocks have the same period and phase, so the functional
crossings into the synchronizers' D pins are timed for hold. They carry
nothing while ``scan_en`` is high. They need either hold buffers or a
bounded exception that matches in sign-off. The drop is highest at the north
macros, because the M9 pins are the only feed points and each macro counts
1.5 mW.

The project's own checks on this layout:

* ``scripts/scan_shift.sh`` on ``6_final.v`` passed: 2,074 cycles, 12,508
  ``scan_out`` bits.
* ``scripts/clock_report.sh`` on ``6_final.odb`` passed, with placement
  parasitics: ``clk`` insertion at SS was 239.5 to 313.7 ps (mean 270.6)
  over 11,827 pins, and 329.4 ps with the late derate. SLVT cells were 6,175
  of 69,786 (8.9%).
* Utilization was 53% of the trial core, against 46%.

The ECO stage (``flow/eco.tcl``) has not been run on this database.
