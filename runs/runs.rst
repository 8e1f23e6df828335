Runs
====

Each row is one run of the flow on the full-size design. Runs 1 to 5 built
the 16-lane slice, and runs from 6 on the 8-lane slice. Timing is at the
slow corner in ``func`` with 5% derates and 26 ps setup uncertainty, hold at
the fast corner with 8 ps, with ``clk`` at 853 ps up to run 13 and at 800
ps (the 1250 grade) from run 14 on. Before the clock tree, clocks are ideal.
Area is standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ed93b44
     - synthesis, placement
     - -136.3
     - -13.4
     - -12.0
     - not run
     - not run
     - 12,117
     - ``01_first_placement.rst``
   * - 2
     - d0ba684
     - synthesis, placement
     - +3.2
     - 0.0
     - -12.1
     - not run
     - not run
     - 11,624
     - ``02_placement_closed.rst``
   * - 3
     - d0ba684
     - GDS, first full sign-off run
     - -13.7
     - -0.033
     - -1.6 at FF (func), -48.9 (shift)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 12,542
     - ``03_first_full_pass.rst``
   * - 4
     - 8625bf3
     - GDS, sign-off before the ECO stage
     - -14.7
     - -0.107
     - -2.5 at FF, -10.1 at SS (both modes, at ``scan_in[7]``)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 12,217
     - ``04_frozen_pass.rst``
   * - 5
     - 8625bf3
     - GDS, ECO by threshold-voltage swaps, ``make signoff`` completed
     - +12.6
     - 0.0
     - -0.1 at FF (both modes, at ``s_axis_tdata[57]``)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 12,224
     - ``05_clean_signoff.rst``
   * - 6
     - 7e37683
     - synthesis, placement on the trial outline
     - +38.2
     - 0.0
     - -15.4 (ideal clocks)
     - not run
     - not run
     - 9,576
     - ``06_eight_lanes.rst``
   * - 7
     - 7e37683
     - GDS; sign-off before the ECO stage; ECO route not converged
     - +16.7
     - 0.0
     - -0.8 at FF (both modes, one scan input pin)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,050
     - ``07_eight_lane_pass.rst``
   * - 8
     - 7e37683
     - GDS, ECO by threshold-voltage swaps, ``make signoff`` completed, SIGNOFF PASS
     - +12.4
     - 0.0
     - +4.7 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,082
     - ``08_signed_off.rst``
   * - 9
     - 7e37683
     - run 8 repeated from a clean clone, ``make signoff``, SIGNOFF PASS
     - +12.4
     - 0.0
     - +4.7 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,082
     - ``09_clean_clone.rst``
   * - 10
     - 7e37683 with ``eco/zero_flag.patch``
     - release 1.1: functional ECO on run 9's database (1 gate, 58 nets routed, 641 rewired), SIGNOFF PASS of ``are_slice_eco``
     - +13.9
     - 0.0
     - +4.8 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,082
     - ``10_zero_flag_eco.rst``
   * - 11
     - 7e37683 with the zero-flag patch of c0d703c
     - release 1.1's ECO repeated in a fresh ECO folder of a clean clone, ``--release``, SIGNOFF PASS of ``are_slice_eco``; every figure but a run time as run 10
     - +13.9
     - 0.0
     - +4.8 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,082
     - ``11_zero_flag_eco_repeat.rst``
   * - 12
     - ea15090
     - release 2.0 with spare cells: restarted from global placement after the spares were found unpowered; routed with 0 markers, ECO stage 2 swaps, SIGNOFF PASS of ``are_slice`` with ``--record``, views committed at 578761d; the release run from a clean clone of 578761d repeated it (SIGNOFF PASS with ``--release``, 165 of 166 figures equal)
     - +3.8
     - 0.0
     - +4.0 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,138
     - ``12_spare_cells.rst``
   * - 13
     - ea15090 with ``eco/revision.patch``
     - release 2.1: metal-only ECO on run 12's database, the REVISION register from 12 spares and 26 routed nets with every other net held, two routing rounds; SIGNOFF PASS of ``are_slice_eco`` with ``--record`` (no cell added, removed, moved or resized, 26 nets rerouted), and of ``are_slice`` again; the release run from a clean clone of 77fa424, its base from release 2.0's release-run build, repeated it (SIGNOFF PASS of both levels with ``--release``, 165 of 166 and 170 of 171 figures equal)
     - +3.8
     - 0.0
     - +4.0 at FF (both modes)
     - 0
     - 0 (router); 10 markers of the router's check on two new nets; no deck marker beyond stock rules
     - 10,138
     - ``13_revision_eco.rst``
   * - 14
     - 578761d (run 12's database)
     - the 1250 grade's first step: sign-off's timing of release 2.0's routed database at 800 ps, no new layout; 1,089 endpoints under +25 ps at SS in 53 groups, by unit and cause
     - -49.2 (at 800 ps)
     - -3.265
     - met at every corner
     - not run
     - not run
     - 10,138
     - ``14_first_step_800.rst``
   * - 15
     - c09b7e9
     - release 3.0's first layout at 800 ps, to global route, repaired at a 20 ps margin: setup +31.4 at placement (ideal clocks), +20.0 after the tree, +19.7 after global route, under the +30 that detailed routing needs
     - +19.7 (global route)
     - 0.0
     - +9.9 at FF (global route)
     - 0
     - not run
     - 10,249
     - ``15_first_layout_800.rst``
   * - 16
     - c09b7e9
     - release 3.0: run 15's placement with repair at a 45 ps margin: +45.7 after the tree, +40.9 after global route, routed with 0 markers, ECO stage 3 swaps; SIGNOFF PASS of ``are_slice_1250`` (800 ps) and ``are_slice`` (853 ps, +93.4) with ``--record``, every project script passing at both, views committed; the release run from a clean clone of 1322df1 with an empty build folder repeated it (SIGNOFF PASS of both levels with ``--release``, 165 of 166 figures equal at each)
     - +40.4 (at 800 ps)
     - 0.0
     - +4.1 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,258
     - ``16_release_3_0.rst``
   * - 17
     - ec8a194
     - release 3.1: the RTL's two corrections laid out from synthesis with run 16's flow, +0.5 after global route, routed with 0 markers, ECO stage 2 swaps; SIGNOFF PASS of ``are_slice_1250`` and ``are_slice`` (853 ps, +74.1) with ``--record``; every project script passed but ``check-views`` (``ring_clk`` reference pin 2.91 ps off, 2.5 allowed)
     - +21.1 (at 800 ps)
     - 0.0
     - +4.1 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,204.6 (cells and macros; taps not counted)
     - ``17_release_3_1.rst``
   * - 18
     - 0e5843e
     - release 3.1: run 17's routed database with a new ECO stage, 2 swaps and 30 repeaters on the 12 scan outputs, routed with 0 markers; hand-off SDC with a ``-max`` and a ``-min`` reference pin per clock; SIGNOFF PASS of ``are_slice_1250`` and ``are_slice`` (853 ps, +73.9) with ``--record``, every project script passing at both, ``check-views`` included
     - +20.9 (at 800 ps)
     - 0.0
     - +4.3 at FF (both modes)
     - 0
     - 0 (router); no deck marker beyond stock rules
     - 10,208.1 (cells and macros; taps not counted)
     - ``18_scan_out_repeaters.rst``
