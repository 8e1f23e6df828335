Run 13: release 2.1, the REVISION register on the spare cells
==============================================================

Release 2.1 adds a read-only REVISION register at ring address 0x04 to
release 2.0 by a metal-only ECO: the register is built from release 2.0's
spare cells, connected on M1 to M7, and nothing in the base layers changes.
The start is run 12's final database, the build of release 2.0 (commit
578761d), whose base fingerprint matched before and after the ECO. The
RTL, model and case change is ``eco/revision.patch``, applied to a copy of
the project and synthesized there.

The stages ran from run 12's build with 8 threads::

    make eco-synth eco-map-update eco-metal NUM_CORES=8
    make eco-views-update NUM_CORES=6

and the sign-off of both levels with ``--record``::

    make signoff-level NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"
    make signoff-level NUM_CORES=12 SIGNOFF_ARGS="--record -j 12" <ECO level settings>

where the settings are those that ``make eco-signoff`` passes (the ECO
build, its views, the mapping, release 2.0's GDS and commit 578761d as the
release to compare with). The views had just been built from the same
database, so ``eco-signoff``'s own view step was left out.

The change in gates
-------------------

``flow/eco_revision.py`` simulated release 2.0's final netlist against the
synthesis of the patched copy on 8,192 biased ring words (906 of them
REVISION reads) and found 23 registers whose next state differs, all in
``u_ring_node.out_word``: done (bit 31), the hop (bits 29:24) and the data
(bits 15:0). No single released net carries ``execute`` to all of them, and
the read mux gives 0 for address 0x04. The script therefore searched the
nets of the 23 cones for one that ``revision_read`` can hold low. Holding
``_11954_`` low, one input of the OR3 that decodes the ring word's address
and hop, turns a REVISION read into an executed read with data 0 and mends
21 registers. Bits 0 and 9 then need ``revision_read`` ORed in at their D
inputs::

    eco_revision: 23 registers change their next state
    eco_revision: revision_read is high in 906 of 8192 stimuli
    eco_revision: gating _11954_ low on revision_read mends 21 registers, an OR on D mends 2
    eco_revision: every register's next state equals the patched netlist's on the second stimulus

``revision_read`` is not done, hop 0, address 0x04 and read. It is built
from eight literals, each a released net that is high when the word is not
a REVISION read: two OR4 and OR3 outputs of the hop and done decode
(``_11953_``, ``_11955_``), the OR4 of address bits 7, 6, 5 and 3
(``_11944_``), the buffered address bits 4, 0 and 1 and the write bit
(``net28``, ``net6610``, ``net6608``, ``net7504``), and address bit 2
through a spare inverter (``net25``), since its only inverted nets lie near
the north-east corner, about 70 um away. Four NOR2, two NAND2 and an OR2
give ``revision_read_n``, and an inverter ``revision_read``.

The mapping
-----------

``flow/eco_map.tcl`` took each gate from the free spare of its kind nearest
the pins it joins, measured on the routed database, and wrote
``eco/revision_map.txt``. Twelve spares of three groups were used, the
groups nearest the decode at the south edge and the ``out_word`` registers
(centre 60.1, 19.6 um):

.. list-table::
   :header-rows: 1

   * - Group (centre, um)
     - Spares used
     - Function
   * - ``g12`` (59.0, 2.4)
     - ``nor2_0``, ``nor2_1``, ``nand2_1``, ``inv_1``
     - hop, done and upper address literals; address bit 2 inverted
   * - ``g8`` (41.5, 12.1)
     - ``nor2_0``, ``nor2_1``, ``nand2_0``, ``or2``, ``inv_0``, ``and2``
     - lower address and write literals, ``revision_read_n``,
       ``revision_read``, and the AND2 that holds ``_11954_`` low
   * - ``g13`` (59.0, 32.1)
     - ``or2``, ``ao21``
     - bit 0 (OR2) and bit 9 (AO21 with both A inputs on the data net)
       at the D inputs of ``out_word[0]`` and ``out_word[9]``

