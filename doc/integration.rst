Lilyturf-ARE slice integration
==============================

These notes describe release 1.1, the current release, which is built from
commit c0d703c and whose views stand in ``views/``. The main line of the
repository now builds release 2.0 (the zero flag in the RTL, spare cells in
the base layers, early-arc Liberty views, a spare list and a base
fingerprint). Release 2.0 is not yet signed off, and its views and these
notes follow when it is. Its outline, pins, port names and clocks are
release 1.1's, but its timing is new, so a top must time it again from its
own views.

The slice is a flat hard macro, ``are_slice``, for the top level of the NIC.
It takes the receive transport's stream on its west edge and gives results to
the transmit scheduler on its east edge. Ring, clocks, resets and scan enter
on the south edge. This is release 1.1, a functional ECO on release 1.0's
routed database (see Release 1.1). Its views are in ``views/`` and are
written by ``make eco-views`` from the signed-off ECO database (see Views).
Figures below are from run 10, the ECO of release 1.1
(``runs/10_zero_flag_eco.rst``), unless a row names another run. Release
1.0's figures are those of run 9 (``runs/09_clean_clone.rst``). Ports and
their timing are defined in the Lilyturf-ARE slice interface and the
Lilyturf-ARE slice specification, section "Ports and neighbours".

Release 1.1
-----------

Release 1.1 changes one output field and nothing else at the ports: the zero
flag (``m_axis_tuser`` bit 15) is set only on a block whose error flag is
clear. In release 1.0 an error block whose sums are all zero, such as one
whose contributions hold only NaN, Inf, zeros and subnormals, leaves with
both flags set, and a transmit scheduler that skips the payload of zero
blocks would drop it. The Lilyturf-ARE slice interface, section "Output
stream", tables both releases. Pins, outline, power grid, clock tree,
placement, scan chains and the port budgets are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
   * - Cells added
     - 1, ``eco_round_zero`` (``AND2x2_ASAP7_75t_R``) on the D input of
       ``u_requant.round_zero``, in the base layers, since release 1.0 has
       no spare cells
   * - Cells moved, removed, resized
     - 0, 0, 0
   * - Nets routed by the ECO, rewired in all
     - 58 (3 changed, 2 crossing the new cell, 53 cut on a same-net pin), 641
   * - Kept from release 1.0 (sign-off ``frozen``, 0 changes each)
     - ports, pin shapes, pin order, outline, placement, clock tree, M8 and M9
   * - Router markers by pass, time, memory
     - 793, 527, 528, 25, 3, 3, 0; 1 h 29 min on 12 threads; 26.2 GB
   * - Setup at SS, hold at FF, release 1.1 (1.0)
     - +13.9 ps (+12.4), +4.8 ps (+4.7)
   * - ``round_zero`` D, setup at SS and hold at FF, release 1.1 (1.0)
     - +422.5 ps (+453.4), +42.6 ps (+28.7)
   * - Port-register skew at SS, TT and FF, release 1.1 (1.0)
     - 13.4, 11.1, 9.9 ps (14.1, 11.8, 10.7)

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Use
   * - Abstract LEF
     - ``views/are_slice.lef``
     - placement and routing at the top
   * - Liberty at SS, TT and FF
     - ``views/are_slice_{SS,TT,FF}.lib``
     - timing at the top, each written in a session with only its corner
   * - Standalone SDC
     - ``views/are_slice.sdc``, ``views/are_slice_shift.sdc``
     - the block's ``func`` and ``shift`` constraints in plain SDC, times in ps
   * - Scan chains
     - ``views/are_slice.scan_chains.txt``
     - chain order, lockup latches and parity
   * - GDS, netlist, SPEF at SS, TT and FF
     - ``build/eco/views`` after ``make eco-views``
     - layout, flat timing and simulation (the netlist leaves out taps,
       fill and decaps and the supplies, so LVS runs on the GDS)

