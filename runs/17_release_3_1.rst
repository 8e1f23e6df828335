Run 17: release 3.1, signed off at 800 ps and at 853 ps
=======================================================

Run 17 is release 3.1's implementation: release 3.0's RTL with its two
corrections and REVISION 0x0301 (commit ec8a194), laid out from synthesis
with run 16's flow and settings, in one command chain from an empty build
folder::

    make eco NUM_CORES=12                                    # synthesis to the ECO stage
    make views-update NUM_CORES=12
    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"

The Makefile pins each stage's thread count to run 16's: 8 up to global
route and 12 from the detailed route on. The RTL's two corrections, in
``are_cfg_cdc`` and ``are_realign``, touch a handful of gates, and the
constraints changed in one comment, but every stage ran afresh, since
synthesis takes the RTL and the SDC whole.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - synthesis at 800 ps
     - not timed
     - not timed
     - 44,394 cells by the flow's count (sign-off's 44,386; run 16: 44,890), 10,705 flip-flops, 130 clock gates,
       15.5% SLVT
   * - placement
     - -10.8, ideal clocks
     - -12.5
     - worst at ``g_bank[5]``'s macro write data; 43% utilization
   * - tree and its repair
     - +15.6 (the repair's own figure)
     - +5.0
     - 877 cells resized, 195 buffers and 20 clones for setup, 1,417 hold
       buffers
   * - global route and its repair
     - +0.5
     - +9.6
     - no overflow (M2 32.3%), 756 resized, 210 buffers and 5 clones for
       setup, 735 hold buffers; 46% utilization
   * - detailed route
     - not timed
     - not timed
     - 18,912, 2,670, 1,624, 180, 22, 10, 2, 2 and 0 markers in nine
       passes, 2 h 33 min on 12 threads, 27.0 GB; 303,663 um of wire,
       544,354 vias
   * - routed, the flow's extraction at 800 ps
     - +21.1
     - -1.5
     - read by the ECO stage before its changes
   * - ECO stage
     - +21.1
     - +4.1
     - 2 threshold-voltage swaps for hold, no buffer

Global route left two endpoints near zero, bits 31 and 63 of ``g_bank[5]``'s
write data (+0.5 and +0.7 ps, the next at +8.1 ps), the top carry of two
lanes' sums into their macro. The detailed route gained 20.6 ps on them, as
run 16's route had cost only 0.5 ps, so the route was started with timing
met at global route and no overflow. The flow's extraction after the route
read one hold miss at FF (-1.5 ps), which the ECO stage's two swaps to
slower cells mended.

Sign-off
--------

``make signoff`` ran both levels on the one database with ``--record``::

    SIGNOFF PASS are_slice: 30 passed; not applicable: frozen, antenna, levels, record
    signoff scripts are_slice: failed: check_views
    SIGNOFF PASS are_slice_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff scripts are_slice_1250: failed: check_views

.. list-table::
   :header-rows: 1

   * - Figure
     - ``are_slice_1250``, 800 ps
     - ``are_slice``, 853 ps
     - Run 16
   * - Setup at SS, TT, FF (``func``)
     - +21.1, +120.8, +150.0 ps
     - +74.1, +173.8, +203.0 ps
     - +40.4 and +93.4 ps at SS
   * - Hold at FF, TT, SS
     - +4.1, +13.3, +27.4 ps
     - the same
     - +4.1, +14.4, +28.0 ps
   * - Power on the BF16 workload, IR drop
     - 84.2 mW, 1.42%
     - 79.8 mW, 1.33%
     - 84.0 and 79.6 mW, 1.43% and 1.35%
   * - Placed cells, SLVT share, utilization
     - 49,408, 15.26%, 46.4%
     - the same
     - 48,731, 20.22%, 46.2%
   * - ``clk`` insertion at SS on sign-off's parasitics
     - 221.7 / 251.7 / 275.5 ps
     - the same
     - 223.8 / 239.9 / 264.7 ps
   * - Stream port registers' ``clk``, SS and FF
     - 230.2 and 149.8 ps (within 10 ps of 235.1 and 158.8)
     - the same
     - 234.8 and 154.8 ps

Every project script passed at both levels but ``make check-views``. Its
``ring_clk`` reference pin check failed: the hand-off SDC names
``u_ring_node.u_cfg_cdc.holding_seeds[63]``, which lies 2.91 ps from
sign-off's reference at SS and 3.08 ps at FF, against 2.5 ps allowed. The
writer picks the register nearest sign-off's at all three corners together,
and on this tree no ``ring_clk`` register comes within 2.5 ps at every
corner. The check stops at its first failure, so its remaining parts were
run afterwards one by one at ``are_slice``, outside ``make signoff``:
``func`` TT and ``shift`` TT passed within 1 ps, ``func`` FF, ``shift`` SS
and ``shift`` FF failed on the same reference pin alone, and the LEF check
passed. The Liberty checks of the late views and of the late and early
views together failed at SS, TT and FF: the view's setup at the inputs came
out about 75 ps above sign-off's (``s_axis_tdata[241]``: 320.1 ps against
244.8 ps at SS, 37.6 ps allowed), and at ``scan_out[10]`` 45 ps above at TT
and FF. Whether this is a fault of release 3.1's Liberty views or of that
one-by-one run, which took the level's settings from a make file of its own,
was not found out. Both are open, and no tolerance was changed.

No release run from a clean clone was made for release 3.1.
