Run 1: first synthesis and placement
====================================

The first full-size synthesis gave 62,058 cells (57,990 without buffers),
12,807 flip-flops, 167 clock gates and 11.9% SLVT cells, with 10,767 um2 of
standard cells and macros. The units came out above the plan's estimates:
the 16 lanes at about 20,200 cells against 18,000, the requantizer with its
LFSRs at 14,300 against 10,000, and the output buffer at 3,900 against 3,000.

Lane count
----------

``LANES`` stays at 16. An 8-lane slice was estimated from the per-unit
counts, since no 8-lane RTL exists: halving the lanes and LFSRs removes about
10,800 cells, and the requantizer, realigner, row buffer and output buffer do
not shrink, because a block is still 32 elements and a beat still 16
halfwords. That gives about 51,000 synthesized cells against 62,000, so by the
count alone the 8-lane slice lies nearer the planned 52,000. It was not
chosen, because at 8 lanes a BF16 block takes five cycles, which misses the
specification's limit of three cycles a block (``bench_bf16_cycles_per_block``)
and the 200 Gb/s that the clock was chosen for, and the NIC would need seven
slices in place of four. The 16-lane slice is 19% over the estimate and well
inside the ceiling of 104,000 cells. This choice stays open for the owner of
the limits.

Placement
---------

Placed at 51% of the trial core with ideal clocks, setup failed by 136 ps
with 13.4 ns TNS. Two causes made most of it:

* The input port decoded ``s_axis_tkeep`` in front of the port register. The
  priority search was mapped as a serial chain of 18 OR3 gates, after the
  340 ps input budget::

      340.0  340.0 v input external delay
       28.0  369.8 v input844/Y (BUFx2_ASAP7_75t_L)
      ...    (18 OR3 gates)
       24.1  939.9 v _089534_/Y (OA21x2_ASAP7_75t_SL)
                   u_in_port.port_beat[272]/D   slack -136.3

* The lane's add stage held both the arithmetic shift of the stored sum and
  the 32-bit add, 929 ps from ``add_shift`` to ``write_sum`` (slack -130 ps).

The fixes are in run 2.