``views/README.rst`` describes how each view is written. ``make
check-views`` ran on run 10's views at SS, TT and FF. The netlist, SPEF and
standalone SDC of each mode in a plain timer gave every endpoint's setup and
hold slack within 1 ps of sign-off's (0.81 ps at most, at ports). The
Liberty views, as cells of a top-level harness with the neighbours' budgets,
gave every port's slack within 2 ps and 10% of the path's span inside the
block, and always on the optimistic side (see Known limitations). The LEF
equals the database in size, pins and supply pins.

Outline and pins
----------------

The die is 181.44 x 129.6 um (23,514.6 um2), with the core 2.16 um inside
it on every side. Signal pins are 0.024 um wide and 0.192 um deep, on M4 on
the west and east edges and on M5 on the south edge. Offsets are the pin
centres along the edge, from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge and layer
     - Offset (um)
   * - ``s_axis_tdata``
     - 256
     - west, M4
     - y 7.980 to 120.876
   * - ``s_axis_tkeep``
     - 32
     - west, M4
     - y 14.124 to 121.644
   * - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 9
     - west, M4
     - y 63.276 to 66.348
   * - ``m_axis_tdata``
     - 256
     - east, M4
     - y 5.628 to 123.996
   * - ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 19
     - east, M4
     - y 60.924 to 68.700
   * - ``scan_in``, ``scan_out``
     - 24
     - south, M5
     - x 12.492 to 23.532, alternating in and out
   * - ``scan_en``
     - 1
     - south, M5
     - x 24.012
   * - ``ring_in_valid``, ``ring_in_data``
     - 33
     - south, M5
     - x 24.492 to 39.852
   * - ``ring_out_valid``, ``ring_out_data``
     - 33
     - south, M5
     - x 40.332 to 55.692
   * - ``ring_rst_n``, ``ring_clk``, ``rst_n``, ``clk``
     - 4
     - south, M5
     - x 56.172, 56.652, 57.132, 57.612

The result elements are ordered by lane from south to north, with the four
elements of a lane together. ``views/are_slice.lef`` gives every pin's shape.
Signals inside the macro are routed on M1 to M7, and M8 and M9 carry only the
supply grid.

Power
-----

``VDD`` and ``VSS`` are pins on M9, in 33 vertical straps 1.6 um wide that
run over the core height (16 ``VDD``, 17 ``VSS``). The straps stand in pairs
10.8 um apart, ``VSS`` at x = 5.36 + 10.8k um and ``VDD`` 3.2 um east of it.
Under them the grid has M8 straps at the same pitch, M7 at 10.8 um, M5 and M6
at 5.4 um, the M1 and M2 rails, and M5 and M7 straps at a finer pitch over the
accumulator macros. The top level connects from above, onto the M9 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static IR drop, worst rail
     - 1.32% (9.2 mV of 700 mV)
     - sign-off ``ir``, runs 9 and 10
   * - Power on the BF16 workload, leakage included
     - 78.8 mW, of which 1.21 mW leakage
     - sign-off ``power``, runs 9 and 10, TT
   * - Of which macros (an estimate from their Liberty view)
     - 63.5 mW
     - sign-off ``power``, runs 9 and 10

Clocks
------

``clk`` runs at 1171.875 MHz (853 ps) and ``ring_clk`` at 250 MHz (4 ns). Each
has its own tree from its south pin. The table gives the arrival at every
register and macro clock pin, from the block's clock port, read with
sign-off's parasitics of each corner and without the timing derates
(``scripts/clock_corners.sh``, run 10).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``ring_clk`` min / mean / max (ps)
   * - SS
     - 216.4 / 236.4 / 260.3
     - 148.2 / 156.4 / 166.9
   * - TT
     - 168.1 / 184.5 / 205.6
     - 113.1 / 122.1 / 130.3
   * - FF
     - 142.2 / 158.1 / 178.7
     - 95.3 / 104.3 / 111.4

The specification limits the ``clk`` insertion to 350 ps at SS.

