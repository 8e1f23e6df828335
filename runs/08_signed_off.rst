Run 8: leaf buffers, hold margin at global route, first SIGNOFF PASS
====================================================================

The frozen eight-lane RTL (commit 7e37683) was built with the flow at commit
419647c from an empty build folder in the working checkout, through
``make final NUM_CORES=12``. ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record
-j 12"`` at commit a4516e0 then found every stamp up to the final database
valid, ran the ECO stage, the sign-off command and the project's own scripts::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: passed

The commits after 419647c and up to a4516e0 changed the bench cases of the
``resets`` run and ``signoff/pending``, and no input of a flow stage.
``make views`` then wrote the hand-off views from the same database.

Synthesis, floorplan and placement were those of run 7: the stage inputs
differ only in a comment of ``flow/floorplan.mk``, and the placed timing
(+33.8 ps at SS, TNS 0) and the cell count (44,033 synthesized) came out the
same.

Clock slew on the ``ring_clk`` leaves
-------------------------------------

Run 7 missed sign-off's clock-pin slew limit (69.8 ps at TT against 60 ps) at
the registers of one ``ring_clk`` leaf, whose ``BUFx12`` the tree builder had
placed beside the trunk, 47 um from them. The tree stage now moves a leaf
buffer onto the register nearest the centre of its registers when it lies
more than 15 um from that centre, before the branches are balanced. The long
wire then lies on the buffer's input, driven by the trunk buffer above it::

    cts: leaf clkbuf_3_0_0_ring_clk_regs of clknet_3_0_0_ring_clk_regs, 8 registers, 51.9 um from their centre, moved onto u_ring_node.out_word\[24\]$_DFF_P_
    cts: leaf clkbuf_3_2_0_ring_clk_regs of clknet_3_2_0_ring_clk_regs, 10 registers, 45.5 um from their centre, moved onto u_ring_node.out_word\[3\]$_DFF_P_
    cts: 900 leaf buffers, 22 moved, farthest 51.9 um from its registers' centre

Seven of the eight ``ring_clk`` leaves were moved (20 to 52 um), and 15
``clk`` leaves of 15.6 to 36.4 um, most of them behind the lanes' align gates.
The branch balancing then ran as in run 7 (7 branches more than 10 ps from
the mean, the worst 11.2 ps). Sign-off's worst clock-pin slew at TT fell to
37.1 ps, at a block-state counter.

Hold margin at global route
---------------------------

Run 7's repair at global route left FF hold at +4.2 ps with a 5 ps margin,
and the routed database read -0.8 ps. ``flow/pre_global_route.tcl`` sets the
margin of that repair to 10 ps. The repair after the tree keeps 5 ps::

    [INFO RSZ-0046] Found 540 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 512 hold buffers.

The routed database lost more than in run 7 between global route and the
flow's extraction (+9.9 to +0.5 ps at FF), but sign-off, with its own
extraction and the budgets taken from the routed tree, read +4.7 ps.

Detailed route
--------------

The router left 19,307, 2,430, 1,708, 151, 56, 28, 26, 26 and 0 markers in
nine passes, in 2 h 21 min on 12 threads at a peak of 26.2 GB (run 7: seven
passes, 2 h 03 min). The three passes before the last each took about 9
minutes on one thread, and the last 22 minutes on twelve. Their markers stood at (94 to 96, 49 to 50) um, among the
block-state clock gates, where the gated root nets of several entries (with
the tree's double-spacing rule) meet. The ninth pass cleared them.

ECO stage
---------

With the flow's extraction and sign-off's budgets the stage read FF hold
-0.4 ps at three scan inputs, and planned threshold-voltage swaps only::

    eco: 3 swaps to slower cells for hold
    eco: 0 hold buffers, 0 endpoints left
    eco_apply: 3 swaps applied
    eco_apply: design fully routed

The three ``scan_in_buffer`` cells were swapped to RVT, which changes no
wire, so no detailed route ran.

To exercise the route, the stage ran once more on a copy of the build
folder, with a copy of ``flow/eco.tcl`` whose hold margin was 8 ps in place
of 3. It planned 27 swaps and 22 hold buffers (79 nets to route), and the
detailed route converged in its first attempt, in 1 h 11 min for the whole
apply step on 12 threads::

    eco_route: markers by pass: 798 526 522 29 1 1 0, peak 24.1 GB
    eco_apply: routed in 1 attempts, 0 nets named by the router

Run 7's attempts on its own database had stopped in the third pass on pins
without access points (DRT-1231), after 688 and 520 markers in the
first two. The cause of those stops is still not known. The trial database
was not signed off and is not the one handed off.

Sign-off
--------

The sign-off command also ran on the final database before the ECO stage,
with run 7's two pending rows still in place. Every check passed, and
``slack`` and ``clocks`` failed only because nothing failed under their
rows, which were then removed (commit a4516e0). The figures of the run with
``--record`` are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (before ECO)
     - Run 8 (signed off)
   * - Setup at SS, ``func`` (ps)
     - +16.7
     - +12.4
   * - Hold at FF, both modes (ps)
     - -0.8 (one scan input pin)
     - +4.7 (the ``SI`` pin of ``u_scan.u_block_state.g_entry[47].count[2]``)
   * - Clock-pin slew at TT (ps)
     - 69.8, over 60
     - 37.1
   * - ``clk`` skew, sign-off (ps)
     - 41.4
     - 41.6
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 215.2 / 233.7 / 258.9
     - 216.3 / 236.2 / 260.1
   * - Hold buffers (after the tree, after global route)
     - 1,284 and 61
     - 1,271 and 512
   * - Placed cells without taps and fill
     - 46,873
     - 47,316
   * - Design area (um2), utilization
     - 10,050, 45.3%
     - 10,082, 45.4%
   * - SLVT share
     - 14.95%
     - 14.82%
   * - Static IR drop (worse rail)
     - 1.32%
     - 1.32%
   * - Power on the BF16 workload (mW)
     - 78.7
     - 78.8 (macros estimated)

The insertion figures come from ``scripts/clock_report.sh`` with the flow's
extraction (6_final.spef) at SS, run by hand on the signed-off database.
Everything else is sign-off's. The design area of 10,082 um2 gives the same
outline as the 10,061 um2 it was sized for, so the outline stands.

The project's own scripts passed in ``make signoff``: scan shift (1,768
cycles, 10,674 ``scan_out`` bits), the four-state run, the clock report, and
the floorplan check with 12 chains of 879 and 880 flip-flops and two lockup
latches on chain 7, and its planted routed-layer case failed as it must.

The hand-off views (``make views``) were written one corner a session. The
clock-to-output table of ``m_axis_tvalid`` runs from 445 to 677 ps in the
slow Liberty view and from 268 to 373 ps in the fast one.

Not checked
-----------

The ECO stage planned no buffer for the signed-off database, and its buffer
route ran only in the trial above. The branch balancing still finds its roots by name and balances
on SS only. The leaf move takes 15 um from run 7's single case and was not
tried at other distances.
