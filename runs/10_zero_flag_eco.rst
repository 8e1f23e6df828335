Run 10: the zero-flag ECO of release 1.1
========================================

Release 1.1 clears the zero flag (``m_axis_tuser`` bit 15) of every block
whose error flag is set. It was made as an ECO on release 1.0's final
database, which the flow rebuilt unchanged: the build folder was a copy of
run 9's, and every stage stamp, named by the content of its inputs, matched,
so no stage of release 1.0 ran again. The ECO ran with the thread count
pinned::

    make eco-function NUM_CORES=12

The RTL change is one line in ``are_requant``, with the model, cases and
testbench in the same patch, ``eco/zero_flag.patch``::

    -    round_zero <= block_zero;
    +    round_zero <= block_zero & ~measure_error;

The change
----------

Synthesis of the patched copy gave 44,107 cells against release 1.0's
44,025. ABC rebuilt the whole 30-input zero detector: the fan-in of
``round_zero``'s D pin is 19 gates over 31 flip-flop outputs, against 13
gates over 30 in release 1.0, and no net of the new cone equals release 1.0's
``block_zero``. Copying the cone would have added 19 gates beside the old
ones, which still drive ``round_scale``. ``flow/eco_patch.py`` instead
searches for one gate of release 1.0's D net and one flip-flop output of the
new cone, and proves each candidate equal to the new cone with Yosys
(``miter -equiv``, ``sat -prove``)::

    eco_patch: u_requant.round_zero$_DFF_P_ D cone has 13 gates over 30 inputs in the released netlist, 19 over 31 in the patched one
    eco_patch: proved AND2x2_ASAP7_75t_R of u_requant.round_zero$_DFF_P_/D's released net and u_requant.measure_error$_DFF_P_/QN

Given release 1.0's netlist twice, the same search stops with "the fan-in of
u_requant.round_zero$_DFF_P_ is the same in both netlists", which the make
target requires before it runs.

Release 1.0 holds no spare cells, so the gate is a new cell in the base
layers. A metal-only change would need spare gates placed in release 1.0
after global placement (for example a few AND2, NAND2, NOR2 and inverters
with tied inputs and ``dont_touch`` in each region), so that the ECO only
rewires one of them on M1 to M7 and ``[frozen]`` can keep ``base_layers``.

Placement and routing
---------------------

``flow/eco_function.tcl`` read a copy of release 1.0's ``6_final.odb``,
removed the fill, added the gate at the centre of its three pins, and
legalized it with every other cell locked::

    eco_function: added eco_round_zero (AND2x2_ASAP7_75t_R): A u_requant.block_zero, B _10168_, Y eco_round_zero_d to u_requant.round_zero$_DFF_P_/D
    eco_function: eco_round_zero placed at 121.284 69.390 MX
    eco_function: cells added 1 (eco_round_zero), removed 0, resized 0
    eco_function: changed nets 3: _10168_ eco_round_zero_d u_requant.block_zero
    eco_function: cleared nets 0:
    eco_function: crossing nets 2: _37149_ net5972
    eco_function: cut nets 53: _00081_ _00240_ ... delaynet_36_clk ... u_requant.sum_magnitude[71]
    eco_function: 58 nets to route
    eco_route: markers by pass: 793 527 528 25 3 3 0, peak 24.7 GB
    eco_function: routed in 1 attempts
        Elapsed (wall clock) time (h:mm:ss or m:ss): 1:29:21
        Maximum resident set size (kbytes): 26152004

The nets are chosen as the ECO stage chooses them beside new cells: the three
changed nets, the two signal nets whose M1 or M2 wires crossed the gate, and
53 nets whose router cut lies on a same-net pin's M2 shape, the stage's guard
against the DRT-1231 stops. The route did not stop. Fill went back, the
antenna check found nothing, and the flow extracted the database and wrote
the GDS. For about the first hour the route shared the machine with a
sign-off run at three jobs. Sign-off's ``frozen`` check counted 641 nets with
changed wires: the detailed router also rewired neighbours of the 58.

Sign-off
--------

``signoff run signoff/are_slice_eco.toml --record -j 12`` on the ECO
database, with the views of commit b68942b::

    PASS  frozen       8 of 8 items passed, 199 s
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=641
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 41 s
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS are_slice_eco: 31 passed; not applicable: antenna, levels, record

