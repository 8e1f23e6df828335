Run 18: release 3.1 with repeaters on the scan outputs, and views that pass their checks
=========================================================================================

Run 17 left ``make check-views`` failing, so that ``make signoff`` ended
failed at both grades. Run 18 finds the three causes, mends them in the
hand-off SDC writer, the view checks' planted cases and the ECO stage, and
signs release 3.1 off again on run 17's routed database with the new ECO
stage. The RTL, constraints and every stage before the ECO stage are run
17's.

The causes
----------

* **Reference pins.** On run 17's database the hand-off SDC named one
  register of each clock as ``-reference_pin``, and no ``ring_clk``
  register came within 2.5 ps of sign-off's register in both early and
  late arrival at all three corners (the nearest, 3.08 ps at FF). OpenSTA
  counts a ``-max`` budget from its pin's late arrival and a ``-min`` budget
  from its early arrival (``Search::seedInputDelayArrival`` and
  ``VisitPathEnds::visitOutputDelayEnd`` take the reference path of the
  budget's own min or max analysis), so ``scripts/write_sdc.tcl`` now
  chooses a pin for each side by that side's arrival, and writes each
  budget with ``-add_delay``. Read with run 17's database and sign-off
  timing, the ``ring_clk`` pins lay within 1.81 ps (``-max``, SS) and
  1.04 ps (``-min``), and ``check_view_timing.tcl`` passed ``func`` and
  ``shift`` at SS, TT and FF within 1 ps. The check holds each pin's own
  arrival to sign-off's register; its tolerance is unchanged.
* **Files of the planted cases.** Run 17's Liberty checks, run one by one
  after ``make check-views-cases``, failed at SS with the views' input
  setup about 75 ps above sign-off's. The planted timing cases had written
  ``ports_SS.tsv`` and ``reference_SS.tsv`` of the views' work folder with
  their own faulty SDCs, and the Liberty checks read those files. With the
  views' own files, the SS checks of the late view and of the late and
  early views together passed on run 17's database. The planted cases now
  write their files under a ``case_`` prefix.
* **Scan outputs.** The remaining Liberty failure, at TT and FF, was
  ``scan_out[10]``: setup at the view's boundary 44.7 ps above sign-off's at
  TT, against 43.75 ps allowed. The scan chains' last hop to the
  ``scan_out`` pins had no repeater: the drivers stood 70 to 259 um from the
  pins, and a plain timing session on run 17's database read
  ``scan_out[10]`` arriving 167.6 ps after its driver with 505.3 ps of slew
  at SS (``scan_out[9]``: 320.7 ps). The late Liberty table leaves out the
  port net's resistance. The ECO stage (``flow/eco.tcl``,
  ``flow/eco_apply.tcl``) now puts ``BUFx4f_ASAP7_75t_L`` repeaters, evenly
  spaced on the line from the pin to the driver, on every output whose
  driver stands more than 50 um from its pin. The other 308 outputs stand
  within 25 um and are unchanged.

Commands
--------

On a copy of run 17's build folder, with the ECO stage's inputs changed::

    make eco                                                 # the ECO stage alone, 1 h 39 min
    make views-update NUM_CORES=12                           # 16 min
    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"    # 1 h 18 min, the views again, both levels, the scripts

ECO stage
---------

The stage planned run 17's two threshold-voltage swaps for hold and 30
repeaters on the 12 scan outputs (1 to 5 each; ``scan_out[10]``, 259.3 um
from its driver, took 5). It routed 125 nets again (the 30 cells' nets,
47 nets crossing the new cells and 36 cut on a pin): 1,272, 531, 510, 59,
18, 3, 3 and 0 markers in eight passes, peak 25.9 GB, in one attempt. A
plain timing session on the flow's extraction then read 42.4 to 71.0 ps of
slew at the scan outputs at SS (``scan_out[8]``), with at most 14.6 ps
from the last repeater to the pin (``scan_out[11]``).

Sign-off
--------

``make signoff`` ran both levels on the one database with ``--record``::

    SIGNOFF PASS are_slice: 30 passed; not applicable: frozen, antenna, levels, record
    signoff scripts are_slice: passed
    SIGNOFF PASS are_slice_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff scripts are_slice_1250: passed
    signoff: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``are_slice_1250``, 800 ps
     - ``are_slice``, 853 ps
     - Run 17
   * - Setup at SS, TT, FF (``func``)
     - +20.9, +119.7, +154.6 ps
     - +73.9, +172.7, +207.6 ps
     - +21.1 and +74.1 ps at SS
   * - Hold at FF, TT, SS
     - +4.3, +13.2, +27.1 ps
     - +4.3, +13.2, +27.1 ps
     - +4.1, +13.3, +27.4 ps
   * - Power on the BF16 workload, IR drop
     - 84.2 mW, 1.42%
     - 79.8 mW, 1.33%
     - 84.2 and 79.8 mW, 1.42% and 1.33%
   * - Placed cells, SLVT share, utilization
     - 49,438, 15.26%, 46.4%
     - the same
     - 49,408, 15.26%, 46.4%
   * - Wire, vias
     - 303,724 um, 545,055
     - the same
     - 303,663 um, 544,354
   * - ``clk`` insertion at SS on sign-off's parasitics
     - 221.8 / 252.0 / 275.9 ps
     - the same
     - 221.7 / 251.7 / 275.5 ps
   * - Stream port registers' ``clk``, SS and FF
     - 230.6 and 150.0 ps (within 10 ps of 235.1 and 158.8)
     - the same
     - 230.2 and 149.8 ps

Every project script passed at both levels, ``make check-views`` included.
At ``are_slice``:

* Timing of the netlist, parasitics and hand-off SDC: every endpoint
  within 1 ps of sign-off in ``func`` and ``shift`` at SS, TT and FF. The
  hand-off reference pins lay within 2.24 ps of sign-off's registers
  (``ring_clk``, ``-max``, SS; ``-min`` 1.71 ps at SS), against 2.5 ps
  allowed.
* Liberty views at the boundary: the scan outputs' setup within 4.99 ps of
  sign-off at SS (``scan_out[4]``), 3.74 ps at TT and 4.07 ps at FF
  (``scan_out[0]``), against 44.7 ps on run 17's database. The port closest
  to its allowance was ``m_axis_tdata[255]``, hold with the late view alone,
  20.98 ps at SS against 36.9 ps allowed. With the early views, output hold
  lay within 1.93 ps of sign-off (3 ps allowed).
* LEF: passed.

At ``are_slice_1250`` the view checks read the same reference arrivals and
passed as well, and ``make signoff`` ended ``signoff: passed`` (exit 0).

The view files, ``runs/signoff.csv`` (``--record``) and the routed picture
are committed. ``make compare-release`` found the outline, pins, ports and
clocks equal to release 2.1's. No release run from a clean clone was made.