The top level balances the neighbours' trees to the ``clk`` arrival at the
port registers. The port budgets of the constraints count from the mean of
those arrivals, which is 228.7 ps at SS, 179.2 ps at TT and 153.8 ps at FF.
Sign-off read a port-register skew of 13.4 ps at SS, 11.1 ps at TT and
9.9 ps at FF against its limit of 42.65 ps. ``views/are_slice.sdc`` names as
``-reference_pin`` of each clock the register whose early and late arrivals
lie nearest, at all three corners, to those of the register that sign-off
takes at each corner (within 0.81 ps, see its header).

Half of the ``clk`` insertion is a chain of seven delay buffers between the
``clk`` pin and the root of the ungated registers' tree (117.7 ps at SS and
78.6 ps at FF, late), with which the tree builder matches the tree of the
clock gates. ``ring_clk`` has a chain of four (69.4 ps at SS). Run 10's
record gives the measurement.

The two clocks are asynchronous to each other. Every crossing passes a
two-stage synchronizer or a handshake on a held register, described in the
specification, section "Configuration". The constraints bound each crossing to
one ``clk`` period (``set_max_delay -ignore_clock_latency 853``) and do not
check its hold. The resets are bounded in the same way from their ports to
their synchronizers.

Resets
------

``rst_n`` resets the ``clk`` domain and is the ARESETn of both streams.
``ring_rst_n`` resets the ``ring_clk`` domain. Both are asserted
asynchronously and released through two-stage synchronizers. Each must be
held for at least 4 cycles of its own clock. At power-up both are asserted,
and ``rst_n`` is released only after ``ring_rst_n`` has been low for at least
4 ``ring_clk`` cycles. The slice takes no beat until the first COMMIT on the
ring has loaded a configuration. The effect of each reset is given in the
specification, section "Resets".

Scan
----

Every flip-flop except those of the reset synchronizers is an ``SDFHx1`` scan
flip-flop on one of 12 chains, from ``scan_in[i]`` to ``scan_out[i]``.
``SDFHx1`` has only an inverted output, so a chain inverts its data once per
flip-flop, and ``views/are_slice.scan_chains`` gives each chain's flip-flops
in shift order with the parity of the chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Lockup latches
   * - 0 to 5
     - 880 each
     - none
   * - 6, 8 to 11
     - 879 each
     - none
   * - 7
     - 879
     - 2 (``DLLx1``), where the chain passes to the ``ring_clk`` flip-flops
       and back

