Run 12: release 2.0, spare cells
================================

Release 2.0 implements the slice again from RTL with release 1.1's function
in ``rtl/`` (commit ea15090) and spare cells in the base layers
(specification, section "Spare cells"), in release 1.0's outline. The stages
ran at 12 threads in ``build/flow``::

    make place NUM_CORES=12
    make global-route NUM_CORES=12
    make route NUM_CORES=12
    make views-update NUM_CORES=12
    make signoff-level NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

``make views-update`` ran the final stage, the ECO stage and the views, and
copied the text views into ``views/``. ``make signoff-level`` ran sign-off
with ``--record`` on the final database and the project's own scripts. The
views and ``runs/signoff.csv`` were committed as 578761d, the release commit,
and the release run (see its section) rebuilt everything from a clean clone
of that commit.

Synthesis and placement
-----------------------

Synthesis of the RTL with the zero flag gave 44,115 cells with the eight
macros (``build/flow/synth_cells.txt``), which sign-off's ``size`` check
counts as 44,107 without them, as it did release 1.1's patched netlist
(release 1.0: 44,025), with 10,558 flip-flops and 130 clock gates. The spare step after global placement printed::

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
   * - Cells synthesized, sign-off's count
     - 44,025
     - 44,107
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

Final and ECO stages
--------------------

The final stage filled the core and extracted the routed database. The ECO
stage then read the flow's parasitics at the slow and fast corners and found
one setup miss and no slew miss (``eco.log``)::

    eco: before, slow corner     clk setup -9.2 ps, hold +26.2 ps
    eco: before, fast corner     clk setup +189.5 ps, hold +1.5 ps
    eco: 1 swaps to slower cells for hold
    eco: 2 swaps planned
    eco: 0 hold buffers, 0 endpoints left
    eco_apply: 2 swaps applied
    eco_apply: design fully routed

The miss ended at ``u_scan.prior_count[2]``. Repair's threshold-voltage
swap took ``_54918_`` to ``NAND2x1_ASAP7_75t_SL`` (-9.2 to +3.8 ps at SS),
and the hold step took ``scan_in_buffer_3`` to ``BUFx2_ASAP7_75t_R``, since
the fast corner's hold (+1.5 ps) lay under the stage's 3 ps margin. A swap
keeps the footprint, so nothing was rerouted. After the stage, the flow's
own timing of the final database read +3.8 ps of setup at SS and +4.0 ps
(``clk``) and +0.6 ps (``ring_clk``) of hold at FF
(``build/flow/final_timing_func.txt``). The ECO stage added no cell, so the
hold buffers are those of the tree and global route stages, 1,606 in all
(run 9: 1,783).

Sign-off
--------

