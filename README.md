# Lilyturf-ARE allreduce engine slice

`are_slice` is the allreduce engine slice of an AI training NIC: a flat hard
macro in the ASAP7 PDK that sums block-floating-point contributions (BF16 or
FP32) from up to 128 peers and returns each finished 32-element block as
MXFP8, one E8M0 scale and 32 E4M3 elements with stochastic rounding. It runs
at 1171.875 MHz (853 ps at SS), has 16 accumulate lanes whose sums sit in
eight `fakeregfile_128x64` macros, and is configured over a register ring on
its own 250 MHz clock.

![routed are_slice](doc/images/routed.png)

The picture shows the routed design of run 4. The input stream enters on the
west edge and the results leave on the east edge. The accumulator macros
stand in back-to-back pairs on the north and south edges.

**Status: not signed off.** Run 4 rebuilt the frozen RTL from a clean
checkout to GDS within the 46% outline. Its sign-off run on the routed
database passed 21 checks, among them routing, DRC, LVS, equivalence, rtl,
gate-level simulation, IR drop and clocks. It missed on slack (setup
-14.7 ps, hold -10.1 ps at a scan input), electrical (one pin at 323 ps
slew against 320) and crossings (scan chain 7 ends on a `ring_clk` flop).
Each miss stands in `signoff/pending` with its figure. The ECO stage for the
slack and slew misses did not converge in detailed route and was stopped, so
`make signoff` did not complete.

**RTL freeze.** The RTL is frozen at commit 8625bf3. After freeze an RTL
change needs a reason from a report, a review or a failing test. The outline
was fixed at freeze from the placed area of run 3: a die of 199.584 x
142.56 um (28,453 um2) with a core of 195.264 x 138.24 um.

## Targets and results

All figures are from run 4 (RTL 8625bf3, flow commit 423b08a), sign-off on
the routed database before the ECO stage, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 853 ps | 0 ps | -14.7 ps func (11 endpoints); global route +0.7 ps | signoff slack; runs/04 |
| Hold at SS, TT and FF, both modes | 0 ps | -10.1 ps SS, -3.3 ps TT, -2.5 ps FF, all at `scan_in[7]` | signoff slack |
| BF16 throughput | 3 cycles a block | 2.022 | bench `workload_bf16` |
| FP32 throughput | 5 cycles a block | 4.031 | bench `workload_fp32` |
| Port register to last accumulator write | 12 cycles | 10 (FP32, odd offset), held by the bench's latency check | bench `latency` |
| Clock insertion delay at SS | 350 ps | 299.6 ps max, 258.0 ps mean (extracted) | `scripts/clock_report.sh` |
| Clock-pin slew at TT | 60 ps | 41.6 ps | signoff clocks |
| SLVT share | 25% of cells | 10.8% | `scripts/clock_report.sh` |
| Static IR drop, macros at Liberty power plus 1.5 mW | 2% a rail | 1.08% VDD, 1.12% VSS | signoff ir |
| Power on the BF16 workload | | 89.6 mW (macros 63.6 mW, an estimate) | signoff power |
| Cells (estimate 52,000) | ceiling 104,000 | 61,447 synthesized; 65,203 placed without taps and fill | signoff size, placement |
| Utilization | 46% | 45.3% | signoff placement, `scripts/check_floorplan.tcl` |
| Scan | 12 chains within 5% | 12 chains of 1,032 and 1,033 flops, one lockup latch; shift simulation passes on the final netlist | `scripts/scan_shift.sh` |
| Routing and DRC | none | 0 router markers; no deck marker beyond stock rules; LVS clean | signoff routing, drc, lvs |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | signoff mutants |

Run records are in `runs/`, with the table of all runs in `runs/runs.rst`.

## Use

The project needs the tools of the ASAP7 kit installed with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff` lock, design, bench, coverage and mutants, the four-state run, the flow through global placement with its constraint and floorplan checks, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and the full sign-off run with the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views` |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review |
| `rtl/` | Verilog of the slice, one module a file |
| `tb/` | testbench, memory model, four-state bench, cell models for own simulations |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases and the bad inputs that the project's checks must reject |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the flow by stage on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
