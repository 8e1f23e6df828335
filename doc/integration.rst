Lilyturf-ARE slice integration
==============================

The slice is a flat hard macro, ``are_slice``, for the top level of the NIC.
It takes the receive transport's stream on its west edge and gives results to
the transmit scheduler on its east edge. Ring, clocks, resets and scan enter
on the south edge. Release 3.1 is the current release, a new implementation
of release 3.0's RTL with two corrections, signed off at two speed grades on
one database (see Release 3.1). Its views are written by ``make views`` from
its final database and copied into ``views/`` by ``make views-update`` (see
Views). Figures below are from run 18 (``runs/18_scan_out_repeaters.rst``), which
repeated run 17's ECO stage with repeaters on the scan outputs, where a
section names release 3.1, from run 16 (``runs/16_release_3_0.rst``) where
it names release 3.0, and from run 12, the implementation run of release
2.0, where it names release 2.0, with release 2.1's differences those of run
13. Ports and their timing
are defined in the Lilyturf-ARE slice interface and the Lilyturf-ARE slice
specification, sections "Ports and neighbours" and "Speed grades".

Release 3.1
-----------

Release 3.1 is a drop-in for release 3.0 in either grade. Its outline,
pins, pin order, LEF pins, ports and clocks equal release 3.0's, and so
release 2.1's. Its ports behave as release 3.0's cycle for cycle but in
three cases, each in the Lilyturf-ARE slice specification, section
"Releases":

* A read of REVISION gives 0x0301.
* A ``clk`` reset during a configuration load handshake is followed by
  exactly one load. Release 3.0 could load twice after a reset of under 8
  cycles and clear the slots that traffic after the reset had begun to fill.
* A packet of more than one beat whose last beat is null throughout sets
  ``short_packet`` when its payload does not fill its last block.

The top keeps its floorplan and its routing to the pins, and times release
3.1 again from its views, since the layout is new and every Liberty arc
changed.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - SDC the top reads
     - Setup at SS, hold at FF (sign-off, run 18)
   * - standard
     - 1171.875 MHz, 853 ps
     - ``views/are_slice.sdc``, ``views/are_slice_shift.sdc``
     - +73.9 ps, +4.3 ps
   * - 1250
     - 1250 MHz, 800 ps
     - ``views/are_slice_1250.sdc``, ``views/are_slice_1250_shift.sdc``
     - +20.9 ps, +4.3 ps

The stream port registers' mean ``clk`` arrival is 230.6 ps at SS and 150.0
ps at FF, within 10 ps of release 1.1's 235.1 and 158.8 ps, to which the top
balanced its neighbours (release 3.0: 234.8 and 154.8 ps). The FF figure is
8.8 ps from release 1.1's, near the edge of that margin. Power on the BF16
workload at TT is 84.2 mW at 1250 MHz and 79.8 mW at 853 ps, and the static
IR drop on the worst rail 1.42% and 1.33%.

Each ``scan_out`` pin is driven through 1 to 5 repeaters from its chain's
last flip-flop, with at most 71 ps of slew at the pin at SS (run 18's
layout, before which ``scan_out[10]`` reached 505 ps).

``make compare-release`` found the outline, pins, ports and clocks equal to
release 2.1's, and so to release 3.0's, which equal release 2.1's.

A later metal-only ECO on release 3.1 is signed off at both grades: ``make
eco-signoff`` runs the ECO's level at the standard grade's SDC and again at
the 1250 grade's, whose 800 ps limits are locked when that ECO is planned.
Release 3.1 itself has no ECO level.

Release 3.0
-----------

Release 3.0 is a drop-in for release 2.1 in either grade. Its outline, pins,
pin order, LEF pins, ports and clocks equal release 2.1's, and every port
behaves as in release 2.1 cycle for cycle, but for a read of REVISION, which
gives 0x0300. The top keeps its floorplan and its routing to the pins, and
times release 3.0 again from its views, since every Liberty arc changed.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - SDC the top reads
     - Setup at SS, hold at FF (sign-off, run 16)
   * - standard
     - 1171.875 MHz, 853 ps
     - ``views/are_slice.sdc``, ``views/are_slice_shift.sdc``
     - +93.4 ps, +4.1 ps
   * - 1250
     - 1250 MHz, 800 ps
     - ``views/are_slice_1250.sdc``, ``views/are_slice_1250_shift.sdc``
     - +40.4 ps, +4.1 ps

