Run 4: frozen RTL, 46% outline, full make signoff
=================================================

This pass ran ``make signoff`` on a fresh clone of commit 423b08a with an
empty build folder and an empty ``HOME``. It rebuilt every stage from
synthesis to GDS, ran the ECO stage on the routed database and then the full
sign-off run with ``--record``, followed by the project's own checks. The RTL
is that of commit 8625bf3, which is the frozen RTL.

The run was started three times on the same clone. The first start was
stopped in the clock-tree stage when the grid below was adopted, and its
build folder was emptied. The second stopped after global route, because the Makefile looked
for the word "overflow" in lower case and the router printed only
"Overflow"; commit c7f75c6 fixed that and the stages already built were
kept. That start was stopped a few minutes into detailed route to take the
ECO changes of commit 423b08a, which touch no stage before the ECO, so that
every stage stamp names the content of one commit.

Changes since run 3
-------------------

* RTL: bit 31 of ``u_requant.measure_low_mask`` is set for every exponent
  and is no longer stored. In run 3 synthesis removed it as a constant, and
  sign-off's rtl check could not prove the 187 registers behind it.
* Scan: the chains are ordered by clock-gate leaf (commit 46f2486), and every
  ``scan_in`` port has a buffer beside its pin.
* ``shift`` constraints: hold false paths from each clock to the D pins of
  the other clock's flip-flops. While ``scan_en`` is high no D pin is
  captured. On the run 3 layout this removed the 265 crossing endpoints and
  left the chain's crossing through the lockup latch timed.
* Outline: the core is sized from run 3's placed area of 12,542 um2 for 46%,
  giving a core of 195.264 x 138.24 um and a die of 199.584 x 142.56 um.
* Grid: own M5 straps at 1.08 um and M7 straps at 4.32 um over each macro,
  and M8 and M9 at 10.8 um instead of 21.6 um (below).
* ECO stage: port buffers, a buffer for the far sinks of a slow clock leaf,
  repair_design, setup and hold repair, then an incremental route.

Grid
----

The run 3 diagnosis was wrong in one point. Sign-off counts each macro at its
Liberty power plus the 1.5 mW estimate, about 7.95 mW in all (6.45 mW from
Liberty on the BF16 workload), and only one core M5 strap crossed each
macro. An OpenROAD ``analyze_power_grid`` model of the routed run 3 database,
with sign-off's layer resistances, the same loads and the supply over the M9
pins, gave exactly sign-off's 22.8 mV on VDD and 23.7 mV on VSS at bank 4.
The grid variants, regenerated on that database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - run 3
     - 22.8 mV (3.26%)
     - 23.7 mV (3.39%)
   * - macro M5 at 1.08 um
     - 15.2 mV (2.17%)
     - 16.7 mV (2.39%)
   * - macro M5 at 1.08 um and M6 at 2.7 um
     - no result, rails of two macros cut off
     - no result
   * - macro M5 at 1.08 um and M7 at 4.32 um
     - 14.8 mV (2.12%)
     - 14.5 mV (2.06%)
   * - the same, with M8 and M9 at 10.8 um
     - 7.12 mV (1.02%)
     - 7.18 mV (1.03%)

A macro grid with its own M6 made pdngen drop the core M6 over the macro,
which cut the macro's straps off from the core grid. The last row was
adopted. M8 and M9 carry no signals.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 61,455 cells (57,223 without buffers), 12,396 flip-flops and
168 clock gates. After global placement the design area was 11,655 um2, 43%
of the core. The floorplan check passed at placement, at 43.0%.

The placed timing with ideal clocks was +24.4 ps on ``clk``. The worst
endpoint, -27.5 ps, was ``scan_out[9]`` against its ``func`` output budget,
which counts from the mean clock arrival and so reads short before the tree
exists.

The tree (placement parasitics, SS) reached the registers at 143.4 to
332.4 ps with a skew of 189.0 ps. Hold repair after the tree inserted 2,241
buffers, against 6,669 in run 3, and left setup at +1.0 ps and hold at
+4.2 ps.

Global route
------------

No overflow, 17.1% of the resource used, M2 at 34.1%. With global-route
parasitics ``func`` setup was +0.7 ps at SS and hold +4.9 ps at FF. The
design area was 12,217 um2, 45% of the core.

Detailed route and final database
---------------------------------

The router's passes left 15,202, 2,056, 1,232, 110, 19, 13, 3, 3 and then 0
markers, in 1 h 57 min on 8 threads at a peak of 29.7 GB. Antenna check
found no violation. On the final database with the flow's extraction,
``func`` setup was -14.7 ps at SS (TNS -106.9 ps) and hold -1.4 ps at FF
(TNS -3.7 ps). ``shift`` met setup and hold at both corners, hold by
3.1 ps at FF.

ECO stage
---------

On the routed database the stage found no input port without a buffer and no
clock pin above 60 ps at SS. ``repair_design`` buffered one net for slew,
setup repair swapped the threshold voltage of 5 cells, and hold repair
inserted 125 buffers with its 5 ps margin, so 132 cells were new or resized
and 273 nets were routed again.

