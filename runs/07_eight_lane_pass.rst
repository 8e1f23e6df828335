Run 7: first full eight-lane pass
=================================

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