No new net spans more than 60 um, so no buffer was needed, and every new
path met the 10 ps hold target at FF in the estimate, so no delay cell was
used. The mapping lists 26 nets: 12 new, 8 tapped, 3 cut (``_11954_`` and
the two data nets, which lose their D pin to the new OR outputs) and the tie
nets of the three groups. Estimates before routing, with the net's new
wire taken as the span of its pins at the flow's signal capacitance:

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Span (um)
     - Slew at SS (ps)
     - Hold at FF (ps)
   * - ``eco_revision_revision_read``
     - new
     - 38.4
     - 111.7
     - 53.9
   * - ``eco_revision_address_2``
     - new
     - 27.9
     - 86.0
     - 99.2
   * - ``eco_revision_half_0``
     - new
     - 27.0
     - 83.8
     - 93.9
   * - ``eco_revision_cut``
     - new
     - 18.0
     - 34.1
     - 73.9
   * - ``eco_revision_or_1``, ``or_0``
     - new
     - 11.3, 5.8
     - 44.4, 24.1
     - 55.5, 53.9
   * - the other 6 new nets
     - new
     - 0.8 to 1.3
     - 18.7 to 38.5
     - 53.9 to 95.1
   * - ``u_ring_node.out_data[0]``, ``[9]``
     - cut
     - 67.3, 63.0
     - 176.4, 174.2
     - 98.4, 109.5
   * - ``net6610``, ``net6608``
     - tapped
     - 122.8, 117.7
     - 98.7, 96.2
     - 10.7, 103.9

The data nets were already that long in release 2.0: their drivers stand
near the ring node's read mux at about (113, 43) um and the registers near
the south edge. A tapped net's hold figure is the worst path through the
net, an existing path in most cases (``net6610``'s 10.7 ps is a path of
release 2.0 that does not pass through the spares).