The two ``func`` SDCs differ only in the ``clk`` period and in the four
bounds of one ``clk`` period (``rst_n`` and ``ring_rst_n`` to their
synchronizers and the crossings each way); the ``shift`` SDCs are the same
(``make compare-grades``). The LEF, the Liberty views, the scan chains, the
spare list and the GDS serve both grades. A top of the 1250 grade reads
``are_slice_1250.sdc``; a top of the standard grade reads ``are_slice.sdc``.
The port budgets are the same in ps at both grades, so at 1250 MHz the
neighbours' share of each cycle is unchanged and the block's own share is 53
ps less.

The stream port registers' mean ``clk`` arrival is 234.8 ps at SS and 154.8
ps at FF, within 10 ps of release 1.1's 235.1 and 158.8 ps, to which the top
balanced its neighbours (release 2.1: 232.2 and 153.6 ps). Power on the BF16
workload at TT is 84.0 mW at 1250 MHz and 79.6 mW at 853 ps (release 2.1:
79.1 mW), and the static IR drop on the worst rail 1.43% and 1.35% (1.57%).

``make compare-release`` compared release 3.0's views with release 2.1's
(``views/2.1`` at commit 77fa424) and gave ``compare-release: passed, the
outline, pins, ports and clocks are equal``. Every Liberty arc changed, 1,010
of 1,010 at each corner; the largest change at SS, TT and FF is the setup
value of ``ring_in_data[26]`` (-274.5, -171.9 and -118.1 ps), and in the
early views the transition of ``scan_out[9]`` (-818.0 ps at SS). 667 pin
capacitances changed. The scan chains hold 896 (chain 0) and 895 flip-flops
against 883 and 882.

Release 2.1
-----------

Release 2.1 answers a read of ring address 0x04 with 0x0201, the REVISION
register (Lilyturf-ARE slice interface, section "Registers"). Every other
register, ring word and result is release 2.0's. The register was made
from 12 of release 2.0's spare cells and new wires on M2 to M6, so the base
layers, the placement, the clock tree, the supply mesh, the pins and the
outline are release 2.0's, and only the masks of M1 to M7 and V1 to V6
changed (run 13, ``runs/13_revision_eco.rst``; ``doc/images/eco_2_1.png``
shows the new wires and the spares used). The top keeps its floorplan,
routing and constraints, and reads the views in ``views/2.1/``, whose LEF,
ports and clocks equal release 2.0's.

``make compare-release`` compares release 2.1's views with release 2.0's
(commit 578761d). The LEF is release 2.0's byte for byte, and the ports and
clocks of both SDC modes and every Liberty pin are equal. Every Liberty arc
differs, the stream and scan arcs by under 0.25 ps. The ring inputs' setup
values grew by up to 247.8 ps at SS, 168.0 ps at TT and 125.5 ps at FF
(``ring_in_data[30]``, 553.5 ps at SS), since the REVISION decode lengthens
their paths, against a ring input budget of 1.8 ns. 63 pin capacitances,
mostly of ring pins, changed by -1.45 to +0.89 fF. The scan chains are
identical. The stream port registers' mean ``clk`` arrival is 232.2 ps at
SS and 153.6 ps at FF, as in release 2.0. The top must read release 2.1's
Liberty views; with release 2.0's it would time the ring inputs up to
247.8 ps optimistic.

Release 2.0
-----------

Release 2.0 has the function of release 1.1. The zero flag
(``m_axis_tuser`` bit 15) is set only on a block whose error flag is clear,
where release 1.0 also set it on an error block whose sums are all zero, so
a transmit scheduler that skips the payload of zero blocks can rely on it.
The Lilyturf-ARE slice interface, section "Output stream", tables the
releases. Release 1.1 made the change as a functional ECO on release 1.0's
routed database. In release 2.0 the change is in the RTL, and the block was
synthesized, placed, clocked and routed again.

