Run 14: release 2.0's routed database timed at 800 ps
=====================================================

The first step of release 3.0: sign-off's timing of release 2.0's final
database (run 12's build of commit 578761d) with ``clk`` at 800 ps, and no
new layout. Every endpoint under +25 ps at SS is listed below by unit and
by cause, with every clock-gate enable that a port reaches. This list is
the reason for each RTL change of release 3.0.

With ``build/`` on run 12's build and the level of the 1250 grade
(``signoff/are_slice_1250.toml``, whose SDC is
``constraints/are_slice_1250.func.sdc``), sign-off's timing group ran
alone::

    signoff run signoff/are_slice_1250.toml --only timing -j 8 --out <folder>

It extracted the parasitics afresh and gave::

    PASS  electrical   13 of 13 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 240 s
    FAIL  slack        38 of 39 items passed, 241 s
            fail setup/func/SS: -0.049222 ns (at least 0), u_scan.head_slot[4]$_DFF_P_/QN to
            u_scan.prior_count[1]$_DFF_P_/D; 354 of 22437 endpoints miss, by 3.265 ns in all
    PASS  corners      11 of 11 items passed, 241 s

Hold passed at every corner: the period does not enter a hold check.

``scripts/grade_paths.tcl`` (``make grade-paths``) then read sign-off's
endpoint table at SS, grouped the endpoints under +25 ps by launching and
capturing register, and timed the worst path of each group again on the
same netlist and parasitics, with release 2.0's plain SDC
(``views/are_slice.sdc``) with its five 853 ps values set to 800. It names
a cause from the path: clock skew where the capturing pin is clocked more
than 60 ps before the launching one, a weak or overloaded driver where one
stage after the launching register takes 100 ps or more, wire where wires
take more than 30% of the data path, and logic depth otherwise::

    grade paths: 1089 of 22771 setup endpoints under 25 ps in 53 groups

Endpoints under +25 ps
----------------------

The 53 groups are merged below where they share both units and registers
(31 groups of the lanes' write data into the accumulator macros make one
row). Slack is the worst of the row at SS; stages are cells on the data
path of its worst endpoint.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - From
     - To
     - Stages
     - Cause
     - Change in release 3.0
   * - -49.2
     - 7
     - scan ``head_slot``
     - scan ``prior_count``
     - 10
     - weak driver: NOR2x1 at fanout 11, 135 ps
     - registered one-hot of the head slot
   * - -45.8
     - 8
     - scan ``head_slot``
     - scan ``prior_exponent``
     - 12
     - logic depth: the same 6-to-64 decode and 64-way select
     - registered one-hot of the head slot
   * - -35.2
     - 25
     - reset synchronizer ``stage2``
     - block-state entry gate enables
     - 8
     - clock skew: gate clocked 91 ps before the synchronizer, behind a
       reset tree of five levels
     - wipe registered in the block state
   * - -33.0
     - 440
     - scan ``head_select``
     - block-state entry ``exponent``
     - 16
     - logic depth: an 8-stage MAJ chain in the exponent compare, then
       one net to 64 entries
     - block-state writes registered and applied one cycle late
   * - -23.2
     - 7
     - port ``m_axis_tready``
     - output-queue entry gate enables
     - 4
     - clock skew: the gates are clocked at 111.6 ps against the port's
       256 ps reference
     - ``m_axis_tready`` reaches no gate enable
   * - -18.7
     - 83
     - realign ``offset``
     - realign ``stage_exponent``
     - 15
     - logic depth: the 4-bit offset drives the 16-way halfword rotation
       through a BUFx5 at fanout 60
     - none in the RTL; judged after the tree and its repair at 800 ps
   * - -16.8
     - 44
     - scan ``row_issue_row``
     - lane ``add_base``
     - 15
     - logic depth: one register selects the stored half in 8 lanes
       through three buffers (36 and 55 loads)
     - none in the RTL; judged after the tree and its repair
   * - -16.1
     - 96
     - realign ``stage_exponent``
     - scan row ``maximum``
     - 15
     - logic depth: the row's exponent maximum
     - none in the RTL; judged after the tree and its repair
   * - -14.4
     - 52
     - requantizer ``block_any``
     - requantizer ``round_shift``
     - 16
     - logic depth
     - none in the RTL; judged after the tree and its repair
   * - -14.2
     - 42
     - realign ``offset``
     - realign ``stage_word``
     - 13
     - logic depth: as the ``stage_exponent`` row
     - none in the RTL; judged after the tree and its repair
   * - -13.8
     - 42
     - requantizer ``row_magnitude``
     - requantizer ``measure_window``
     - 18
     - logic depth
     - none in the RTL; judged after the tree and its repair
   * - -10.0
     - 38
     - input port ``port_beat``
     - realign ``stage_exponent``
     - 15
     - logic depth
     - none in the RTL; judged after the tree and its repair
   * - -10.0
     - 38
     - lane ``add_sign``
     - requantizer ``input_value``
     - 14
     - logic depth: the lane's 32-bit add
     - Kogge-Stone prefix adder
   * - -9.8
     - 122
     - lane ``add_sign``
     - accumulator macro write data
     - 17
     - logic depth: the lane's 32-bit add (629 ps at 853 ps)
     - Kogge-Stone prefix adder
   * - -0.2
     - 8
     - lane ``add_sign``
     - requantizer ``input_sign``
     - 16
     - logic depth: the lane's 32-bit add
     - Kogge-Stone prefix adder
   * - +7.9
     - 2
     - lane ``add_magnitude``
     - requantizer ``input_value``
     - 17
     - logic depth: the lane's 32-bit add
     - Kogge-Stone prefix adder
   * - +9.1
     - 15
     - scan ``row_issue_exponent``
     - lane ``add_magnitude``
     - 10
     - weak driver: AND3x1 at fanout 16, 118 ps, in the align shift
     - none in the RTL; judged after the tree and its repair
   * - +9.2
     - 8
     - lane ``add_magnitude``
     - accumulator macro write data
     - 17
     - logic depth: the lane's 32-bit add
     - Kogge-Stone prefix adder
   * - +16.1
     - 8
     - requantizer ``round_shift``
     - requantizer ``output_data``
     - 16
     - logic depth
     - none in the RTL; judged after the tree and its repair
   * - +19.9, +24.8
     - 4
     - input port ``port_beat``
     - realign ``stage_word``, ``space``
     - 14, 17
     - logic depth
     - none in the RTL; judged after the tree and its repair

Release 2.0 was repaired with 20 ps of margin at 853 ps, so every row
without an RTL change sat at +34 to +78 ps there, and the repair at 800 ps
is the first means for it. A row still under +25 ps after the tree and its
repair in a run of release 3.0 gets a change of its own.

Clock-gate enables reached from a port
--------------------------------------

::

    gate enable u_in_port.u_port_gate.u_icg/ENA from s_axis_tvalid: 95.3 ps
    gate enable u_in_port.u_skid_gate.u_icg/ENA from s_axis_tvalid: 72.7 ps
    gate enable u_out_fifo.g_entry[0].u_gate.u_icg/ENA from m_axis_tready: -1.3 ps
    gate enable u_out_fifo.g_entry[1].u_gate.u_icg/ENA from m_axis_tready: -5.8 ps
    gate enable u_out_fifo.g_entry[2].u_gate.u_icg/ENA from m_axis_tready: -22.3 ps
    gate enable u_out_fifo.g_entry[3].u_gate.u_icg/ENA from m_axis_tready: -3.4 ps
    gate enable u_out_fifo.g_entry[4].u_gate.u_icg/ENA from m_axis_tready: -5.0 ps
    gate enable u_out_fifo.g_entry[5].u_gate.u_icg/ENA from m_axis_tready: -11.9 ps
    gate enable u_out_fifo.g_entry[6].u_gate.u_icg/ENA from m_axis_tready: -14.2 ps
    gate enable u_out_fifo.u_output_gate.u_icg/ENA from m_axis_tready: 37.5 ps
    grade paths: 19 clock-gate enables reached from a port

The other nine are the ring node's seed gates and its holding-register gate,
reached from ``ring_in_*`` on ``ring_clk`` with a 4 ns period. The input
port's two gates, fed from ``s_axis_tvalid``, are above +25 ps and keep
their place. The output queue's eight gates, fed from ``m_axis_tready``,
are taken off it: the entries are written on every arriving result and the
output register opens on what arrives or is queued, with ``m_axis_tready``
on data-flop inputs and the pointers only.

What was not done
-----------------

Only setup at SS in ``func`` was grouped. The cause is the script's reading
of one path a group, and the rows merged above were merged by hand from its
53 lines. The shift mode, whose ``clk`` is 10 ns, was not examined.