``flow/eco_prove.py`` applied the mapping to release 2.0's final netlist and
proved every flip-flop and clock-gate input that the new nets reach, 48 in
all (the 23 ``out_word`` registers, and the ring registers, seed clock
gates and crossing requests behind ``_11954_``'s decode), equal to the
patched synthesis over 185 flip-flop outputs and ports. Every other
register agreed in simulation::

    eco_prove: 12 spares, 35 spare pins, 3 moved pins; the new nets reach 48 flip-flop and clock-gate inputs
    eco_prove: all 10558 registers of the patched netlist agree in simulation
    eco_prove: proved, 48 inputs equal the patched netlist's over 185 flip-flop outputs and ports

With the A input of the first NOR2 moved onto a tie net
(``eco-prove-case``), 23 registers differed in simulation and the proof
failed.

Route
-----

``flow/eco_metal.tcl`` connected the 12 spares on a copy of run 12's final
database, took the wires off the 14 of the 26 nets that had any, and wrote
the result as a database and a DEF. ``flow/eco_metal_route.py`` read the
DEF into a scratch session, turned the other 47,602 routed nets into
special wiring (962,887 shapes), and routed the 26 nets. The detailed
router's markers by pass were 82, 2, 1 and 0, and no router stop (DRT-1231)
occurred. ``flow/eco_metal_splice.py`` copied the 26 nets' wires into the
connected database.

The first sign-off run of the ECO level failed its routing check on three
corner-spacing markers on M3, each between a new wire and a held one::

    FAIL  routing      5 of 6 items passed, 739 s
            fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt:
            _26078_ and u_ring_node.out_data[0] at 59.103 40.164 um,
            _32236_ and eco_revision_half_0 at 51.147 2.490 um,
            net6608 and row_sig[47] at 66.591 44.142 um

The router had reported none: in the routing session the held nets are
special wiring, and it did not hold the corner-spacing rule against them.
The ECO stage now routes in rounds. After each splice,
``flow/eco_metal_check.tcl`` runs the router's rule check
(``drt::check_drc``) over the pins of the 26 nets with 5 um around them, on
the ECO's database and once on its start, and takes the markers that name a
routed net and are not in the start. Each one that also names another net
becomes an obstruction of 0.05 um around it on its layer in the next
round's routing session, and a round without such markers ends the loop
(three rounds at most). In run 13 the first round left the same three
markers, and the second none::

    eco_metal_check: 3 new markers against held nets, 10 on a routed net alone
    eco_metal_route: 3 obstructions from earlier markers
    eco_metal_route: detailed route ended with 0 markers
    eco_metal_check: 0 new markers against held nets, 10 on a routed net alone
    eco-metal: round 2 left no new marker

Ten markers name a routed net alone, in the same two places in both
rounds: end-of-line and spacing rules on M2 at 59.06, 31.93 um on
``eco_revision_revision_read``, within group ``g13`` (centre 59.0, 32.1
um), and on M5 at 83.81, 42.80 um on
``u_ring_node.out_data[9]``. The routing session reported no marker on
these nets, and they do not block the loop. Sign-off's routing and DRC
checks judge the database with them (see Sign-off).

The same check over the same box on the start, release 2.0's database,
whose wiring a full detailed route made, reports 100 markers
(``eco_metal_check_start.txt``), of the same kinds: among them 14 spacing
markers of 8 by 18 nm on M2 on a single net, and 4 end-of-line markers on
M5. The wires of both releases, read back from the databases, show the
M2 form: a VIA12 and a VIA23 36 nm apart on one M2 wire, whose M2
enclosures, 4 nm wider than the wire, stand 8 nm apart (release 2.0's
``_26265_`` at 30.59, 31.94 um and ``_06645_`` at 34.87, 31.94 um; release
2.1's ``eco_revision_revision_read`` at 59.07, 31.94 um). On M5,
``u_ring_node.out_data[9]`` has a VIA56 and a VIA45 60 nm apart on one M5
wire, whose enclosures stand 10 nm apart. So the 10 markers are of forms
that the router also leaves in a full route; why its check reports what
its last pass did not count was not found out. The wires were read with a
path iterator over the two databases; the router was not run again.

A round took 2 min 46 s of routing on 8 threads and 5.1 GB, and the two
checks about 1.5 min each. The 26 nets took 675 um of wire (162 um on M2,
216 on M3, 173 on M4, 8 on M5 and 113 on M6) and 633 vias. Two earlier
trials of the loop in this session did not converge: obstructions at all
13 markers, and twice the default spacing on the routed nets, each left
9 to 15 router markers after many passes and were stopped.

Sign-off
--------

The ECO level's sign-off run, with ``--record``, on the ECO's database and
its views::

    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  frozen       9 of 9 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  rtl          6 of 6 items passed, 383 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 92 s
    SIGNOFF PASS are_slice_eco: 31 passed; not applicable: antenna, levels, record

``[frozen]`` kept the ports, placement, clock tree, base layers, pins, pin
order and outline, and the M8 and M9 layers, against run 12's database. Its
figures: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, and ``nets_rerouted`` 26, the mapping's net count and
the goal's bound. ``equiv`` proved the final netlist against the synthesis of
the patched copy (44,283 cells, against release 2.0's 44,107), and ``rtl``
against the patched RTL. The fault ``revision_removed`` failed the ``ring``
run as it must.

Release 2.0's level was signed off again on run 12's database in the same
session with ``--record``: ``SIGNOFF PASS are_slice: 30 passed; not
applicable: frozen, antenna, levels, record``, every figure of
``runs/signoff.csv`` unchanged, and the project's scripts passed.

The project's scripts of the ECO level passed in the same run: the scan
shift through all 12 chains (``SCAN SHIFT PASS: 1774 cycles``), the
four-state run on the patched RTL, ``make clock-corners`` and its case,
``make compare-release`` against 578761d and its cases, the clock report,
the floorplan, legality, chain and spare checks with the mapping, the
fingerprint, spare-list and spare-use cases, and ``make compare-gds`` and
its cases. The view checks failed, twice, from the hand-off SDC's
``ring_clk`` reference pin, which lay 1.85 ps early and 1.58 ps late of the
register that sign-off picked at TT. In the first sign-off run the timing
check, counting from the hand-off pin, found 416 endpoints 1.58 ps from
sign-off. It was changed to compare the endpoints from sign-off's register
and to hold the hand-off pin within 2.5 ps of it, and in the second run the
boundary check, still counting from the hand-off pin, found the ring
outputs' hold with the early view about 4.5 ps from sign-off at TT. It was
changed to count from sign-off's register too (``views/README.rst``,
section "Checks"), and ``make check-views`` and ``make check-views-cases``
then passed on both levels, the new planted case (``ring_clk``'s reference
moved to ``out_word[0]``, 13.26 ps from sign-off's register on release
2.0's database) failing as it must. On release 2.1's database the hand-off
pins lay within 1.85 ps of sign-off's registers at every corner.

Masks changed
-------------

``make compare-gds``::

    compare_gds_layers: PASS, 0 faults; 13 of 43 layers differ; instances 129168 in base,
    129168 in new, 0 moved, 0 added, 0 removed, 0 changed cell; 0 of 207 cell definitions
    differ; 688 via references differ; 32 s

The layers that differ are the drawing layers of M1 to M7 and V1 to V6
(M1 92 shapes, M2 696, V1 92, V2 324, M3 721, V3 140, M4 319, V4 62, M5
210, V5 66, M6 105, V6 4, M7 6). M1 and M7 change only at the new vias. No
layer below M1 differs, nor V7, M8, V8 or M9. The planted Active box and
the instance moved by one site each failed the comparison.

Timing against release 2.0
--------------------------

Sign-off's figures of the two levels, on their own databases and
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 12)
     - Release 2.1 (run 13)
   * - Setup at SS, TT, FF
     - +3.778, +135.660, +189.806 ps
     - +3.770, +135.085, +189.805 ps
   * - Hold at SS, TT, FF, both modes
     - +29.444, +14.259, +3.964 ps
     - +29.444, +14.257, +3.962 ps
   * - Mean ``clk`` arrival at the registers, SS, TT, FF
     - 235.727, 183.126, 155.658 ps
     - 235.743, 183.138, 155.667 ps
   * - Mean ``ring_clk`` arrival, SS, TT, FF
     - 150.795, 118.089, 101.224 ps
     - 150.797, 118.091, 101.226 ps
   * - Port-register skew at SS, clock-pin slew at TT
     - 20.573 ps, 32.948 ps
     - 20.573 ps, 32.951 ps
   * - Wire length, vias
     - 298,920.8 um, 534,644
     - 299,177.2 um, 535,072
   * - Power on the BF16 workload, static IR drop
     - 79.114 mW, 1.567%
     - 79.114 mW, 1.567%

``make worst-paths`` on each level names the same worst path of each kind.
The register path is the head-slot decode into ``u_scan.prior_count``, from
``u_scan.head_slot[4]`` to ``u_scan.prior_count[1]``, at +3.8 ps at SS in
both (3.778 and 3.770 ps). Its cells and wires are not among the 26 nets;
the 8 fs come from the coupling of the new wires. The input path
(``m_axis_tready`` into ``u_out_fifo.g_entry[2]``'s clock gate, +29.8 ps),
the output path (``u_reset_sync.stage2`` to ``m_axis_tvalid``, +97.0 ps),
the macro path (into ``g_bank[0]``'s ``wdata_in[28]``, +43.2 ps in release
2.0 and +43.1 ps in 2.1) and hold at FF (a scan hop in
``u_scan.u_block_state``, +4.0 ps) are the same paths. The delay chains at
the clock ports are unchanged (``clk`` 7 buffers, 118.0 ps at SS;
``ring_clk`` 2 buffers, 40.4 ps). The least setup slack at TT fell by
0.6 ps; that path was not reported.

The new paths start at ``ring_in_data`` and end at ``out_word``. With
``WORST_THROUGH`` set to the mapping, ``make worst-paths`` reports the worst
path through each new net. At SS the least setup slack is 1,253.1 ps
(``ring_in_data[19]`` through ``revision_read_n`` and the cut AND2 to
``out_word[27]``); at FF the least hold slack is 53.6 ps
(``ring_in_data[30]`` through the write literal, ``revision_read`` and the
OR2 to ``out_word[0]``), where the mapping's estimate was 53.9 ps.

.. list-table::
   :header-rows: 1

   * - New net
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``eco_revision_pair_0``, ``pair_1``, ``pair_2``, ``pair_3``
     - 1,266.6, 1,253.1, 1,321.4, 1,292.8
     - 97.6, 96.1, 92.7, 53.6
   * - ``eco_revision_half_0``, ``half_1``
     - 1,253.1, 1,292.8
     - 96.1, 53.6
   * - ``eco_revision_revision_read_n``, ``revision_read``
     - 1,253.1, 1,721.9
     - 53.6, 53.6
   * - ``eco_revision_address_2``
     - 1,292.8
     - 105.9
   * - ``eco_revision_cut``
     - 1,253.1
     - 76.0
   * - ``eco_revision_or_0``, ``or_1``
     - 1,366.3, 1,346.0
     - 53.6, 54.3

Release run
-----------

The release run was made at the start of the next session, on a clean clone
of the release commit 77fa424 beside the working copy, where sign-off's
``lock`` check applies::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"

Its base stages were not rebuilt. The clone's ``build/flow`` was a copy of
the flow folder of the release run of release 2.0 (a clean clone of 578761d
built from an empty folder, ``runs/12_spare_cells.rst``, "Release run"). Its
stage stamps are named by the content of their inputs, and every one of
them, synthesis to the ECO stage, matched 77fa424's, so no stage up to
release 2.0's final database ran again. Everything after it ran from empty:
release 2.0's views, the sign-off of ``are_slice`` with its scripts, the
patch and synthesis of the patched copy, ``make eco-metal``, release 2.1's
views and the sign-off of ``are_slice_eco`` with its scripts. It ran from
10:08 to 12:17 on the machine's clock and ended::

    SIGNOFF PASS are_slice: 31 passed; not applicable: frozen, antenna, levels
    signoff are_slice: passed
    SIGNOFF PASS are_slice_eco: 32 passed; not applicable: antenna, levels
    signoff are_slice_eco: passed
    signoff: passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:08:35
    Maximum resident set size (kbytes): 13021420

At both levels ``lock`` passed (2 of 2), ``rebuilt`` found the 12 committed
views equal to those just built (``views/`` and ``views/2.1/``), ``record``
found all 41 recorded figures within 2% of ``runs/signoff.csv``, and
``faults`` caught every planted fault (6 and 1). ``[frozen]`` passed 9 of 9
with the same figures as above. Every project script passed at both levels,
each planted case failing as it must: the view checks, ``make
clock-corners`` (232.2 ps at SS and 153.6 ps at FF), ``make
compare-release``, the scan shift (``SCAN SHIFT PASS: 1774 cycles``), the
four-state run, the clock report, the floorplan check, the fingerprint,
spare-list and routed-layer cases, and at the ECO level the spare-use case
and ``make compare-gds`` (``PASS, 0 faults; 13 of 43 layers differ``).

``make eco-metal`` repeated this run's stage: the mapping equal to
``eco/revision_map.txt`` (12 spares, 35 spare pins, 26 nets), the proof
(48 inputs over 185 sources) and its planted case, the same three held-net
markers after the first routing round and none after the second, the same
10 markers on two routed nets alone, and the fingerprint check on the
result. A routing round took 2 min 15 s on 12 threads and 5.8 GB. Of the
sign-off reports' figures, 165 of 166 (``are_slice``) and 170 of 171
(``are_slice_eco``) are equal to this run's, only the simulator's run time
differing. The ECO's final DEF, netlist and SPEF differ from this run's
only in the checkout path, which Yosys puts into one net's name. The GDS
differs in the dates of its 208 library and structure headers and in the
4 properties that carry that net's name, and in no shape; its SHA-256 is
therefore another
(``ebeae431ccecfbe29528159d6924054393a824f1e42db58cbeb25f43ce61fed1``).

Picture
-------

``doc/images/eco_2_1.png`` (``make eco-image``, from this run's database)
shows the box of the router's check, 94.2 by 52.6 um from (29.2, -2.8) um:
the 26 routed nets' wires in red, the 12 spares used in orange (drawn with
0.5 um around them), the other spares outlined in blue, the accumulator
macros in lavender, and the held wires and other cells in grey.

Open
----

The ``ring_clk`` spare flip-flops stay where release 2.0 placed them, about
94 um (``g25``, ``g29``) and 134 um (``g30``, ``g33``) from the centre of the
``out_word`` registers. A later ring fix that needs a register would need a
group buffer on its data net. Near the ring node's decode, ``g13`` keeps all
but its OR2 and AO21 and ``g16`` (84.6, 12.3 um) and ``g20`` are unused;
``g12`` keeps an AND2, an AO21, a NAND2, an OR2, an inverter, its buffer
and delay cell, and ``g8`` an AO21, a NAND2, an inverter, its buffer and
delay cell. The flip-flops of ``g8``, ``g12`` and ``g13`` are on ``clk``.
