Run 9: run 8 repeated from a clean clone
========================================

A fresh ``git clone`` of main at commit c53f2a1 was made in a folder of its
own, with ``build/`` a link to an empty folder under /var/cache, and built
with the thread count pinned::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

The stage inputs are those of run 8 (RTL 7e37683, flow 419647c). The commits
up to c53f2a1 changed the bench cases, the records and the locked outline
goal, which now stands in the lock and not in ``signoff/are_slice.toml``. The
run went from synthesis to GDS, ran the ECO stage, the sign-off command and
the project's own scripts::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOUR-STATE PASS
    CLOCK REPORT PASS
    signoff: passed

``runs/signoff.csv`` written by ``--record`` came out unchanged, and the
sign-off report of run 9 and that of the ``--release`` run on run 8's
database hold the same value for every one of their 166 figures but the
simulator's run time (1.08 s and 1.12 s).

Comparison with run 8
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Cells synthesized, placed without taps and fill
     - 44,025, 47,316
     - 44,025, 47,316
   * - Hold buffers after the tree, at global route
     - 1,271, 512
     - 1,271, 512
   * - Router markers by pass
     - 19,307, 2,430, 1,708, 151, 56, 28, 26, 26, 0
     - the same
   * - Detailed route time, peak memory
     - 2 h 21 min, 26.2 GB
     - 2 h 52 min, 25.8 GB
   * - ECO stage
     - 3 swaps on ``scan_in`` buffers, no route
     - the same
   * - Setup at SS, TT, FF (ps)
     - +12.4, +142.8, +195.3
     - the same
   * - Hold at SS, TT, FF, both modes (ps)
     - +22.4, +14.1, +4.7
     - the same
   * - ``clk`` skew, port-register skew at SS (ps)
     - 41.6, 14.1
     - the same
   * - ``clk`` arrival at SS, min / mean / max (ps)
     - 216.3 / 236.2 / 260.1
     - the same
   * - Static IR drop, power on the BF16 workload
     - 1.32%, 78.8 mW
     - the same
   * - SLVT share
     - 14.82%
     - 14.82%

Every stage repeated at 12 threads. The netlists and the final DEF are the
same line for line except for the checkout path, which Yosys puts into the
name of one net (``u_in_port.ones_above$func$/work/.../are_in_port.v``). The
databases differ as files for the same reason. Only run times differ. The
detailed route took 31 minutes longer, most of it in the last pass (31 min
against 22), because the machine was shared: pin-access probes, bench runs
and view builds used three to five further cores during the route. Its peak
memory, 0.4 GB lower, follows from the order in which the workers ran.

Clock tree at every corner
--------------------------

``scripts/clock_corners.sh`` read the arrival at every register and macro
clock pin of run 9's database (clock gates left out) with sign-off's
parasitics, one corner a session, without the timing derates. The port
register means and skews are sign-off's own.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``clk`` spread (ps)
     - ``clk`` port registers, mean and skew (ps)
     - ``ring_clk`` min / mean / max (ps)
   * - SS
     - 216.3 / 236.2 / 260.1
     - 43.9
     - 228.5, 14.1
     - 147.6 / 156.3 / 166.8
   * - TT
     - 167.9 / 184.3 / 205.5
     - 37.6
     - 179.0, 11.8
     - 112.5 / 121.9 / 130.2
   * - FF
     - 142.0 / 157.9 / 178.6
     - 36.6
     - 153.6, 10.7
     - 94.7 / 104.1 / 111.2

The spread shrinks from 43.9 ps at SS to 36.6 ps at FF, although it grows
as a share of the mean arrival (19% to 23%). The branch balancing at SS
therefore leaves no skew in picoseconds that grows at the fast corner. FF hold (+4.7 ps) is set
by an ``SI`` pin of a block-state counter, and hold at SS and TT is larger.
The tree stage was left as it is.

ECO route stops (DRT-1231)
--------------------------