``[frozen]`` starts from release 1.0's ``6_final.odb`` and keeps ports, pin
shapes, pin order, outline, placement, clock tree and the M8 and M9 layers;
every item had 0 changes. The configuration's goals bound the frozen figures:
1 cell added, none moved, removed or resized, and at most 641 nets rerouted,
the figure of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 9's database)
     - Release 1.1 (ECO)
   * - Setup at SS, TT, FF (ps)
     - +12.4, +142.8, +195.3
     - +13.9, +142.8, +194.5
   * - Hold at SS, TT, FF, both modes (ps)
     - +22.4, +14.1, +4.7
     - +22.0, +13.6, +4.8
   * - ``round_zero`` D: setup at SS, hold at FF (ps)
     - +453.4, +28.7
     - +422.5, +42.6
   * - ``clk`` skew, port-register skew at SS (ps)
     - 41.6, 14.1
     - 41.6, 13.4
   * - Mean ``clk`` arrival at SS (ps)
     - 228.5
     - 228.7
   * - Clock-pin slew at TT (ps)
     - 37.1
     - 36.7
   * - Placed cells, synthesized cells
     - 47,316, 44,025
     - 47,317, 44,107
   * - Power, BF16 workload (mW)
     - 78.78
     - 78.78
   * - Wire length, vias
     - 296,476 um, 531,825
     - 296,505 um, 532,011

The gate costs ``round_zero`` 30.9 ps of setup at SS, of 453 ps, and adds
13.9 ps of hold at FF, so its size and site stayed as placed. Both endpoints
start at ``block_any`` (bit 16 for setup, bit 1 for hold). The block's worst
setup moved by +1.5 ps and the port-register skew by -0.7 ps. The rerouted
nets include the clock net ``delaynet_36_clk``, and the mean ``clk`` arrival
moved by 0.2 ps.

Worst paths
-----------

``make worst-paths`` takes sign-off's worst endpoint of each kind from its
timing table and reports the path in full on the same netlist, parasitics and
reference pins, within 0.1 ps of sign-off's slack. Release 1.0 from this
session's sign-off of run 9's database, release 1.1 from the ECO's:

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - 1.0 (ps)
     - 1.1 (ps)
   * - Setup SS, register to register
     - ``u_scan.head_slot[2]`` to ``u_scan.prior_exponent[0]``
     - +12.4
     - +13.9
   * - Setup SS, input to register
     - ``m_axis_tready`` to ``u_out_fifo.g_entry[1].u_gate.u_icg/ENA``
     - +42.5
     - +41.2
   * - Setup SS, register to output
     - ``u_reset_sync.stage2`` to ``s_axis_tready``
     - +120.2
     - +121.1
   * - Setup SS, into a macro
     - ``g_lane[3].u_lane.add_magnitude[1]`` to ``g_bank[3].u_acc_ram.u_regfile/wdata_in[61]``
     - +29.8
     - +29.9
   * - Hold FF
     - ``u_scan.g_entry[2].slot[1]`` to ``u_scan.u_block_state.g_entry[47].count[2]/SI``
     - +4.7
     - +4.8