``make signoff-level NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` on the
final database, from 22:49 to 23:08 on the machine's clock::

    SIGNOFF PASS are_slice: 30 passed; not applicable: frozen, antenna, levels, record
    check-views: passed
    check-views-cases: the planted faults were found
    clock corners: PASS SS port registers mean 232.2 ps against 235.1 ps (within 10.0 ps)
    clock corners: PASS FF port registers mean 153.6 ps against 158.8 ps (within 10.0 ps)
    compare-release: passed, the outline, pins, ports and clocks are equal
    check_floorplan: passed
    signoff are_slice: passed

``rebuilt`` compared 12 committed views with those just built, the spare
list and the base fingerprint among them. ``faults`` planted 5 faults, and
the bench caught release 1.0's requantizer line (``zero_flag_on_error``).
The scan shift through all 12 chains, the four-state run, the clock report,
the floorplan, legality, chain and spare checks on the final database, and
the planted cases of the view, clock, fingerprint, spare-list and
routed-layer checks passed. ``runs/signoff.csv`` took 39 figures from this
run.

Timing, release 2.0 against releases 1.0 and 1.1
------------------------------------------------

Sign-off's figures, with 5% on-chip variation, in ``func`` (``shift`` has
the same hold slacks and over 4.7 ns of setup slack):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run 9, release 1.0
     - Run 10, release 1.1
     - Run 12, release 2.0
   * - Setup at SS, TT, FF
     - +12.4, +142.8, +195.3
     - +13.9, +142.8, +194.5
     - +3.8, +135.7, +189.8
   * - Hold at SS, TT, FF
     - +22.4, +14.1, +4.7
     - +22.0, +13.6, +4.8
     - +29.4, +14.3, +4.0
   * - ``clk`` skew, port-register skew at SS
     - 41.6, 14.1
     - 41.6, 13.4
     - 43.4, 20.6
   * - Port-register skew at TT, FF
     - 11.8, 10.7
     - 11.1, 9.9
     - 15.3, 12.5
   * - Clock-pin slew at TT
     - 37.1
     - 36.7
     - 32.9
   * - Registers' mean ``clk`` arrival with derates, SS, TT, FF
     - 228.5, 179.0, 153.6
     - 228.7, 179.2, 153.8
     - 235.7, 183.1, 155.7

Setup at SS is 10.1 ps under release 1.1's, and the worst path is now in
the scan stage's prior-count select (see Worst paths). Hold at FF is 0.8 ps
under release 1.1's. The port-register skew at SS rose from 13.4 to 20.6 ps,
within its limit of 42.65 ps. The register farthest from the mean,
``u_out_fifo.output_beat[88]``, is clocked at 215.2 ps, 20.6 ps before it.

Clock tree at every corner
--------------------------

``make clock-corners`` read the arrival at every register and macro clock
pin of the final database (clock gates left out) with sign-off's
parasitics, one corner a session, without the timing derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``clk`` spread (ps)
     - Stream port registers, mean (ps)
     - ``ring_clk`` min / mean / max (ps)
   * - SS
     - 221.6 / 243.1 / 266.0
     - 44.4
     - 232.2 (release 1.1: 235.1)
     - 148.5 / 155.4 / 170.2
   * - TT
     - 170.3 / 188.0 / 206.3
     - 36.0
     - 180.5 (184.8)
     - 115.7 / 121.2 / 133.9
   * - FF
     - 143.8 / 159.4 / 176.0
     - 32.2
     - 153.6 (158.8)
     - 98.7 / 103.6 / 115.3

The stream port registers (567 flip-flops) came out 2.9 ps before release
1.1's at SS and 5.2 ps before at FF, within the 10 ps that the top allows.
At SS the probe of the committed tree had put them at 258.0 ps with
placement parasitics before repair, against 256.5 ps for run 9 at the same
point, which gave 235.1 ps once routed. The ``clk`` mean at SS is 6.7 ps
later than release 1.1's (236.4 ps) and the maximum 5.7 ps later (260.3 ps).
The specification's limit on the ``clk`` insertion at SS is 350 ps.

``make worst-paths`` measured the delay chains between the clock pins and
the roots of the ungated registers' trees, late rise with the derates:

.. list-table::
   :header-rows: 1

   * - Chain
     - SS (ps)
     - FF (ps)
   * - ``clk``, release 1.1: 7 buffers
     - 117.7 (12.1 to 129.8)
     - 78.4 (7.0 to 85.4)
   * - ``clk``, release 2.0: 7 buffers to ``clkbuf_regs_0_clk``
     - 118.0 (12.3 to 130.3)
     - 79.1 (7.1 to 86.1)
   * - ``ring_clk``, release 1.1: 4 buffers
     - 69.4
     -
   * - ``ring_clk``, release 2.0: 2 buffers to ``clock_balance_ring_clk_1``
     - 40.4 (20.6 to 61.0)
     - 26.7 (15.2 to 41.9)

The ``ring_clk`` tree now holds the four spare flip-flops of its chain
segment, and its chain is two buffers shorter. Why the tree builder chose
two buffers was not examined. Its mean arrival at SS is
0.9 ps under release 1.0's (156.3 ps).

Cost of the spare cells
-----------------------

Against run 9 (release 1.0, the same flow without spares) and run 10
(release 1.1, run 9's layout with one gate added). The figures are
sign-off's unless the row names a script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
     - Run 12
   * - Cells placed without taps and fill
     - 47,316
     - 47,317
     - 47,927 (560 spares)
   * - Spares by kind
     - none
     - none
     - AND2 40, AO21 40, BUFx2 40, HB4xp67 72, INVx1 80, NAND2 80, NOR2 80,
       OR2 40, SDFHx1 40, TIELO 48
   * - Standard cell area (um2)
     - 7,741.5
     - 7,741.6
     - 7,797.2
   * - Utilization (cells, taps and macros)
     - 45.4%
     - 45.4%
     - 45.7%
   * - Hold buffers (tree, global route, ECO stage)
     - 1,271, 512, 0
     - the same and none in the ECO
     - 1,207, 399, 0
   * - SLVT share of the placed cells (``scripts/clock_report.sh``)
     - 14.82% (7,011)
     - 14.82% (7,011)
     - 12.02% (5,759)
   * - Scan chains
     - 880 (chains 0 to 5) and 879
     - the same
     - 883 (chains 0 to 9) and 882
   * - Power on the BF16 workload at TT, leakage
     - 78.8 mW, 1.21 mW
     - 78.8 mW, 1.21 mW
     - 79.1 mW, 1.20 mW
   * - Clock power
     - 4.76 mW
     - 4.76 mW
     - 5.12 mW
   * - Static IR drop, worst rail
     - 1.32% (9.2 mV)
     - 1.32% (9.2 mV)
     - 1.57% (11.0 mV)
   * - Wire length, vias
     - 296,476 um, 531,825
     - 296,505 um, 532,011
     - 298,921 um, 534,644
   * - Router markers by pass
     - 19,307, 2,430, 1,708, 151, 56, 28, 26, 26, 0
     - ECO: 793, 527, 528, 25, 3, 3, 0
     - 19,857, 2,384, 1,674, 141, 74, 16, 14, 0

The spares add 560 cells, 1.2% of the placed cells, and the placed cell
count rose by 611. Cell area rose by 55.6 um2 (0.7%) and utilization by 0.3
points. Hold buffers fell by 177, and the SLVT share by 2.8 points: run 12's
placement and repair took a different course from run 9's from the first
global placement on, so these differences cannot be laid on the spares
alone. The spare flip-flops add 40 clock pins (sign-off's tree count: 10,608
against 10,568), and clock power rose by 0.36 mW. IR drop rose by 1.8 mV on the
worst rail; its limit is 2%. The spare gates have their inputs tied and do
not switch. Of the 2,445 um of added wire, the spares' own nets, the 48
tie nets, hold 215.2 um. The 114 other nets that reach a spare (clock
leaves, scan hops and scan enable of the flip-flops) hold 3,690.5 um in all,
and the part of that owed to the spares was not separated. The figures come
from ``openroad -python scripts/spare_wire.py`` on the final database, a
read-only pass that adds up ``dbWire.getLength`` of every signal and clock
net on a ``spare_*`` instance. The script was committed with release 2.1 and
gave the same two figures on run 12's database.

Worst paths
-----------

``make worst-paths`` takes sign-off's worst endpoint of each kind from its
timing table and reports the path in full on the same netlist, parasitics
and reference pins:

.. list-table::
   :header-rows: 1

   * - Kind
     - Path, release 2.0
     - 1.1 (ps)
     - 2.0 (ps)
   * - Setup SS, register to register
     - ``u_scan.head_slot[4]`` to ``u_scan.prior_count[1]``
     - +13.9
     - +3.8
   * - Setup SS, input to register
     - ``m_axis_tready`` to ``u_out_fifo.g_entry[2].u_gate.u_icg/ENA``
     - +41.2
     - +29.8
   * - Setup SS, register to output
     - ``u_reset_sync.stage2`` to ``m_axis_tvalid``
     - +121.1
     - +97.0
   * - Setup SS, into a macro
     - ``g_lane[0].u_lane.add_sign`` to ``g_bank[0].u_acc_ram.u_regfile/wdata_in[28]``
     - +29.9
     - +43.2
   * - Hold FF
     - ``u_scan.u_block_state.g_entry[33].exponent[1]`` to ``u_scan.u_block_state.g_entry[60].count[3]/SI``
     - +4.8
     - +4.0

Register to register at SS::

    253.3  253.3   clock network delay (propagated)
    109.9  363.2 ^ u_scan.head_slot[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 6
    138.5  501.7 v _54880_/Y (NOR2x1_ASAP7_75t_R)                       fanout 11
     85.8  587.5 v place5996/Y (BUFx2_ASAP7_75t_L)                      fanout 5
    109.2  696.7 ^ _54957_/Y (NAND2x1_ASAP7_75t_R)                      fanout 11
     83.0  779.7 ^ _57446_/Y (OA22x2_ASAP7_75t_R)
     27.6  807.3 ^ _57449_/Y (AND4x1_ASAP7_75t_SL)
     93.9  901.2 ^ _57450_/Y (AND5x1_ASAP7_75t_R)
     80.0  981.2 ^ _57451_/Y (AND5x1_ASAP7_75t_R)
     40.8 1022.0 ^ _57452_/Y (AO32x1_ASAP7_75t_R)
     14.5 1036.5 v _57453_/Y (INVx1_ASAP7_75t_R)
    211.5 1064.5   clock network delay (propagated), capture
    -26.0 1038.5   clock uncertainty
     20.1 1058.5   clock reconvergence pessimism
    -18.2 1040.3   library setup time
                3.8   slack (MET)

As in release 1.1, the head slot is decoded to one of 64 block-state
entries whose fields are selected for the prior count. Here the decode runs
through a ``NOR2x1`` and a ``NAND2x1`` with fanouts of 11 (248 ps for the
two), and the capturing register is clocked 41.8 ps before the launching
one, which the path cannot spare.

Input to register::

    256.0  256.0   clock network delay (propagated)
    425.0  681.0 v input external delay
     21.7  710.9 v input16/Y (BUFx2_ASAP7_75t_SL)
     40.2  751.1 v _65519_/Y (OR2x2_ASAP7_75t_SL)                       fanout 14
     59.7  810.8 v _66143_/Y (AO21x2_ASAP7_75t_L)                       fanout 8
     46.0  856.8 ^ _66152_/Y (NOR2x1_ASAP7_75t_R)
      0.7  857.5 ^ u_out_fifo.g_entry[2].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
    111.6  964.6   clock network delay (propagated), capture
    -26.0  938.6   clock uncertainty
    -51.2  887.3   library setup time
               29.8   slack (MET)

Register to output::

    256.4  256.4   clock network delay (propagated)
     64.5  320.9 ^ u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     42.7  363.5 ^ place6251/Y (BUFx3_ASAP7_75t_L)
    127.7  491.2 v _71358_/Y (NOR2x1_ASAP7_75t_R)
     68.3  559.5 v output622/Y (BUFx2_ASAP7_75t_L)
      1.6  561.1 v m_axis_tvalid (out)
    256.0 1109.0   clock network delay (propagated), reference pin
    -26.0 1083.0   clock uncertainty
   -425.0  658.0   output external delay
               97.0   slack (MET)

Into a macro::

    258.1  258.1   clock network delay (propagated)
     80.6  338.7 ^ g_lane[0].u_lane.add_sign$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          ... 16 stages of the lane's adder, 628.8 ps
      3.1  967.5 ^ g_bank[0].u_acc_ram.u_regfile/wdata_in[28] (fakeregfile_128x64)
    223.6 1076.6   clock network delay (propagated), capture
    -26.0 1050.6   clock uncertainty
     10.1 1060.7   clock reconvergence pessimism
    -50.0 1010.7   library setup time
               43.2   slack (MET)

Hold at FF::

    144.0  144.0   clock network delay (propagated)
     31.5  175.5 v u_scan.u_block_state.g_entry[33].exponent[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     18.0  193.5 v hold7665/Y (BUFx2_ASAP7_75t_R)
      0.4  193.9 v u_scan.u_block_state.g_entry[60].count[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    180.6  180.6   clock network delay (propagated), capture
      8.0  188.6   clock uncertainty
     -4.3  184.3   clock reconvergence pessimism
      5.7  190.0   library hold time
                4.0   slack (MET)

A scan hop between two block-state entries whose capturing register is
clocked 36.6 ps after the launching one, filled by one hold buffer.

Views against release 1.1
-------------------------

``make compare-release`` (in ``make signoff-level``) compared the views of
the final database with release 1.1's, taken from ``views/`` at commit
c0d703c::

    compare-release: passed, the outline, pins, ports and clocks are equal
      equal: lef outline, lef 669 pins, sdc func clocks, sdc func ports, sdc shift clocks, sdc shift ports, lib SS pins, lib TT pins, lib FF pins
      liberty SS: 1010 of 1010 arcs changed, largest -211.782 ps (ring_clk -> ring_in_data[21] setup_rising rise_constraint), 0 arcs only in base, 0 only in new, 667 capacitances changed
      liberty TT: 1010 of 1010 arcs changed, largest -161.594 ps (ring_clk -> ring_in_data[21] setup_rising rise_constraint), 0 arcs only in base, 0 only in new, 667 capacitances changed
      liberty FF: 1010 of 1010 arcs changed, largest -131.245 ps (ring_clk -> ring_in_data[21] setup_rising rise_constraint), 0 arcs only in base, 0 only in new, 667 capacitances changed
      sdc func: 16 removed and 16 added command lines, 8 removed and 8 added comment lines
      sdc shift: 18 removed and 18 added command lines, 8 removed and 8 added comment lines
      scan chains: 12/12 chains, 10554/10594 flops, changed, output polarity changed on 8 chains

The range of the changes by port group, new less old, at SS (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
     - Delay
     - Transition
     - Setup and hold
   * - ``s_axis_*``
     - 593
     - +5.2 to +17.9
     - +0.1 to +1.7
     - -62.6 to +41.4
   * - ``m_axis_*``
     - 276
     - -39.2 to +38.6
     - -1.2 to +1.1
     - -2.3 to +21.7
   * - ``ring_*``
     - 102
     - -11.3 to +57.3
     - -1.9 to +2.3
     - -211.8 to +96.0
   * - ``scan_*``
     - 36
     - -23.5 to +47.9
     - -1.5 to +2.4
     - -47.5 to +46.1

The largest changes are the rising setup values of seven of the ring
inputs ``ring_in_data[16]`` to ``[23]`` (all but ``[17]``), 152.8 to
211.8 ps smaller at SS, that is, these inputs need less setup time than in release 1.1. They follow from
the new placement and clock tree of the ring node, which were not traced
further; the inputs have a budget of 1.8 ns. The largest increase is
+96.0 ps at ``ring_in_data[24]``. The largest pin capacitance change is
+19.8 fF at ``scan_out[8]`` (22.7 to 42.4 fF). The SDC files differ only in
their ``-reference_pin`` registers and header arrivals. Chains 0 to 9 hold
883 flip-flops and 10 and 11 hold 882, the two lockup latches stay on chain
7, and ``scan_out`` of chains 0 to 5, 10 and 11 shows the other value of
the bit shifted in, since their lengths changed parity. The LEF differs from
release 1.1's only in the top of its obstructions (127.763 um against
127.859 um), which the compare notes and does not judge.

Release run
-----------

The release run, from a clean clone of 578761d with an empty build::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"

ran from 23:02 to 03:09 on the machine's clock, in a clone beside the
working copy, where sign-off's ``lock`` check applies (run 11's clone, kept
elsewhere, had it not applicable). It ended::

    SIGNOFF PASS are_slice: 31 passed; not applicable: frozen, antenna, levels
    check-views: passed
    check-views-cases: the planted faults were found
    clock corners: PASS SS port registers mean 232.2 ps against 235.1 ps (within 10.0 ps)
    clock corners: PASS FF port registers mean 153.6 ps against 158.8 ps (within 10.0 ps)
    compare-release: passed, the outline, pins, ports and clocks are equal
    SCAN SHIFT PASS: 1774 cycles, 10706 scan_out bits and 9449848 flop states checked
    FOUR-STATE PASS
    CLOCK REPORT PASS
    check_floorplan: passed
    signoff are_slice: passed
    signoff: passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 4:06:47
    Maximum resident set size (kbytes): 27373496

``lock`` passed (2 of 2), ``rebuilt`` found the 12 committed views equal
to those just built, ``record`` found all 41 recorded figures within 2% of
``runs/signoff.csv``, and ``faults`` caught all 6 planted faults. The
placement, clock tree and global-route reports, the router markers by pass
(19,857, 2,384, 1,674, 141, 74, 16, 14, 0), the ECO stage's two swaps and
every view (the early libraries, spare list and fingerprint included) came
out as in run 12; the SPEF and netlist differ only in the checkout path,
which Yosys puts into one net's name. Of the sign-off report's 166
figures, 165 are equal to run 12's; only the simulator's run time differs
(1.076 and 1.357 s). The detailed route took 2 h 28 min (run 12: 2 h 21
min) and peaked at 26.7 GB by the router's count (26.4 GB).