Run 7's ECO route stopped twice in its third pass on ``SI`` pins of
``ring_clk`` flip-flops that no change touched, and the trial on run 5's
database on ``SE`` and ``D`` pins. The router raises DRT-1231 when a search
and repair worker takes a pin into a net and finds none of the pin's access
points inside its box (``FlexDRWorker::initNet_term_helper`` in the
detailed router's source). In those passes a worker finds a net's pins from
the ends of its existing wires that lie on a pin of the same net.

The hypothesis to test was that a new cell, legalized beside an untouched
pin, blocks that pin's access points. Pin access was run on its own
(``pin_access``) on run 8's routed database, once as it was and once with 16
hold buffers placed and legalized on the ``SI`` nets of 16 ring node
flip-flops. Every existing pin kept the same preferred access point, and
every master pin the same set of access points. The new cells change no
access point, so the hypothesis does not hold.

The explanation that fits every recorded stop lies in the wires. The router splits a wire where it crosses the
edge of a worker box, on a gcell line, and leaves two ends there. In
``SDFHx1`` the ``D``, ``SE`` and ``SI`` pins have an M2 bar besides their M1
shapes. Where such a split falls on the M2 bar of a pin of the same net,
beyond the last access point along the bar, a later worker whose box edge is
that gcell line holds the wire end on the pin but none of its access points,
and stops. The five pins named in the records of runs 4, 5 and 7 are all
``D``, ``SE`` or ``SI`` pins of ``SDFHx1``. A scan of run 8's routed database for same-net M2 wire ends on a
pin's M2 shape at a gcell line found 54 pins, with 22 of the ends beyond the
last access point. Two of them are the pins at which run 7 stopped::

    screen: u_ring_node.g_seed\[5\].seed\[5\]$_DFF_P_/SI _09635_ 124830 69543
    screen: u_ring_node.u_cfg_cdc.holding_seeds\[99\]$_DFF_P_/SI _09791_ 124830 72783

Both ends lie on the gcell line at x = 124.83 um (219 gcells of 0.57 um).
The full route's later passes work only in boxes with markers, which their
short run times show, so it is not expected to meet such ends again. An ECO
route sweeps the whole die in its first passes and works around the changed
cells, so it can meet them.

``flow/eco_apply.tcl`` now finds these nets before the route, with the same
test, and routes them again from their guides along with the nets of the
changed cells (54 nets on run 8's database). The stop and restart of the
earlier stage stay as a fallback.

The stops were not reproduced. ``make eco-trial ECO_TRIAL_PLANT=8
ECO_KEEP_CUTS=1``, on a copy of run 8's database (build folder copied, ECO
stage rerun, same database as run 8's to the bit), put eight hold buffers on
the ``SI`` nets of the ring node flip-flops nearest to run 7's two stop pins,
0.3 to 1.2 um away, and left the cut nets as they were::

    eco_apply: 8 new or resized cells, 21 nets to route (0 cleared by the global router, 5 crossing the cells, 0 cut on a pin)

Its first three passes left 559, 508 and 509 markers in 54 minutes on 12
threads, and none stopped. The run was then ended, since the machine was
needed for the trial on run 9. The cause of the DRT-1231 stops therefore
stays unknown. The explanation above rests on the router's source, on the
five recorded stop pins and on the scan that names run 7's two pins, and not
on a stop seen again. Rerouting the cut nets costs little (54 of 47,488 nets)
and the stage keeps its restart after a stop.

ECO route trial on run 9
------------------------

``make eco-trial`` copies the final database, raises the ECO stage's hold
margin from 3 to 8 ps so that it plans buffers, applies and routes them, and
then requires 0 router markers and a legal placement (``check_floorplan.tcl``
with ``CHECK_LEGAL``). On run 9's database, in the clean clone at commit
8e984a9 with 12 threads::

    eco: 24 swaps to slower cells for hold
    eco: 22 hold buffers, 0 endpoints left
    eco_apply: 22 new or resized cells, 133 nets to route (0 cleared by the global router, 35 crossing the cells, 54 cut on a pin)

The route converged in its first attempt, with no stop, and the placement
check of ``scripts/check_floorplan.tcl`` (legality, chains) passed on the
result::

    eco_route: markers by pass: 1083 543 530 31 1 1 0, peak 24.2 GB
    eco_apply: routed in 1 attempts, 0 nets named by the router
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:22:40
    Maximum resident set size (kbytes): 25706572
    check_floorplan: passed

The apply step took 1 h 23 min on 12 threads and peaked at 25.7 GB (24.2 GB
by the router's own count), against 1 h 11 min for the trial on run 8 with a
hand-edited copy of the stage. The sign-off release run shared the machine
for its first 40 minutes. The trial database was not signed off and is not
the one handed off.

Worst paths
-----------

Run 9's record named no path. ``make worst-paths`` later took sign-off's
worst endpoint of each kind from a sign-off of run 9's database (run 10's
release run, whose figures equal run 9's) and reported each path in full on
the same netlist, parasitics and reference pins, within 0.1 ps of
sign-off's slack:

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - Slack (ps)
   * - Setup SS, register to register
     - ``u_scan.head_slot[2]`` to ``u_scan.prior_exponent[0]``
     - +12.4
   * - Setup SS, input to register
     - ``m_axis_tready`` to ``u_out_fifo.g_entry[1].u_gate.u_icg/ENA``
     - +42.5
   * - Setup SS, register to output
     - ``u_reset_sync.stage2`` to ``s_axis_tready``
     - +120.2
   * - Setup SS, into a macro
     - ``g_lane[3].u_lane.add_magnitude[1]`` to ``g_bank[3].u_acc_ram.u_regfile/wdata_in[61]``
     - +29.8
   * - Hold FF
     - ``u_scan.g_entry[2].slot[1]`` to ``u_scan.u_block_state.g_entry[47].count[2]/SI``
     - +4.7

Register to register at SS::

    238.2  238.2   clock network delay (propagated)
    128.6  366.9 ^ u_scan.head_slot[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     67.1  499.1 v place5551/Y (BUFx2_ASAP7_75t_L)          fanout 13
     63.5  714.4 ^ place4935/Y (BUFx2_ASAP7_75t_L)          fanout 8
     75.4  839.5 ^ _55190_/Y (AND5x1_ASAP7_75t_R)
     88.6  928.1 ^ _55191_/Y (AND5x1_ASAP7_75t_R)
     31.5 1028.5 v _55193_/Y (NOR2x1_ASAP7_75t_R)
    208.7 1061.7   clock network delay (propagated), capture
     25.2 1060.9   clock reconvergence pessimism
    -19.9 1041.0   library setup time
                12.4   slack (MET)

The slot decode of the head slot to the 64 block-state entries and the
exponent select behind it limit this path. The other kinds are limited as in
run 10 (``runs/10_zero_flag_eco.rst``): the output buffer's clock gates
capture ``m_axis_tready``'s enable 125 ps ahead of the registers' mean
arrival, from which the budget counts; the reset synchronizer's output is
buffered to 13 loads ahead of ``s_axis_tready``; the lane's adder drives the
macro's write data through a hold buffer; and the worst hold is a scan
stitch between two gated branches 42 ps apart. Every ``clk`` path starts
with seven delay buffers ahead of the ungated registers' tree, 117.4 ps late
at SS, which run 10's record explains.