Shifting runs at 100 MHz with both clocks in phase, ``scan_en`` high and both
resets held deasserted, under ``constraints/are_slice.shift.sdc``. The
accumulator macros are not on the chains, and their enables are held off while
``scan_en`` is high. No ATPG patterns and no fault coverage are supplied with
this release. ``scripts/scan_shift.sh`` shifts a pattern through every chain
of the routed netlist in simulation.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (release 1.1's patched RTL)
     - 44,107 (release 1.0: 44,025)
   * - Placed cells without taps and fill
     - 47,317 (release 1.0: 47,316)
   * - SLVT share of those cells
     - 14.82% (7,011), the rest LVT and RVT
   * - Standard cell area, macro area
     - 7,741.5 um2, 2,247.2 um2 (eight ``fakeregfile_128x64``)
   * - Utilization of the core (cells, taps and macros)
     - 45.4%

The figures are sign-off's ``size`` and ``placement`` checks and
``scripts/clock_report.sh`` in runs 9 and 10. The ECO's gate adds 0.09 um2.

Checks
------

Sign-off (``signoff run``) checked the following on release 1.0's database
(``signoff/are_slice.toml``) and on the ECO database of release 1.1
(``signoff/are_slice_eco.toml``), and every check passed at both. Timing was read with sign-off's own extraction and 5% on-chip
variation, in ``func`` and ``shift``, each at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Notes from sign-off
   * - Function
     - bench (11 runs on the RTL of release 1.0, 12 on the patched RTL of
       release 1.1), coverage, mutants, gate-level simulation of the
       netlists, equivalence of RTL and netlists, crossings, structure, and
       for release 1.1 the items kept from release 1.0 (``frozen``)
     - equivalence with ``scan_en`` low only, ``scan_out`` not compared;
       crossings searched in ``func`` only
   * - Timing
     - setup and hold, port budgets and port-register skew, clock tree and
       clock-pin slew, slew, capacitance and fanout, constraints and
       exceptions
     - paths through the accumulator macros rest on their typical-only
       view and are estimates
   * - Layout
     - placement, macros, power grid, routing, DRC, LVS, static IR drop,
       power on the BF16 workload
     - DRC ran on 50 of the die's 247 windows, with 17 rules that stock
       blocks also break left unjudged. LVS traced metal and vias to the
       cells' pins, since ASAP7 has no LVS deck. The kit has no antenna
       rules. The macros are black boxes taken as their LEF pins.

The project's own scripts ran on the same database: a scan shift through
every chain of the routed netlist (``scripts/scan_shift.sh``), a four-state
simulation after reset (``scripts/four_state.sh``), the SLVT share and the
clock slews (``scripts/clock_report.sh``), the floorplan, placement and chain
rules (``scripts/check_floorplan.tcl``), the clock arrivals of each corner
(``scripts/clock_corners.sh``) and the checks of the views (``make
check-views``).

Known limitations
-----------------

* The Liberty views keep only the late clock-to-output of each output
  (``write_timing_model`` has no early arc). Hold at the top is therefore
  optimistic at the outputs: by up to 23 ps at SS and 12 ps at FF on the
  result bus, and by 79 ps (``m_axis_tvalid``, ``m_axis_tlast``) and 119 ps
  (``s_axis_tready``) at SS, 41 and 65 ps at FF. Hold at those ports should
  be checked with the netlist and SPEF, or with these figures as margin.
  ``views/README.rst`` gives the check's numbers.
* The Liberty views carry no on-chip variation, and at the inputs the top's
  own 5% derates leave them about 5% of the path inside the block
  optimistic (up to 55 ps on the ring inputs at SS, whose budget is 1.8 ns).
  ``scan_out`` setup is up to 24 ps optimistic, because the view drives the
  top's load from the output cell and leaves out 36 fF of wire to the pin.
* The accumulator macros have a typical-only timing view, so paths through
  them and their power (63.5 mW of 78.8 mW) are estimates.
* The ``clk`` branches are balanced by name and at SS only. Run 10 shows the
  spread at 43.9, 37.5 and 36.5 ps at SS, TT and FF, so nothing grows at
  the fast corner.
* Release 1.1's gate was placed in the base layers, since release 1.0 has no
  spare cells, so the ECO needed every mask. A later change would need the
  same unless spare gates are added to the layout.
* An FP32 block at a nonzero offset takes five beats, so one-block packets
  at such offsets run at five cycles a block (``same_slot``).
* No ATPG patterns and no fault coverage are supplied.
* DRC was sampled on 50 of 247 windows, and LVS compared connectivity only.
* The cause of the stops of the ECO stage's detailed route on pins without
  access points (DRT-1231, runs 4, 5 and 7) is unknown, since they were not
  reproduced. The stage reroutes beforehand the nets that the leading
  explanation names, and restarts the route after a stop
  (``runs/09_clean_clone.rst``).

Rebuilding
----------

Every result is rebuilt from the repository, and sign-off compares its main
figures with the committed ``runs/signoff.csv``:

.. code-block:: text

   git clone <repository> are_slice && cd are_slice
   mkdir -p /var/cache/are_slice/build && ln -s /var/cache/are_slice/build build
   make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 12"

This builds release 1.0 to its final database, its views into
``build/views`` and its sign-off, then the ECO of release 1.1, its views into
``build/eco/views`` and its sign-off, which compares the text views with
those in ``views/``. The thread count must stay at 12 for the detailed
routes to repeat. The tools are those named in the README. Run 9 took about
3 h 50 min on 12 threads for release 1.0, 2 h 52 min of it in detailed
routing, which peaked at 25.8 GB of memory. The ECO took 1 h 29 min more, at
26.2 GB.