Register to register, release 1.1 at SS::

    238.5  238.5   clock network delay (propagated)
    128.7  367.3 ^ u_scan.head_slot[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     66.8  498.5 v place5551/Y (BUFx2_ASAP7_75t_L)          fanout 13
     81.8  580.4 v _54565_/Y (AND3x1_ASAP7_75t_R)
     63.6  713.3 ^ place4935/Y (BUFx2_ASAP7_75t_L)          fanout 8
     75.2  838.3 ^ _55190_/Y (AND5x1_ASAP7_75t_R)
     88.5  926.8 ^ _55191_/Y (AND5x1_ASAP7_75t_R)
     31.5 1027.2 v _55193_/Y (NOR2x1_ASAP7_75t_R)
    208.9 1061.9   clock network delay (propagated), capture
     25.2 1061.2   clock reconvergence pessimism
    -19.9 1041.3   library setup time
                13.9   slack (MET)

The head slot is decoded to one of 64 block-state entries, whose exponents
are then selected for the prior exponent: two buffered fanouts of 13 and 8
and two AND5 stages of the select carry most of the 789 ps.

Input to register::

    249.1  249.1   clock network delay (propagated)
    425.0  674.1 v input external delay
     58.6  802.3 v _66063_/Y (AO21x2_ASAP7_75t_L)
     52.5  854.8 ^ _66075_/Y (NOR2x1_ASAP7_75t_R)
    123.0  976.0   clock network delay (propagated), capture at the ICG
    -52.9  897.1   library setup time
                41.2   slack (MET)

``m_axis_tready`` enables the output buffer's entry gates. The budget counts
from the registers' mean arrival (249 ps late), but an ICG captures its
enable at its own clock pin, which is 126 ps earlier in the tree, and needs
53 ps of setup.

Register to output::

    238.5  238.5   clock network delay (propagated)
     63.6  302.2 ^ u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    103.4  460.3 ^ place5799/Y (BUFx2_ASAP7_75t_L)          fanout 13
     52.5  614.4 v output656/Y (BUFx2_ASAP7_75t_L)
   -340.0  736.1   output external delay
                121.1   slack (MET)

``s_axis_tready`` is low in reset. The reset synchronizer's output is
buffered to its 13 loads before the ready logic and the port buffer.

Into a macro::

    252.9  252.9   clock network delay (propagated)
    115.3  368.2 ^ g_lane[3].u_lane.add_magnitude[1]$_SDFF_PN0_/QN
     ...            13 gates of the 32-bit adder's carry
     37.2  901.2 v _41049_/Y (XNOR2x2_ASAP7_75t_SL)
     61.4  962.7 v hold6870/Y (BUFx2_ASAP7_75t_R)
    217.9 1070.9   clock network delay (propagated), capture at wclk
    -50.0  994.9   library setup time
                29.9   slack (MET)

The lane's adder drives the macro's write data directly. The path carries a
hold buffer of 61 ps, since the macro's pins need hold at every corner, and
the macro's typical-only view asks 50 ps of setup, so this figure is an
estimate.

Hold at FF::

    137.3  137.3   clock network delay (propagated)
     27.3  164.6 v u_scan.g_entry[2].slot[1]$_DFF_P_/QN
     14.3  178.9 v hold7318/Y (BUFx2_ASAP7_75t_R)
     12.7  191.6 v scan_hop_5_139/Y (BUFx2_ASAP7_75t_L)
    179.7  179.7   clock network delay (propagated), capture
     -5.0  182.7   clock reconvergence pessimism
      6.0  188.7   library hold time
                 4.8   slack (MET)

A scan stitch from one gated branch to another: the capturing block-state
entry is clocked 42 ps after the launching register, and a hold buffer and
the stitch's own buffer fill it.

Delay chains at the clock ports
-------------------------------

Every ``clk`` path starts with seven ``BUFx12f_ASAP7_75t_SL`` delay buffers
(``delaybuf_48_clk`` to ``delaybuf_54_clk``) between the ``clk`` pin and
``clkbuf_regs_0_clk``, the root of the ungated registers' tree. The tree
builder puts the clock gates and the macros' clock buffers on a tree of their
own from ``clkbuf_0_clk``, as it does macros, and brings the ungated
registers' tree to that tree's latency with this chain. Without it the
ungated registers would be clocked about the chain's delay (112 ps at SS
without the derate) before the gated ones, against
a port-register skew limit of 42.65 ps, and every path between the two groups
would need that skew covered. ``ring_clk`` has a chain of four for the same
reason. ``make worst-paths`` measures them, late rise with the derates:

.. list-table::
   :header-rows: 1

   * - Chain
     - SS (ps)
     - FF (ps)
   * - ``clk``, 7 buffers, release 1.0
     - 117.4 (12.1 to 129.5)
     - 78.4 (7.0 to 85.4)
   * - ``clk``, 7 buffers, release 1.1
     - 117.7 (12.1 to 129.8)
     - 78.6 (7.0 to 85.7)
   * - ``ring_clk``, 4 buffers, release 1.1
     - 69.4 (13.6 to 83.1)
     - 45.5 (8.0 to 53.5)

The chain is half of the 236 ps mean ``clk`` insertion at SS. It costs no
setup between ungated registers, whose common path it is, but the top level
must balance its neighbours to this insertion, and a path between an ungated
and a gated register sees 5% of the chain's delay each way as on-chip
variation. Building the gated and ungated registers into one balanced tree
would remove it, which is a change of the clock tree stage and not of an ECO.

Release run
-----------

At commit c1b9a7c, in the same build, ``make signoff NUM_CORES=12
SIGNOFF_ARGS="--release -j 12"`` found release 1.0's stages and the ECO
current by content, rebuilt the views of both releases, and ran both
sign-off levels with the project's scripts in 66 minutes::

    SIGNOFF PASS are_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff are_slice: passed
    SIGNOFF PASS are_slice_eco: 32 passed; not applicable: antenna, levels
    SCAN SHIFT PASS: 1768 cycles, 10674 scan_out bits and 9382506 flop states checked
    FOUR-STATE PASS
    check_floorplan: passed
    signoff are_slice_eco: passed
    signoff: passed

The ECO's release report holds the same value as the ``--record`` run for
every figure but the simulator's run time (0.95 s and 1.26 s). Two earlier
attempts at this run were stopped. In the first, the gate finder's planted
case piped its output through ``tee /dev/stderr``, which reopened and
truncated the log that ``make signoff`` was writing, and release 1.1's
level started before the ECO had finished; the recipe now writes that
case's own log. The second was stopped when ``make check-views``, run on
its own against the ``--record`` run, found the ECO's views 1.22 ps from
sign-off's port slacks against the check's 1 ps (``views/README.rst``).
``scripts/write_sdc.tcl`` now chooses the reference pin by its early and
late arrivals, and the check then passed within 0.81 ps.

Not run here
------------

The ECO was not repeated to show that the same thread count gives the same
database, and the DRC deck ran on 50 of 247 windows, as in every run.