The outline, pins, port names and clocks are those of release 1.1, so the
top keeps its floorplan, its routing to the pins and its constraints. The
timing is new, and the top must time release 2.0 again from its views. The
base layers hold 560 spare cells, so that a later fix can change metal only
(see Spare cells).

Release 2.0 against release 1.1
-------------------------------

``make compare-release`` (``scripts/compare_views.py``) compares the views
built from the final database with release 1.1's, taken from ``views/`` at
commit c0d703c. It fails unless the LEF outline, every LEF pin with its
supply pins, and the ports and clocks of the ``func`` and ``shift`` SDC are
equal, and it reports every other difference. On run 12's views it gave
``compare-release: passed, the outline, pins, ports and clocks are equal``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 against release 1.1
   * - LEF outline, pins (name, direction, use, layer, shapes)
     - equal
   * - SDC ports and clocks, ``func`` and ``shift``
     - equal
   * - Liberty arcs at SS, TT and FF
     - every arc changed, 1,010 of 1,010 at SS, TT and FF
   * - Largest arc difference at SS, TT and FF
     - -211.8 ps at SS,
       -161.6 ps at TT,
       -131.2 ps at FF, each the rising setup value of ``ring_in_data[21]``
   * - Pin capacitances changed
     - 667 of 669, by up to +19.8 fF (``scan_out[8]``, 22.7 to 42.4 fF)
   * - Scan chain lengths
     - 883 (chains 0 to 9) and 882 (chains 10 and 11) against 880 (chains 0 to 5) and 879
       (chains 6 to 11)
   * - ``scan_out`` polarity changed
     - chains 0 to 5, 10 and 11, whose lengths changed parity
   * - Mean ``clk`` arrival at the stream port registers, SS and FF
     - 232.2 ps at SS and
       153.6 ps at FF, against 235.1 and
       158.8 ps

The top balances its neighbours' trees to the ``clk`` arrival at the stream
port registers. ``make clock-corners`` holds their mean within 10 ps of
release 1.1's at SS and FF, so that balance still holds within that margin.

Timing closed against release 1.1's views does not carry over to release
2.0. The top must time release 2.0 again with its views, at every corner and
in both modes: the late and early Liberty views, or the netlist and
parasitics, with the new standalone SDC. A top that applies the port budgets
to the Liberty views as input and output delays takes the new arrivals from
the header of ``views/are_slice.sdc`` (``views/README.rst``, section
"Constraints").

Views
-----

Release 3.1's views stand in ``views/``, under the names of release 3.0's
(``views/`` at commit dfe1721). The table's paths are release 2.1's, in
``views/2.1/`` at commit 77fa424, which releases 3.0 and 3.1 replace under
the same names in ``views/``, with the 1250 grade's SDC beside them.

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Use
   * - Abstract LEF
     - ``views/2.1/are_slice.lef``
     - placement and routing at the top
   * - Liberty at SS, TT and FF
     - ``views/2.1/are_slice_{SS,TT,FF}.lib``
     - timing at the top, each written in a session with only its corner
   * - Early Liberty at SS, TT and FF
     - ``views/2.1/are_slice_{SS,TT,FF}_early.lib``
     - the early clock-to-output of each output, read with
       ``read_liberty -min`` beside the late library read with ``-max``
   * - Standalone SDC
     - ``views/2.1/are_slice.sdc``, ``views/2.1/are_slice_shift.sdc``
     - the block's ``func`` and ``shift`` constraints in plain SDC, times in ps
   * - Scan chains
     - ``views/2.1/are_slice.scan_chains.txt``
     - chain order, lockup latches and parity
   * - Spare list
     - ``views/2.1/are_slice.spares.txt``
     - every spare cell with its master, kind, group, clock and place
   * - Base fingerprint
     - ``views/2.1/are_slice.base_fingerprint.txt``
     - the placement of the base layers, against which a later ECO's start
       is checked
   * - GDS, netlist, SPEF at SS, TT and FF
     - ``build/eco/views`` after ``make eco-views-update``
     - layout, flat timing and simulation (the netlist leaves out taps,
       fill and decaps and the supplies, so LVS runs on the GDS)

