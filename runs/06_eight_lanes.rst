Run 6: first eight-lane synthesis and placement
===============================================

``LANES`` is 8 from this run on. The RTL was reworked for the four-row
schedule of the specification (commit 7e37683): 8-element rows, lane k alone
in macro k with two rows a word under the write mask, the stored-sum shift in
the read-data cycle and the adder driving the macro's write port, one block
every four cycles with no interlock, and a requantizer that collects four rows.
The 16-lane runs 1 to 5 stay in this folder as the history of the earlier
size.

Synthesis
---------

``make synth`` with the flow's settings gave::

    synthesized cells        44033
    without buffers          40983
    flip-flops               10558
    clock gates                130
    SLVT cells                7699 (17.5%)
    cell and macro area um2    8700.9

The cells by unit come from ``make units``, a synthesis of its own that keeps
each unit's module whole (``flow/unit_report.tcl``). It counts 11% above the
flat synthesis at both sizes, because no logic is shared or moved across unit
boundaries, so its figures give the shares, not the total.

.. list-table::
   :header-rows: 1

   * - Unit
     - 8 lanes
     - 16 lanes
   * - lanes (``g_lane``)
     - 10,784 (8 x 1,348)
     - 21,344 (16 x 1,334)
   * - requantizer with LFSRs (``u_requant``)
     - 13,037
     - 15,599
   * - exponent scan with block state (``u_scan``)
     - 8,421
     - 12,602
   * - realigner (``u_realign``)
     - 6,782
     - 6,782
   * - output buffer (``u_out_fifo``)
     - 4,471
     - 4,471
   * - unpack (``u_unpack``)
     - 2,084
     - 3,455
   * - input port (``u_in_port``)
     - 1,875
     - 1,875
   * - ring node (``u_ring_node``)
     - 1,358
     - 2,326
   * - memory wrappers and top
     - 58
     - 66
   * - total of the unit synthesis
     - 48,870
     - 68,520

The flat count of 44,033 lies 14% under the plan's estimate of about 51,000
synthesized cells. The estimate halved the lanes and LFSRs and kept every
other unit. The scan stage, the unpack and the ring node shrank as well: the
row buffer holds 8-element rows, the interlock is gone, and the ring holds 8
seeds in place of 16. Nothing was added or removed to approach the planned
size. The corrected plan figure is about 44,000 synthesized cells and 44,000
placed cells without taps (next section), some 15% under the requirements'
52,000.

Placement
---------

The first placement sized the core from the synthesized area grown by what
the 16-lane pass added up to its final database (9,880 um2 at 46%). It placed
9,554 um2 of cells, taps and macros, 44.6% of a 176.3 x 125.3 um core, and met
setup with ideal clocks at +47.8 ps. The trial outline was then taken from
that placement: 9,554 um2 grown by the 5.3% that the tree and hold repair
added between placement and the final database of run 5, which gives 10,061
um2 and a die of 181.44 x 129.6 um (core 177.12 x 125.28 um).

On the trial outline, with scan flip-flops, clock gates, 5% derates and 26 ps
of uncertainty at SS and ideal clocks::

    worst slack max 38.2
    tns max 0.0

The worst path ends in the requantizer's magnitude window
(``u_requant.measure_window[48]``), 765.6 ps of arrival against 803.8 ps
required. The placement holds 43,944 cells without taps, 3,208 tap and end
cells and the 8 macros, 43.2% of the core (7,329 um2 of cells and taps, 2,247
um2 of macros). The floorplan check passed: every macro flush with its edge
and turned toward its lane, the two 20 um channels, pins on their sides and
in lane order, and 12 chains of 879 and 880 flip-flops. The placement on the
trial outline is ``doc/images/placed.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (16 lanes, placement)
     - Run 6 (8 lanes, trial outline)
   * - Synthesized cells
     - 61,455
     - 44,033
   * - Placed cells without taps
     - 60,806
     - 43,944
   * - WNS at SS, ideal clocks (ps)
     - +22.4
     - +38.2
   * - Utilization at placement
     - 43.0%
     - 43.2%
   * - Die (um)
     - 199.584 x 142.56
     - 181.44 x 129.6
   * - Scan chains
     - 1,032 and 1,033
     - 879 and 880
