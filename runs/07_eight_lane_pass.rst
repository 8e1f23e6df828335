Run 7: first full eight-lane pass
=================================

The eight-lane RTL (commit 7e37683) was built on the trial outline, die
181.44 x 129.6 um, with the flow at commit 76f2561, from an empty build
folder in the working checkout, through ``make final NUM_CORES=12``. Later
commits up to d82d044 changed only the ECO stage. The
stages are stamped by the content of their inputs, and the files that they
read were the committed ones. The final database was then copied into a fresh
clone at commit ddee6ba, where ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record
-j 12"`` found every stamp up to the final database valid and started the ECO
stage. Alongside it, the sign-off command ran on a second copy of the final
database before the ECO stage, first without and then with ``--record``.

Clock tree
----------

Runs 3 to 5 read the tree's spread with ``report_clock_latency`` while both
corners were loaded, which takes the earliest arrival from FF and the latest
from SS. Run 5's "146 to 332 ps" and "188.7 ps between gated and free
branches" were such mixed figures. Read one corner at a time, run 5's ``clk``
pins spread 70.1 ps at SS (238.6 to 308.7 ps). The cause of that spread is
how the tree builder treats the 130 clock gates of this design: it clusters
them as if they were macros, builds each gate's registers a subtree of their
own, and evens out the branches with whole delay buffers from its own
estimate. Inside one gate's subtree the arrivals lie within a few
picoseconds. Between subtrees the means differed by up to 65 ps, and the
ungated registers sat behind 11 delay buffers, 21 ps after the gated mean.