``views/README.rst`` describes how each view is written and checked. ``make
check-views`` holds the views to sign-off's timing of the same database at
SS, TT and FF. The netlist, SPEF and standalone SDC of each mode in a plain
timer must give every endpoint's setup and hold slack within 1 ps of
sign-off's, and in run 12 they came within 0.90 ps (0.81 ps for release
1.1). The late Liberty views, as cells of a top-level harness with
the neighbours' budgets, must give every port's slack within 2 ps and 10% of
the path's span inside the block.
With the early libraries read with ``-min`` beside the late ones, every
output's hold slack must lie within 3 ps of sign-off's, and in run 12 it lay
within 2.90 ps (``ring_out_data[6]`` at TT; 2.4 ps on release 1.1's
database). The LEF must equal the database in size,
pins and supply pins.

Outline and pins
----------------

The die is 181.44 x 129.6 um (23,514.6 um2), with the core 2.16 um inside
it on every side. Signal pins are 0.024 um wide and 0.192 um deep, on M4 on
the west and east edges and on M5 on the south edge. Offsets are the pin
centres along the edge, from the south-west corner of the die. Outline and
pins are those of release 1.1, which ``make compare-release`` checks.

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
     - Release 3.1, 800 ps and 853 ps
     - Release 3.0, 800 ps and 853 ps
     - Source
   * - Static IR drop, worst rail (of 700 mV)
     - 1.42% (9.9 mV) and 1.33% (9.3 mV)
     - 1.43% (10.0 mV) and 1.35% (9.4 mV)
     - sign-off ``ir``, at each grade's activity
   * - Power on the BF16 workload, leakage included
     - 84.2 and 79.8 mW, 1.22 mW leakage
     - 84.0 and 79.6 mW, 1.24 mW leakage
     - sign-off ``power``, TT
   * - Of which macros (an estimate from their Liberty view)
     - 66.9 and 63.5 mW
     - 66.9 and 63.5 mW
     - sign-off ``power``

Release 2.0 drew 79.1 mW at 853 ps, 1.57% of IR drop (run 12).

Clocks
------

``clk`` runs at 1171.875 MHz (853 ps), or at 1250 MHz (800 ps) in the 1250
grade, and ``ring_clk`` at 250 MHz (4 ns). Each has its own tree from its
south pin. The table gives release 3.1's arrival at every register and macro
clock pin, from the block's clock port, read with sign-off's parasitics of
each corner and without the timing derates (``make clock-corners``, run 18).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``clk`` at the stream port registers, mean (ps)
     - Release 3.0, ``clk`` min / mean / max and port registers (ps)
   * - SS
     - 221.8 / 252.0 / 275.9
     - 230.6 (release 1.1: 235.1)
     - 223.8 / 239.9 / 264.7, 234.8
   * - TT
     - 170.1 / 193.8 / 212.2
     - 177.7
     - 171.4 / 185.4 / 205.4, 182.3
   * - FF
     - 142.9 / 163.3 / 179.4
     - 150.0 (release 1.1: 158.8)
     - 144.0 / 157.0 / 175.2, 154.8

The specification limits the ``clk`` insertion to 350 ps at SS, which
``make signoff`` holds on sign-off's parasitics (``scripts/clock_report.sh``).
Release 2.0's ``clk`` arrival was 221.6 / 243.1 / 266.0 ps at SS, and its
stream port registers' 232.2 and 153.6 ps at SS and FF (run 12).

