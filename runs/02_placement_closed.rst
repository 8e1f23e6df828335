Run 2: placement with rebalanced stages
=======================================

The RTL was changed where run 1 showed long stages, with the same latency and
throughput at the ports:

* The port register takes the raw stream. The ``tkeep`` decode moved behind
  it and became a log-depth prefix.
* The stored-sum shift moved into the lanes' align stage, beside the memory
  read data, so the add stage holds only the adder.
* The requantizer takes absolute values in its first stage and splits the
  OR tree, leading-one search and window over the next three.
* The unpack exponent maximum became one level of pairwise compares ahead of
  a select, and the scan stage reads the head block through a one-hot select.

Synthesis gave 61,273 cells (57,059 without buffers), 12,396 flip-flops and
11.1% SLVT. Placement holds 60,487 cells and 3,426 taps and end caps at 48.7%
of the trial core (187.49 x 133.92 um die).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS at SS (ps)
     - -136.3
     - +3.2
   * - Setup TNS (ns)
     - -13.4
     - 0.0
   * - Hold WNS at FF before the tree (ps)
     - -12.0
     - -12.1
   * - Synthesized cells
     - 62,058
     - 61,273

The worst path is now in the requantizer, from the absolute values to the
rounding window::

    71.3   u_requant.row_magnitude[95]/QN
    ...    (16 gates, a NAND3 with fanout 11 and an inverter with fanout 14)
   776.1   _071197_/Y (OA21x2, 8.8 fF of wire)
   783.7   u_requant.measure_window[28]/D   required 786.9   slack +3.2

Next come the exponent broadcast from ``u_scan.row_issue_exponent`` to the 16
lanes (+9.7 ps, 108 endpoints), and the realigner exponent and the lane add
stage (+33 ps). Propagated clocks will take this margin, so timing repair
after the clock tree is needed. Hold was not repaired in this run.

Not checked here: scan chains (not yet stitched), the clock tree, routing.
