Run 11: release 1.1's ECO repeated
==================================

Release 1.1 was signed off once, in a build whose release 1.0 stages came
from run 9 and whose ECO ran once (run 10). Its ``nets_rerouted`` goal is
exactly that run's 641, so a rebuild whose route did not repeat would fail.
This run repeats the ECO from the same start in a fresh ECO folder, at the
same thread count, and signs it off with ``--release``.

The build was a clean clone of c0d703c, release 1.1's last commit, with a
copy of run 9's flow folder and views, so that every stage stamp of release
1.0 matched by content and no stage of release 1.0 ran. The ECO folder was
empty, so the patch, the synthesis of the patched copy, the gate search, the
ECO route, extraction, GDS and the views of release 1.1 were all made again::

    make eco-signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"

What repeated
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Gate proved between the netlists
     - ``AND2x2_ASAP7_75t_R`` of ``u_requant.block_zero`` and
       ``u_requant.measure_error$_DFF_P_/QN``
     - the same
   * - Cell and site
     - ``eco_round_zero`` at 121.284, 69.390 um, MX
     - the same
   * - Nets by class
     - 3 changed, 2 crossing, 53 cut on a same-net pin, 58 in all
     - the same 58 nets by name
   * - Router markers by pass
     - 793, 527, 528, 25, 3, 3, 0, one attempt
     - 793, 527, 528, 25, 3, 3, 0, one attempt
   * - Router peak, maximum RSS
     - 24.7 GB, 26.2 GB
     - 23.3 GB, 24.7 GB
   * - Wall time on 12 threads
     - 1 h 29 min 21 s
     - 1 h 42 min 28 s

The route's peak memory and wall time differ, and nothing else does. Both
runs shared the machine: run 10 with a sign-off run at three jobs for about
an hour, run 11 with the placement, clock tree trials and global route of
release 2.0 on up to 12 threads, so the wall time measures the load and not
the ECO.

Sign-off
--------

``signoff run signoff/are_slice_eco.toml --release -j 12``, from
``make eco-signoff``, on the new ECO database and its views::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 286 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 50 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS are_slice_eco: 31 passed; not applicable: lock, antenna, levels

The ``[frozen]`` figures are run 10's: 1 cell added, 0 moved, removed and
resized, and 641 nets rerouted, so the ``nets_rerouted`` goal of at most 641
holds on a repeat. The views rebuilt from the new database equal the
committed views of release 1.1 (``rebuilt`` 6 of 6), and ``record`` found all
41 figures equal to the rows of run 10 in ``runs/signoff.csv``.

The report's 171 figures were compared one by one with those of run 10's
release run: 170 are equal, among them setup at SS, TT and FF (+13.9, +142.8,
+194.5 ps), hold at SS, TT and FF in both modes (+22.0, +13.6, +4.8 ps), the
``clk`` skew (41.6 ps) and the port-register skew (13.4 ps). The one that
differs is the simulator's run time (1.261 s and 1.206 s).

The clone lies outside the project's own folder layout, where the locked
limits are not found, so ``lock`` was not applicable here; in run 10 it
passed. The limits that the run read are the committed copies, which equal
the lock.

What did not repeat
-------------------

Only the run time and the router's peak memory, as above. The project's own
scripts ran after the sign-off as in run 10, and passed::

    check-views: passed
    check-views-cases: the planted faults were found
    SCAN SHIFT PASS: 1768 cycles, 10674 scan_out bits and 9382506 flop states checked
    CLOCK REPORT PASS
    check_floorplan: passed
    check-routed-case: the planted wire was found
    signoff are_slice_eco: passed

The four-state run on the patched RTL passed as well. The run took from
16:28 to 18:55 on the machine's clock, the ECO's synthesis and route
included.
