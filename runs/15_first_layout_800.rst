Run 15: release 3.0's first layout at 800 ps, to global route
=============================================================

The first layout of release 3.0: the RTL of commit c09b7e9 (the one-hot
head-slot select, the output queue's gates off ``m_axis_tready``, the
Kogge-Stone lane adder, the block-state updates one cycle late and
REVISION 0x0300), synthesized with ``constraints/are_slice_1250.func.sdc``
and ABC's delay target at 800 ps, in release 2.0's outline, pins and spare
plan, from an empty build folder with 8 threads::

    make global-route NUM_CORES=8

It took 24 min 46 s to the end of global route. Detailed routing was not
started: setup after global route was under the +30 ps that it needs.

Figures at each stage
---------------------

Setup is at the slow corner in ``func`` with 5% derates and 26 ps of setup
uncertainty, hold at the fast corner with 8 ps, each from the flow's own
parasitics of its stage. Before the tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - synthesis
     - not timed
     - not timed
     - 44,898 cells (44,115 in release 2.0), 10,705 flip-flops, 130 clock
       gates, SLVT 23.1% (14.3%), 8,795.8 um2 of cells and macros
   * - placement, repaired at a 20 ps margin
     - +31.4
     - -12.4
     - 43.8% utilization (cells, taps and macros)
   * - tree and its repair (``flow/cts.tcl``)
     - +20.0
     - +5.0
     - 1,301 hold buffers; mean ``clk`` arrival 246.1 ps at SS, 161.0 ps
       at FF
   * - global route and its repair
     - +19.7
     - +9.9
     - no overflow (M2 32.7%, M3 28.0%); 352 hold buffers; 46%
       utilization

Setup after global route
------------------------

``make report-groups`` grouped the setup endpoints under +35 ps after
global route by launching and capturing register::

    report groups: 142 setup endpoints under 35 ps at slow in 11 groups, global_routing parasitics
    group    19.7 ps    16 endpoints u_requant.row_magnitude[] -> u_requant.measure_window[]
    group    20.1 ps    29 endpoints u_in_port.port_beat[] -> u_realign.stage_exponent[]
    group    20.7 ps     1 endpoints u_in_port.port_beat[] -> u_realign.outstanding[]
    group    21.4 ps    22 endpoints u_scan.row_issue_row[] -> g_lane[].u_lane.add_base[]
    group    22.5 ps    34 endpoints g_lane[].u_lane.add_sign -> g_bank[].u_acc_ram.u_regfile
    group    22.7 ps     4 endpoints g_lane[].u_lane.add_magnitude[] -> g_bank[].u_acc_ram.u_regfile
    group    28.8 ps     3 endpoints u_scan.row_issue_exponent[] -> g_lane[].u_lane.add_magnitude[]
    group    29.8 ps    27 endpoints m_axis_tready -> u_out_fifo.output_beat[]
    group    30.6 ps     2 endpoints g_lane[].u_lane.add_sign -> u_requant.input_value[]
    group    31.2 ps     3 endpoints u_requant.block_any[] -> u_requant.round_shift[]
    group    34.9 ps     1 endpoints g_lane[].u_lane.add_sign -> u_requant.input_sign[]

Of the first step's groups (run 14), the head-slot select, the reset and
the exponent into the block state and the output queue's gate enables no
longer appear, and the lane's add into the macros rose from -9.8 to +22.5
ps. The groups that had no RTL change are here too, but none below +19.7
ps, and every group lies within 15 ps of the repair's 20 ps margin: the
repair stopped at its margin, not at a path that it could not mend. The
``m_axis_tready`` group is the output register's new data mux, a data-flop
input.

What it decided
---------------

The repair after the tree and at global route aims 45 ps above zero from
run 16 on (``flow/cts.mk``), since detailed routing needs +30 ps after
global route and run 12 lost 28 ps from there to the routed database. No
RTL change was made for the remaining groups before that repair was seen.