``flow/cts.tcl`` now balances the branches after the tree is built. The root
of each branch (a gate, the root buffer of the ungated registers, or a
macro's own buffer) is moved toward the mean arrival of all registers at SS,
in up to six timed rounds: a late root takes its clock from ahead of the trunk
buffer that drives it, and an early one gets a ``BUFx2`` in front. The build
log shows the rounds::

    cts: clk balance round 1, 130 branches, 40 more than 10 ps off 255.2 ps, worst 53.3 ps, 32 changed
    cts: clk balance round 2, 130 branches, 26 more than 10 ps off 255.2 ps, worst 35.7 ps, 18 changed
    cts: clk balance round 3, 130 branches, 12 more than 10 ps off 255.2 ps, worst 27.2 ps, 8 changed
    cts: clk balance round 4, 130 branches, 5 more than 10 ps off 255.2 ps, worst 17.1 ps, 2 changed
    cts: clk balance round 5, 130 branches, 5 more than 10 ps off 255.2 ps, worst 11.2 ps, 0 changed

The same eight-lane placement was taken through the tree stage with the
previous ``flow/cts.tcl`` and with the new one. ``scripts/clock_report.sh``
read both trees with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous tree
     - Balanced tree
   * - ``clk`` arrival at register and macro clock pins, min / mean / max (ps)
     - 220.7 / 243.4 / 293.8
     - 229.7 / 244.0 / 265.4
   * - Spread (ps)
     - 73.1
     - 35.7
   * - Hold endpoints found after the tree
     - 1,065
     - 914
   * - Hold buffers inserted after the tree
     - 1,631
     - 1,284
   * - SLVT share, taps and fill left out
     - 14.84%
     - 14.95%

Five branches stay more than 10 ps from the mean, the worst by 11.2 ps,
because each step is a whole buffer. The balancing finds the branch roots by
cell and instance names (``ICG*``, ``clkbuf_regs_*``, ``*_clock_buffer``) and
balances on the SS arrival only.

Most of the remaining hold buffers sit on the stream inputs. Of 1,162
endpoints within 5 ps of a hold miss at FF in run 5 before repair, 475 were
``s_axis_*`` into the input port's registers, where the minimum input delay
of 0 leaves only the input buffer's delay against the hold time and the 8 ps
uncertainty.

Margins before routing
----------------------

Run 5 missed hold by 0.1 ps at FF at ``s_axis_tdata[57]``, and slew by 3.9 ps
at FF on a ``BUFx10`` with 94 loads. Three flow-only settings now act before
routing. Sign-off's budgets and limits are unchanged.

* The stream inputs and ``m_axis_tready`` are repaired against an arrival
  5 ps earlier (``constraints/are_slice.func.sdc``, flow branch). With 10 ps
  on the 16-lane placement, repair added 3,176 hold buffers against 2,216.
* ``set_max_fanout 64`` in the flow branch. A limit of 32 met 598 nets of the
  16-lane placement, and buffering them at global route cost 438 ps of setup,
  so the limit stays above the ordinary nets and splits the few wide ones.
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20: repair_design aims 20% inside the
  slew and load limits.

With these the placement met setup at +33.8 ps (ideal clocks, SS). After the
tree and its repair, global route had no overflow (16.2% of the resource, M2
32.1%), and with global-route parasitics ``func`` setup was +20.8 ps at SS
and hold +4.2 ps at FF after 61 more hold buffers. The design area was
10,050 um2, 45.3% of the core.

Detailed route and final database
---------------------------------

The router left 19,193, 2,570, 1,686, 95, 14, 14 and 0 markers in seven
passes, in 2 h 03 min on 12 threads at a peak of 25.9 GB (run 5: five passes,
1 h 37 min on 8 threads, 28.8 GB). The last markers sat in the centre, where
the scan stage, the block state and the lanes' exponent broadcast meet, as
metal spacing and end-of-line rules against the grid's vias on M3. On the
final database with the flow's extraction and sign-off's constraints, ``func``
setup was +16.7 ps at SS and hold -0.8 ps at FF.

Sign-off before the ECO stage
-----------------------------

``signoff run`` on the final database before the ECO stage::

    SIGNOFF FAIL are_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: slack

``electrical`` failed only because the pending row of run 5's slew miss had
nothing left to fail, and ``record`` because ``runs/signoff.csv`` still held
run 5's figures. Both rows were then brought up to date and the run repeated
with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN are_slice (not signed off): 25 passed; open: slack, clocks

The two misses of the design are:

* slack: hold -0.8 ps at FF in both modes at one endpoint, the ``SI`` pin of
  ``u_scan.u_block_state.g_entry[43].count[0]`` behind
  ``g_entry[53].count[1]``. Setup was +16.7 ps at SS in ``func``.
* clocks: clock-pin slew 69.8 ps at TT against 60 ps, at 9 of the 10
  registers on the ``ring_clk`` leaf net ``clknet_3_2_0_ring_clk_regs``
  (``u_ring_node.out_word``). The tree placed the net's ``BUFx12`` leaf buffer
  at (83.0, 15.7) um beside the ``ring_clk`` trunk, 47 um from its registers
  near (50, 30) um. The tree built from the same placement without the
  branch balancing put that buffer at the same place, so the tree builder
  chose it. The project's clock report passed the net, since it reads slew
  against the Liberty limit, not against sign-off's 60 ps at TT. A clock slew
  limit for the flow's tree repair, or a buffer beside the registers, is the
  next step.

The margins before routing did what they were set for. Run 5's hold miss at
``s_axis_tdata[57]`` has no counterpart: every stream input met hold at FF.
No net broke the slew or load limits at any corner, where run 5 read
323.9 ps on a 94-load net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (16 lanes, after ECO)
     - Run 7 (8 lanes, before ECO)
   * - Setup at SS, ``func`` (ps)
     - +12.6
     - +16.7
   * - Hold at FF (ps)
     - -0.1 (``s_axis_tdata[57]``)
     - -0.8 (one scan input pin)
   * - Worst data slew at FF
     - 323.9 ps, over 320
     - within the limit
   * - Clock-pin slew at TT (ps)
     - 38.7
     - 69.8, over 60
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 316.2 max, 279.3 mean
     - 215.2 / 233.7 / 258.9
   * - Hold buffers (after the tree, after global route)
     - 2,272 and 70
     - 1,284 and 61
   * - SLVT share
     - 10.85%
     - 14.95%
   * - Placed cells without taps
     - 65,253
     - 46,873
   * - Utilization
     - 45.3%
     - 45.3%
   * - Static IR drop
     - 0.98% VDD, 1.06% VSS
     - 1.32% (worse rail)
   * - Power on the BF16 workload (mW)
     - 89.6
     - 78.7 (macros 63.5, an estimate)

The insertion figures come from ``scripts/clock_report.sh`` with the flow's
extraction (6_final.spef) at SS. Everything else is sign-off's.

The project's own checks ran by hand on the same final database, since
``make signoff`` runs them only after the ECO stage. ``scripts/scan_shift.sh``
passed on the final netlist (1,768 cycles, 10,674 ``scan_out`` bits), the
floorplan check passed with 12 chains of 879 and 880 flip-flops and two lockup
latches on chain 7, and the clock report passed. The four-state run passed
in CI at commit d82d044.

ECO stage
---------

The ECO stage of commit d82d044 planned, against sign-off's budgets on the
routed tree::

    eco: 0 swaps to faster drivers for slew, 0 nets left
    eco: 5 swaps to slower cells for hold
    eco: 9 hold buffers, 0 endpoints left
    eco: 0 slew buffers, 0 drivers resized
    eco_apply: 9 new or resized cells, 40 nets to route (0 cleared by the global router, 22 crossing the cells)

Its own timing view read hold -7.8 ps at FF before the changes and +3.3 ps
after them. The first detailed route on the routed database left 688 and
then 520 markers and stopped in its third pass on a pin that no change
touched::

    eco_apply: attempt 1 stopped at u_ring_node.g_seed\[5\].seed\[5\]$_DFF_P_/SI, their nets routed again

The second attempt, with that net's wires cleared as well, gave the same
688 and 520 markers and stopped in its third pass on another untouched pin::

    eco_apply: attempt 2 stopped at u_ring_node.u_cfg_cdc.holding_seeds\[99\]$_DFF_P_/SI, every signal wire cleared (47012 nets)

Both pins are ``SI`` pins of ``ring_clk`` flip-flops in the ring node, and
the two stops of the trial on run 5's database were also on scan flip-flop
pins (``SE`` and ``D``) that no change touched. The third attempt routes the
whole design again from the kept guides, which took 2 h 03 min the first
time. It was still running when this record was written, so no database
after the ECO stage exists, and the misses above stand. The stage does not
change the ``ring_clk`` leaf either, so the clock slew miss needs another
step.
