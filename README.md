# Lilyturf-ARE allreduce engine slice

`are_slice` is the allreduce engine slice of an AI training NIC: a flat hard
macro in the ASAP7 PDK that sums block-floating-point contributions (BF16 or
FP32) from up to 128 peers and returns each finished 32-element block as
MXFP8, one E8M0 scale and 32 E4M3 elements with stochastic rounding. It runs
at 1171.875 MHz (853 ps at SS), has 16 accumulate lanes whose sums sit in
eight `fakeregfile_128x64` macros, and is configured over a register ring on
its own 250 MHz clock.

![routed are_slice](doc/images/routed.png)

The picture shows the routed design of run 3. The input stream enters on the
west edge and the results leave on the east edge. The accumulator macros
stand in back-to-back pairs on the north and south edges.

**Status: not signed off.** The first full pass reached GDS. Its sign-off run
(run 3) passed 24 checks, including routing, DRC, LVS, equivalence and
gate-level simulation. It missed on slack, electrical, clocks, IR drop, rtl and
record. Each miss stands in `signoff/pending` with its figure. The ECO stage
has not been run yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 853 ps | 0 ps | -13.7 ps func (6 endpoints); placed with ideal clocks +3.2 ps | runs 3 and 2 |
| Hold at FF | 0 ps | -1.6 ps func (5 endpoints), -48.9 ps shift (265 endpoints) | run 3 |
| BF16 throughput | 3 cycles a block | 2.022 | bench `workload_bf16` |
| FP32 throughput | 5 cycles a block | 4.031 | bench `workload_fp32` |
| Port register to last accumulator write | 12 cycles | 10 (FP32, odd offset), held by the bench's latency check | bench `latency` |
| Clock insertion delay at SS | 350 ps | 313.7 ps max, 270.6 ps mean (placement parasitics) | run 3, `scripts/clock_report.sh` |
| SLVT share | 25% of cells | 8.9% | run 3, `scripts/clock_report.sh` |
| Static IR drop, macros at 1.5 mW | 2% a rail | 3.26% VDD, 3.39% VSS | run 3, signoff ir |
| Power on the BF16 workload | | 89.8 mW | run 3, signoff power |
| Cells (estimate 52,000) | ceiling 104,000 | 61,265 synthesized; 69,786 placed after the tree and repair | run 3 |
| Utilization | 46% | 53% of the trial core | run 3 |
| Scan | 12 chains within 5% | 12 chains of 1,032 and 1,033 flops, one lockup latch; shift simulation passes on the final netlist | run 3 |
| Routing and DRC | none | 0 router markers; no deck marker beyond stock rules; LVS clean | run 3, signoff |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | signoff mutants |

Run records are in `runs/`. All run 3 figures come from RTL commit d0ba684.
The RTL is not frozen yet. The outline is still the trial one, a die of
187.49 x 133.92 um.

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