The router stopped in its first pass, as in the trial on the run 3
database::

    [ERROR DRT-1231] Pin u_scan.issue_data\[87\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped at u_scan.issue_data\[87\]$_DFF_P_/SE, net net7654 is routed again

The second attempt went through its first pass with 1,495 markers.
That attempt stopped in its third pass on two more pins, a scan-enable pin
and a D pin, neither on a net that the ECO had changed::

    [ERROR DRT-1231] Pin u_realign.held_keep\[2\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ring_node.g_seed\[2\].seed\[5\]$_DFF_P_/D does not have access point

The third and last attempt did not converge. Its passes left 2,144, 1,827
and 1,821 markers, against 15,202, 2,056 and 1,232 in the stage's full route,
and it was stopped in its fourth pass. Each attempt took 30 to 45 minutes at
28 GB, because the router passes over the whole die. The padding of one site
that the new cells got does not keep the router's pin access intact, and the
route around the 125 hold buffers does not settle. A sturdier ECO is open:
rerouting every net of the cells next to a new one, fewer hold buffers (the
5 ps margin found 127 endpoints where sign-off sees 10), or an ECO that keeps
to threshold-voltage swaps and sizes of one footprint, which need no routing.

Sign-off on the routed database
-------------------------------

Since the ECO stage gave no database, ``signoff run signoff/are_slice.toml -j
4 --record`` was run on the final database of the same build
(``build/signoff/pre_eco``). It passed design, bench, coverage, mutants,
gatesim, size, equiv, rtl (now that the constant register is gone),
structure, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals. Its failures on
rtl, ir, clocks and record came only from the run 3 rows in
``signoff/pending``, under which nothing failed any more. The figures went
to ``runs/signoff.csv``. A second run with the new ``signoff/pending``
(``build/signoff/pre_eco2``) ended with::

    SIGNOFF OPEN are_slice (not signed off): 25 passed; open: crossings, slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable because the clone had no copy of the locked limits
beside it. The record check passed against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup at SS, func
     - -13.7 ps (6 endpoints)
     - -14.7 ps (11 endpoints)
   * - hold at FF, func
     - -1.6 ps (5)
     - -2.5 ps (10), at ``scan_in[7]``
   * - hold at FF, shift
     - -48.3 ps (275)
     - -2.5 ps (10), at ``scan_in[7]``
   * - slew over the limit
     - 377 ps, one SI pin
     - 323 ps, ``scan_out_driver_11/Y``
   * - ports without a buffer
     - 5
     - 0
   * - clock-pin slew at TT
     - 63.7 ps
     - 41.6 ps
   * - IR drop, VDD / VSS
     - 3.26% / 3.39%
     - 1.08% / 1.12%
   * - rtl, registers not proved
     - 187
     - 0
   * - utilization
     - 52.8% of the trial core
     - 45.3%
   * - power on the BF16 workload
     - 89.8 mW
     - 89.6 mW

The misses, as sign-off gave them::

    setup/func/SS: -0.014696 ns, u_realign.offset[0] to u_realign.stage_exponent[31]; 11 of 25598 endpoints
    hold/func/SS: -0.010103 ns, scan_in[7] to u_scan.u_block_state.g_entry[23].error/SI; 2 endpoints
    hold/func/FF: -0.00247 ns, the same path; 10 endpoints (TT -0.003305, 1; shift the same)
    slew/func/SS: scan_out_driver_11/Y 0.3231 ns (at most 0.32)
    unlisted/func: u_ring_node.out_word[26] (ring_clk) to scan_out[7] (clk)

The setup path runs from ``u_realign.offset[0]`` through a buffer with a
fanout of 85 and an ``OA211x2`` of 219 ps::

    0.2893 ^ u_realign.offset[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4569 v place7362/Y (BUFx10_ASAP7_75t_L)            fanout 85
    0.6763 v _086016_/Y (OA211x2_ASAP7_75t_R)
    1.0575   data arrival time
    1.0428   data required time
   -0.0147   slack (VIOLATED)

The hold misses in both modes start at ``scan_in[7]``, whose minimum input
delay of 0 counts from the mean clock arrival, and end at the first flop of
chain 7, which sits behind a clock gate::

    0.1543 v input external delay
    0.1722 v scan_in_buffer_7/Y (BUFx2_ASAP7_75t_L)
    0.2019 v u_scan.u_block_state.g_entry[23].error$_DFF_P_/SI
    0.2044   data required time
   -0.0025   slack (VIOLATED)

The worst ``shift`` setup path ends at the lockup latch with 4.90 ns to
spare. The crossing at ``scan_out[7]`` comes from the chain order: chain 7
passes from the ``clk`` tree to the ``ring_clk`` tree through
``scan_lockup_7``, which is clocked by ``clk``, and ends on the ring node's
``out_word[26]``. So ``scan_out[7]``, budgeted on ``clk``, is fed from
``ring_clk`` in ``func``. The stitch must put the ring segment first, so that
every chain ends on ``clk`` and the lockup latch sits on ``ring_clk`` as the
``[[allow]]`` entry says.

The clock paths of the setup report show a string of ten ``delaybuf`` cells
(about 160 ps) ahead of the register tree, which the tree builder inserted
to balance its branches. They account for much of the insertion delay.

Own checks
----------

On the final database and netlist of this build, before the ECO:

* ``scripts/scan_shift.sh``: PASS, 2,074 cycles, 12,508 ``scan_out`` bits and
  12,912,464 flop states checked.
* ``scripts/clock_report.sh`` with the flow's extraction: PASS. ``clk``
  insertion at SS 225.4 to 299.6 ps (mean 258.0), 314.5 ps with the late
  derate, over 11,828 pins. Worst clock slew 76.2 ps at a tree buffer input,
  45.6 ps at a register or macro clock pin. SLVT 7,047 of 65,203 cells
  (10.8%).
* ``scripts/four_state.sh``: PASS.
* ``scripts/check_floorplan.tcl``: PASS, utilization 45.3%, no signal wire
  above M7. On a routed database this check had stopped with an error, since
  it walked the wires with a method that this OpenROAD lacks. It was fixed
  in commit 33801b2. Its wire count has not yet been seen to fail on a bad
  input.

What was not done
-----------------

* The ECO stage was stopped, so ``make signoff`` did not complete, and no
  sign-off ran on an ECO database.
* The hand-off views were not built from this layout.