The tree builder aims the branches of the stream port registers at the
arrival that those registers had in release 1.0's tree, which release 1.1
kept, and the other branches at the mean arrival of the registers. The port
budgets of the constraints count from the registers' mean arrival with the
derates, which ``views/are_slice.sdc`` gives in its header. Sign-off read
a port-register skew of 29.7 ps at SS in release 3.1, against its limit
of 40 ps at 800 ps and 42.65 ps at 853 ps (release 3.0: 31.5 ps).
``views/are_slice.sdc`` names two ``-reference_pin`` registers of each
clock: in the ``-max`` budgets the one whose late arrival lies nearest, at
all three corners, to that of the register that sign-off takes at each
corner, and in the ``-min`` budgets the one whose early arrival does (within
2.24 ps and 1.71 ps in run 18, see its header). Each budget carries
``-add_delay``, so that a port's two budgets stand side by side.

Part of the ``clk`` insertion is a chain of delay buffers between the
``clk`` pin and the root of the ungated registers' tree, with which the tree
builder matches the tree of the clock gates. In release 3.0 it held six buffers (104.5 ps late rise at SS, run 16), against seven in release 2.0 (118.0 ps). Release 3.1's chain was not measured.

The two clocks are asynchronous to each other. Every crossing passes a
two-stage synchronizer or a handshake on a held register, described in the
specification, section "Configuration". The constraints bound each crossing to
one ``clk`` period (``set_max_delay -ignore_clock_latency``, 853 or 800 ps by grade) and do not
check its hold. The resets are bounded in the same way from their ports to
their synchronizers.

Resets
------

``rst_n`` resets the ``clk`` domain and is the ARESETn of both streams. It
is asserted asynchronously and released through a two-stage synchronizer,
so ``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as it is asserted.
``ring_rst_n`` resets the ``ring_clk`` domain. It is sampled by a
two-stage synchronizer on ``ring_clk`` in both directions, so it takes
effect two ``ring_clk`` cycles after it falls and needs ``ring_clk``
running. Each must be held for at least 4 cycles of its own clock. At power-up both are asserted,
and ``rst_n`` is released only after ``ring_rst_n`` has been low for at least
4 ``ring_clk`` cycles. The slice takes no beat until the first COMMIT on the
ring has loaded a configuration. The effect of each reset is given in the
specification, section "Resets".

Scan
----

Every flip-flop except those of the reset synchronizers is an ``SDFHx1`` scan
flip-flop on one of 12 chains, from ``scan_in[i]`` to ``scan_out[i]``, the 40
spare flip-flops included. ``SDFHx1`` has only an inverted output, so a chain
inverts its data once per flip-flop, and ``views/are_slice.scan_chains.txt``
gives each chain's flip-flops in shift order with the parity of the chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Lockup latches
   * - 0
     - 896
     - none
   * - 1 to 6, 8 to 11
     - 895 each
     - none
   * - 7
     - 895
     - 2 (``DLLx1``), where the chain passes to the ``ring_clk`` flip-flops
       and back

These are release 3.1's chains. Release 3.0's had the same lengths, with the
lockup latches on chain 8, and release 2.0's had 883 and 882 flip-flops,
with the lockup latches on chain 7. The chains change with every
implementation, so a top's patterns are taken from the release's own
``views/are_slice.scan_chains.txt``.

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
     - Release 3.1
     - Release 3.0
   * - Cells after synthesis
     - 44,386
     - 44,890
   * - Placed cells without taps and fill
     - 49,438
     - 48,731
   * - Of which spare cells
     - 560
     - 560
   * - SLVT share of the placed cells
     - 15.26% (7,542)
     - 20.22% (9,853)
   * - Standard cell area, macro area
     - 7,960.9 um2, 2,247.2 um2 (eight ``fakeregfile_128x64``)
     - 7,917.2 um2, 2,247.2 um2
   * - Utilization of the core (cells, taps and macros)
     - 46.4%
     - 46.2%

The figures are sign-off's ``size`` and ``placement`` checks and
``scripts/clock_report.sh``, in run 18 for release 3.1 and run 16 for
release 3.0. Release 2.0 had 47,927 placed cells, 12.02% SLVT and 45.7%
utilization (run 12).

Spare cells
-----------

