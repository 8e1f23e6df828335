Run 16: release 3.0, signed off at 800 ps and at 853 ps
=======================================================

Run 16 is release 3.0's implementation: run 15's synthesis, floorplan and
placement (RTL of commit c09b7e9, synthesized at 800 ps), with the repair
after the tree and at global route aimed 45 ps above zero
(``flow/cts.mk``, commit 7a2d207). The tree and global route ran with 8
threads, the detailed route, final stage and ECO stage with 12::

    make global-route NUM_CORES=8          # from the tree on, 13 min
    make eco NUM_CORES=12                  # detailed route to the ECO stage, 2 h 8 min
    make views-update NUM_CORES=12         # 12 min

The two levels' sign-off runs then went side by side with ``--record``,
each followed by the project's scripts on its level::

    signoff run --record -j 7 signoff/are_slice.toml
    signoff run --record -j 7 signoff/are_slice_1250.toml
    make signoff-scripts NUM_CORES=12
    make signoff-scripts NUM_CORES=12 LEVEL=are_slice_1250 VIEW_GRADE=are_slice_1250

which gave::

    SIGNOFF PASS are_slice: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS are_slice_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff scripts are_slice: passed
    signoff scripts are_slice_1250: passed

At the 1250 level, two planted cases of ``make check-views-cases`` (the
moved ``ring_clk`` reference and the shift SDC without its hold exceptions)
were built from the standard grade's SDC, so the reference case also failed
on a 53 ps difference at every endpoint besides its planted fault. They now
take the level's own SDC, and ``make -o check-views check-views-cases
LEVEL=are_slice_1250 VIEW_GRADE=are_slice_1250`` was run again: the case
then failed on the planted reference alone (``FAIL reference ring_clk SS:
the hand-off pin lies 15.64 ps from sign-off's``), and every case was found.

``faults`` is not applicable at the 1250 level because the faults are the
function's and are planted once, in ``are_slice``, where 6 of 6 were caught.
These were not the release run: the build folder was not empty (run 15's
stages up to placement were reused by their stamps), and ``--release`` was
not given. The Makefile now pins each stage's thread count to this run's (8
up to global route, 12 from the detailed route on). CI's clean clone of
commit 585f799 built synthesis to global placement from an empty folder at 8
threads, and its global placement equals run 15's instance by instance (48,184
instances, master, place and orientation); its netlist differs only in the
checkout path that Yosys writes into ``src`` attributes. The release run
(section "Release run" below) then rebuilt every stage from an empty folder
and repeated this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement (run 15's)
     - +31.4, ideal clocks
     - -12.4
     - 43.8% utilization
   * - tree and its repair
     - +45.7 (the repair's own figure)
     - +5.0
     - 68 cells resized, 7 buffers and 3 clones for setup, 1,302 hold
       buffers
   * - global route and its repair
     - +40.9
     - +9.7
     - no overflow (M2 32.7%, M3 28.0%), 333 resized, 69 buffers and 5
       clones for setup, 370 hold buffers; SLVT 20.24% of 48,680 cells
   * - detailed route
     - not timed
     - not timed
     - 20,626, 2,292, 1,609, 115, 64, 19, 1, 1 and 0 markers in nine
       passes, 1 h 59 min, 28.0 GB; 306,247 um of wire, 545,719 vias
   * - final (the flow's extraction)
     - +93.4, at 853 ps
     - +4.1
     - the flow's report read the standard grade's ``func`` SDC here;
       ``flow/report_timing.tcl`` now reads the flow's own (800 ps)
   * - ECO stage
     - unchanged
     - unchanged
     - 3 threshold-voltage swaps for hold, no buffer

Run 12 lost 28 ps from global route to the routed database. Run 16 gained:
sign-off read +40.4 ps at 800 ps where global route read +40.9 ps with the
flow's estimate, so the route cost 0.5 ps.

Sign-off at each grade
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``are_slice_1250``, 800 ps
     - ``are_slice``, 853 ps
     - Release 2.1 (run 13), 853 ps
   * - Setup at SS, TT, FF (``func``)
     - +40.4, +124.7, +161.6 ps
     - +93.4, +177.7, +214.6 ps
     - +3.8, +135.1, +189.8 ps
   * - Hold at FF, TT, SS
     - +4.1, +14.4, +28.0 ps
     - the same
     - +4.0, +14.3, +29.4 ps
   * - Setup in ``shift`` at SS
     - +4,754.0 ps
     - the same
     - +4,742.0 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 48.2 ps
     - the same
     - 33.0 ps
   * - Port-register skew at SS (sign-off)
     - 31.5 ps (limit 40 ps, 5% of 800)
     - 31.5 ps (limit 42.65 ps)
     - 20.6 ps
   * - Power on the BF16 workload (typical), of which clock, leakage, macros
     - 84.0 mW, 5.53, 1.24, 66.9 mW
     - 79.6 mW, 5.20, 1.24, 63.5 mW
     - 79.1 mW, 5.12, 1.20, 63.5 mW
   * - Static IR drop, worst rail
     - 1.43% (10.0 mV)
     - 1.35% (9.4 mV)
     - 1.57% (11.0 mV)
   * - Cells: synthesized, placed without taps and fill, registers
     - 44,890; 48,731; 10,705
     - the same
     - 44,283; 47,927; 10,558
   * - Cell area, utilization
     - 7,917.2 um2, 46.2%
     - the same
     - 7,797.2 um2, 45.7%
   * - SLVT share (``scripts/clock_report.sh``)
     - 20.22% (9,853 of 48,731)
     - the same
     - 12.02%
   * - Hold buffers: tree, global route, ECO stage
     - 1,302, 370, 0
     - the same
     - 1,207, 399, 0 (release 2.0)
   * - Wire, vias
     - 306,248 um, 545,719
     - the same
     - 299,177 um, 535,072
   * - Router markers, DRC, LVS
     - 0, 0 beyond stock rules, clean
     - the same
     - the same

Power at 800 ps is 5.5% above the same database at 853 ps and 6.2% above
release 2.1's, against about 6% expected from the frequency: the workload
ran with ``clk`` at 800 ps (``[power] workload`` of the 1250 level), 3,528
ns against 3,755 ns, and its energy, 296.3 nJ, is release 2.1's 297.1 nJ.
The macros' power is their Liberty figure plus 1.5 mW each. IR drop was
computed at each grade's activity.

Clock arrivals at every corner, from ``make clock-corners`` on sign-off's
parasitics without derates (release 1.1's reference in parentheses,
within 10 ps)::

    clock corners: SS clk sinks 10437 min 223.8 mean 239.9 max 264.7 spread 40.9 ps
    clock corners: SS clk port registers 567 min 224.8 mean 234.8 max 245.0 spread 20.2 ps
    clock corners: PASS SS port registers mean 234.8 ps against 235.1 ps (within 10.0 ps)
    clock corners: TT clk sinks 10437 min 171.4 mean 185.4 max 205.4 spread 34.0 ps
    clock corners: TT clk port registers 567 min 174.3 mean 182.3 max 190.0 spread 15.6 ps
    clock corners: FF clk sinks 10437 min 144.0 mean 157.0 max 175.2 spread 31.2 ps
    clock corners: FF clk port registers 567 min 148.0 mean 154.8 max 161.1 spread 13.1 ps
    clock corners: PASS FF port registers mean 154.8 ps against 158.8 ps (within 10.0 ps)

Release 2.1's stream port registers stood at 232.2 ps at SS and 153.6 ps at
FF. The ``clk`` insertion at SS is 238.5 to 271.4 ps by the clock report's
placement estimate, under the 350 ps limit; the delay chain at the ``clk``
port holds 6 buffers (104.5 ps late rise at SS), one fewer than release
2.0's 7. The clock-pin slew at TT rose from 33.0 to 48.2 ps, inside its 60
ps limit; the worst register clock pin is ``u_requant.output_data[198]`` at
50.0 ps at SS by the clock report.

Paths before and after, by group
--------------------------------

Each group of the first step (run 14, release 2.0 at 800 ps) against its
worst slack in sign-off's table of the 1250 level on run 16's database, at
SS. Where the change replaced the launching register, the row gives the
new register.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 at 800 ps
     - Release 3.0 at 800 ps
   * - scan ``head_slot`` to ``prior_count``
     - -49.2
     - +269.0 from ``head_slot_select``
   * - scan ``head_slot`` to ``prior_exponent``
     - -45.8
     - no path from the one-hot under +269 ps
   * - reset synchronizer to the block-state entry gates
     - -35.2
     - +400.3 to the block state's ``wipe``; +165.7 from ``wipe`` to the
       gates
   * - scan ``head_select`` to the block-state entries' exponent
     - -33.0
     - +130.3 to ``pending_exponent``; +390.0 from it to the entries
   * - ``m_axis_tready`` to the output queue's gate enables
     - -23.2
     - no path; +51.3 into the output register's data mux
   * - realign ``offset`` to ``stage_exponent``
     - -18.7
     - +40.4 (the worst path of the block)
   * - scan ``row_issue_row`` to the lanes' ``add_base``
     - -16.8
     - +76.1
   * - realign ``stage_exponent`` to the row maxima
     - -16.1
     - +65.0
   * - requantizer ``block_any`` to ``round_shift``
     - -14.4
     - +63.4
   * - realign ``offset`` to ``stage_word``
     - -14.2
     - +56.6
   * - requantizer ``row_magnitude`` to ``measure_window``
     - -13.8
     - +64.9
   * - input port to realign ``stage_exponent``
     - -10.0
     - +50.4
   * - lane ``add_sign`` to the requantizer's input
     - -10.0
     - +60.4
   * - lane ``add_sign`` to the macros' write data
     - -9.8
     - +52.1
   * - lane ``add_sign`` to the requantizer's sign
     - -0.2
     - +68.8
   * - lane ``add_magnitude`` to the requantizer's input
     - +7.9
     - +89.2
   * - scan ``row_issue_exponent`` to the lanes' ``add_magnitude``
     - +9.1
     - +68.8
   * - lane ``add_magnitude`` to the macros' write data
     - +9.2
     - +76.4
   * - requantizer ``round_shift`` to ``output_data``
     - +16.1
     - +73.8
   * - input port to realign ``stage_word`` and ``space``
     - +19.9, +24.8
     - +72.9, +85.7

``make grade-paths`` on run 16's database with a threshold of 60 ps found
102 endpoints under it in 10 groups and none under 25 ps. ``m_axis_tready``
reaches no clock-gate enable; the input port's two gates are fed from
``s_axis_tvalid`` at +102.8 and +73.9 ps, and the ring node's nine from
``ring_in_*`` on ``ring_clk`` at +1,257 ps or more::

    grade paths: 102 of 23065 setup endpoints under 60 ps in 10 groups
    group    40.4 ps   47 endpoints u_realign.offset[] -> u_realign.stage_exponent[] D (setup): 15 stages, ...: logic depth
    group    50.4 ps   19 endpoints u_in_port.port_beat[] -> u_realign.stage_exponent[] D (setup): 16 stages, ...: logic depth
    group    51.3 ps   29 endpoints m_axis_tready -> u_out_fifo.output_beat[] D (setup): 6 stages, ...
    group    52.1 ps    1 endpoints g_lane[].u_lane.add_sign -> g_bank[].u_acc_ram.u_regfile wdata_in[62] (setup): 16 stages, ...
    gate enable u_in_port.u_port_gate.u_icg/ENA from s_axis_tvalid: 102.8 ps
    gate enable u_in_port.u_skid_gate.u_icg/ENA from s_axis_tvalid: 73.9 ps
    grade paths: 11 clock-gate enables reached from a port

Worst path of each kind
-----------------------

``make worst-paths`` on the 1250 level, against release 2.0's at 853 ps
(run 12); at 853 ps every setup figure of release 3.0 is 53 ps higher.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 3.0, 800 ps
     - Release 2.0, 853 ps
   * - register to register, SS
     - +40.4, ``u_realign.offset[1]`` to ``u_realign.stage_exponent[74]``
     - +3.8, ``u_scan.head_slot[4]`` to ``u_scan.prior_count[1]``
   * - input to register, SS
     - +51.3, ``m_axis_tready`` to ``u_out_fifo.output_beat[189]``
     - +29.8, ``m_axis_tready`` to ``u_out_fifo.g_entry[2].u_gate.u_icg/ENA``
   * - register to output, SS
     - +94.6, ``u_reset_sync.stage2`` to ``m_axis_tvalid``
     - +97.0, the same path
   * - into a macro, SS
     - +52.1, ``g_lane[7].u_lane.add_sign`` to ``g_bank[7]`` ``wdata_in[62]``
     - +43.2, ``g_lane[0].u_lane.add_sign`` to ``g_bank[0]`` ``wdata_in[28]``
   * - hold, FF
     - +4.1, ``g_lane[3].u_lane.add_base[24]`` to ``g_bank[3]`` ``wdata_in[57]``
     - +4.0, a scan hop between two block-state entries

Register to register at SS, 800 ps::

        246.2  246.2   clock network delay (propagated)
     3   76.1  322.3 ^ u_realign.offset[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    34   43.2  365.5 ^ place5825/Y (BUFx10_ASAP7_75t_L)
    60   88.1  453.6 ^ place5805/Y (BUFx6f_ASAP7_75t_L)
     2   62.6  516.2 v _61638_/Y (NAND2x1_ASAP7_75t_R)
          ... 11 stages of the halfword rotation, the keep mask and the exponent field
     1   38.8  916.9 ^ _62929_/Y (OA21x2_ASAP7_75t_SL)
        207.4 1007.4   clock network delay (propagated)
        -26.0  981.4   clock uncertainty
        -24.1  957.4   library setup time
                40.4   slack (MET)

The realigner's 4-bit offset drives the 16-way halfword rotation through
two buffers at fanouts of 34 and 60, and the capturing register is clocked
38.8 ps before the launching one. The path has 40 ps to spare at 800 ps.

The layout
----------

``doc/images/routed.png`` is ``build/flow/final.png`` of this run (``make
report-final``, ``flow/image.tcl``): the floorplan, pins and macro places of
release 2.1, with the cells over 46.2% of the core.

Release run
-----------

The release run was made on a clean clone of the release commit 1322df1
beside the working copy, with ``build/`` a link to a new, empty folder, so
that every stage ran from the RTL::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"

It ran from 18:35 to 22:17 on the machine's clock and ended::

    SIGNOFF PASS are_slice: 31 passed; not applicable: frozen, antenna, levels
    signoff are_slice: passed
    SIGNOFF PASS are_slice_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff are_slice_1250: passed
    signoff: passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 3:41:43
    Maximum resident set size (kbytes): 28547816

Synthesis to global route ran at 8 threads and took 16 min; the detailed
route, at 12 threads, took 2 h 3 min (run 16: 1 h 59 min) and 28.5 GB, with
the same markers in each of its nine passes (20,626 down to 0). Every
stage's log equals run 16's but for run times and one line of the
floorplan's, and the stage stamps are run 16's. That line is the
floorplan's timing repair, which ran at the 45 ps margin of
``flow/cts.mk``, where run 16's floorplan, taken from run 15, had run at 20
ps: the floorplan's stamp did not include ``flow/cts.mk``. The floorplan
came out the same, and every later log is equal. The floorplan's stamp now
includes ``flow/cts.mk``, and ``flow/route.mk`` with the layer adjustments
of ``flow/global_route.tcl``, which the floorplan also reads. The final DEF, netlist and SPEF equal run 16's but for the
checkout path, which Yosys writes into one net's name, and the SPEF's date.
The GDS has run 16's 219 cells and 43 layers and every shape of them
(klayout's layout comparison with properties left out); with properties
compared it differs, and its SHA-256 differs.

At both levels ``lock`` passed (3 of 3) and ``rebuilt`` found the
committed views equal to those just built (14 of 14). ``record`` found all
41 recorded figures of each level within their tolerance of
``runs/signoff.csv``. ``faults`` caught every planted fault at
``are_slice`` (7 of 7 items). Of the sign-off reports' figures, 165 of 166
at each level equal run 16's, only the simulator's run time
differing. Every project script passed at both levels, each planted case
failing as it must: the view checks, ``make clock-corners`` (234.8 ps at SS
and 154.8 ps at FF), ``make compare-release``, ``make compare-grades``,
``make port-trace`` (12 of 12 tests equal) and its slips, the scan shift
(``SCAN SHIFT PASS: 1800 cycles``), the four-state run, the clock report,
the floorplan check, the fingerprint, spare-list and routed-layer cases.