The base layers hold 40 groups of 13 spare cells on a lattice over the core,
each with NAND2, NOR2, AND2, OR2, inverter, AO21, buffer, hold-delay and scan
flip-flop cells and its own tie cell. Four more hold-delay cells and a tie
cell stand beside each macro's pin edge, 560 cells in all (specification,
section "Spare cells"). The gate inputs are tied low and the outputs left
open. The spare flip-flops hang on the ungated ``clk`` tree, but for the four
nearest the ring node, which hang on ``ring_clk``.

Releases 3.0 and 3.1 keep release 2.0's spare plan: the same 560 cells, on
the same lattice, placed again with each new layout. A later fix of release
3.1 can use them and change metal only, so that the base-layer masks stand; it
is signed off at both grades (see Release 3.1). Release 2.1 was such a fix
of release 2.0: it used 12 of them, all combinational, in groups ``g8``,
``g12`` and ``g13`` (``eco/revision_map.txt`` at 77fa424, run 13).
``views/are_slice.spares.txt`` lists every spare cell of release 3.1 with
its master, kind, group, clock and place. The ``ring_clk`` spare flip-flops stand
38 to 76 um from the nearest ``out_word`` register and up to 128 um from
the farthest (run 18's placement), so a later ring fix that needs
a register also needs a group buffer on its data net.
``views/are_slice.base_fingerprint.txt`` holds a checksum of every placement
row and the place of each macro. ``make check-fingerprint`` compares a
database with it, and ``make eco-function`` and ``make eco-metal`` run that
compare on their start before they change anything, so an ECO cannot start
from a rebuild whose base layers differ from the released masks. The
committed fingerprint is release 3.1's.

Checks
------

``make signoff`` runs sign-off of release 3.1's final database at both
grades: ``signoff/are_slice_1250.toml`` at 800 ps and
``signoff/are_slice.toml`` at 853 ps, each followed by the project's
scripts. In run 18, with ``--record``, they gave ``SIGNOFF PASS are_slice_1250: 29 passed`` and ``SIGNOFF PASS are_slice: 30 passed``, and
every project script passed at both. Release 3.0's release run, a clean
clone of its release commit 1322df1 built from an empty build folder, gave
``SIGNOFF PASS are_slice_1250: 30 passed`` and ``SIGNOFF PASS are_slice: 31
passed`` with ``--release`` (run 16's record, "Release run"). Release
2.1's and 2.0's checks are in their records (runs 13 and 12) and in
``RELEASES.rst``. Timing was read with sign-off's own
extraction and 5% on-chip variation, in ``func`` and ``shift``, each at SS,
TT and FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Notes from sign-off
   * - Function
     - bench (12 runs on ``rtl/``, ``error_zero`` among them), coverage,
       mutants, the faults of ``tests/faults`` (``zero_flag_on_error`` among
       them), gate-level simulation of the netlists, equivalence of RTL and
       netlists, crossings, structure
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
   * - Views
     - the committed views, spare list and fingerprint equal to those just
       built (``rebuilt``)
     - the views are built from the final database by ``make views``

.. list-table::
   :header-rows: 1

   * - Result
     - Release 3.1
     - Release 3.0
   * - Setup at SS, 800 ps and 853 ps
     - +20.9 ps and +73.9 ps
     - +40.4 and +93.4 ps
   * - Hold at FF, TT and SS, both modes
     - +4.3, +13.2 and +27.1 ps
     - +4.1, +14.4 and +28.0 ps
   * - Clock-pin slew at TT
     - 39.5 ps
     - 48.2 ps

``make signoff`` also runs the project's own scripts on the same database: a
scan shift through every chain of the routed netlist
(``scripts/scan_shift.sh``), a four-state simulation after reset
(``scripts/four_state.sh``), the SLVT share and the clock slews
(``scripts/clock_report.sh``), the floorplan, placement, chain and spare-cell
rules (``scripts/check_floorplan.tcl``), the clock arrivals of each corner
with the stream port registers held to release 1.1's (``make
clock-corners``), the checks of the views (``make check-views``), and the
planted cases of the view, clock, fingerprint, spare-list and routed-layer
checks, ``make compare-release`` and ``make compare-grades`` with their
planted cases, and the port trace against release 2.1's RTL. All passed in
run 18 at both grades. The verification plan lists each check with its
planted case.

Known limitations
-----------------

* The late Liberty views keep only the late clock-to-output of each output
  (``write_timing_model`` has no early arc). A top that reads each corner's
  early library with ``-min`` beside the late one with ``-max`` takes hold
  at the outputs from the early arcs and needs no margin there. A top that
  reads one Liberty per corner is optimistic at the outputs by the margins
  below. Hold at those ports should then be checked with the netlist and
  SPEF, or with these figures as margin. ``views/README.rst`` gives the
  check's numbers.

  .. list-table::
     :header-rows: 1

     * - Outputs
       - SS, release 2.0
       - FF, release 2.0
       - SS and FF, release 1.1
     * - result bus
       - 20.4 ps
       - 11.1 ps
       - 22.3 and 11.7 ps
     * - ``m_axis_tvalid``, ``m_axis_tlast``
       - 133.3 ps
       - 91.2 ps
       - 79.1 and 41.4 ps
     * - ``s_axis_tready``
       - 118.5 ps
       - 82.4 ps
       - 119.0 and 65.4 ps

* The Liberty views carry no on-chip variation, and at the inputs the top's
  own 5% derates leave them about 5% of the path inside the block
  optimistic (up to 50.6 ps on the ring inputs at SS, whose budget is
  1.8 ns). Output setup is up to 4.99 ps optimistic (``scan_out[4]`` at
  SS, run 18), because the view drives the top's load from the output cell
  and leaves out the wire to the pin.
* The accumulator macros have a typical-only timing view, so paths through
  them and their power are estimates.
* The ``clk`` branches are balanced by name and at SS only. Run 12 shows the
  spread at 44.4, 36.0 and 32.2 ps at SS, TT and FF.
* Hold inside the block has +4.3 ps at FF in release 3.1 (run 18, a
  requantizer result bit into an output queue entry; +4.1 ps in run 16, a
  lane's stored sum into its macro's write data), against the hand-off SDC's clock driver
  (``BUFx8_ASAP7_75t_L`` on ``clk`` and ``ring_clk``). A top whose clock
  reaches the ports with another slew, or a flat timing run of the top with
  the block's netlist and parasitics, can read that hold worse than the
  block alone. No top-level run was made here to measure it. The Liberty
  views do not show internal paths, so the top's flat timing, if it runs
  one, must judge internal hold at FF.
* ``make eco-metal`` takes a change from the spare cells alone, routing
  only its nets with every other wire held (run 13). ``make eco-function``
  places new cells in the base layers, as it did for release 1.1.
* The router's own rule check (``drt::check_drc``) reports 10 markers on two
  of release 2.1's new nets. It reports the same kinds, among 100 markers,
  on release 2.0's own wiring in the same area, which a full detailed route
  left (run 13's record, "Route"). Sign-off's routing and DRC checks passed
  both releases with them.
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

On a clean clone this builds release 3.1 to its final database, its views
into ``build/views`` and the sign-off of both levels, which compare the
text views with those in ``views/``. The thread count must stay at 12 for
the detailed route to repeat. The tools are those named in the README. In
run 17, from an empty build folder, synthesis to the ECO stage took 3 h 15
min, of which the detailed route took 2 h 33 min on 12 threads and peaked
at 27.7 GB; run 18's ECO stage, with its repeaters, took 1 h 39 min on its
own. No release run from a clean clone was made for release 3.1.

The earlier releases are built in the same way from a clone checked out at
their commits. At commit 1322df1, ``make signoff`` builds release 3.0. At
commit 77fa424, ``make signoff`` builds release 2.0 and
then release 2.1 as its metal-only ECO; at 578761d, release 2.0. At commit
c8ae909, ``make signoff`` builds release 1.0. At commit c0d703c it builds
release 1.0 and then release 1.1's ECO on it, which took 1 h 29 min and 1 h
42 min more in runs 10 and 11. Release 2.0's release run took 4 h 7 min on
12 threads from an empty build, and release 2.1's 2 h 9 min more with
release 2.0's stages taken from that build.
