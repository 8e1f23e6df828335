# Lilyturf-ARE allreduce engine slice

`are_slice` is the allreduce engine slice of an AI training NIC: a flat hard
macro in the ASAP7 PDK that sums block-floating-point contributions (BF16 or
FP32) from up to 128 peers and returns each finished 32-element block as
MXFP8, one E8M0 scale and 32 E4M3 elements with stochastic rounding. It takes
a block every four cycles in both formats. Its 8 accumulate lanes each keep
their sums in one of eight `fakeregfile_128x64` macros, and it is configured
over a register ring on its own 250 MHz clock. One macro serves two speed
grades, each with its own SDC:

| Grade | `clk` | BF16 a slice | SDC |
|---|---|---|---|
| standard | 1171.875 MHz, 853 ps at SS | 150 Gb/s | `views/are_slice.sdc` |
| 1250 | 1250 MHz, 800 ps at SS | 160 Gb/s | `views/are_slice_1250.sdc` |

![routed are_slice](doc/images/routed.png)

The picture shows the routed design of release 3.1 (run 18). The input
stream enters on the west edge and the results leave on the east edge. The
accumulator macros stand in back-to-back pairs on the north and south edges,
each with its lane beside its pin edge.

**Status.** Release 3.1 is release 3.0's RTL with two corrections (a short
`rst_n` during a configuration load is followed by exactly one load, and a
null last beat sets `short_packet` when the payload does not fill its
block), laid out again from synthesis in run 17 (`runs/17_release_3_1.rst`),
with repeaters on the scan outputs added by the ECO stage in run 18
(`runs/18_scan_out_repeaters.rst`). One `make signoff` run with `--record`
gave `SIGNOFF PASS are_slice_1250: 29 passed` at 800 ps and `SIGNOFF PASS are_slice: 30 passed` at
853 ps, and every project script passed at both grades. No release run from
a clean clone was made for release 3.1. Release 3.0 (release commit
1322df1) stays signed off by its release run (`runs/16_release_3_0.rst`).
Release 3.1 is a drop-in for release 3.0 in either grade: outline, pins,
ports and clocks are equal (`make compare-release`), and REVISION reads
0x0301. Open items are listed in `RELEASES.rst`, section 3.1.

## Targets and results

Sign-off's figures of run 18's final database at each grade (`runs/signoff.csv`),
with release 3.0's (run 16) in the last column.

| Target | Limit | 1250 grade, 800 ps | Standard grade, 853 ps | Release 3.0, 800 and 853 ps |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 26 ps uncertainty, `func` | 0 ps | +20.9 ps; TT +119.7, FF +154.6 | +73.9 ps; TT +172.7, FF +207.6 | +40.4 and +93.4 ps |
| Hold at FF, TT and SS, both modes | 0 ps | +4.3, +13.2, +27.1 ps | the same | +4.1, +14.4, +28.0 ps |
| Slew, load | Liberty limits | met at every corner | met | met |
| Clock-pin slew at TT | 60 ps | 39.5 ps | the same | 48.2 ps |
| Skew at port registers, SS | 5% of the period | 29.7 ps (40 ps) | 29.7 ps (42.65 ps) | 31.5 ps |
| `clk` at the stream port registers, SS and FF | within 10 ps of release 1.1's 235.1 and 158.8 ps | 230.6 and 150.0 ps | the same | 234.8 and 154.8 ps |
| Clock insertion at SS, `clk`, on sign-off's parasitics | 350 ps | 221.8 / 252.0 / 275.9 ps (min / mean / max) | the same | 223.8 / 239.9 / 264.7 ps |
| BF16 and FP32 throughput | 5 cycles a block | 4.011 and 4.035 | the same (the bench runs at 853 ps) | 4.011 and 4.035 |
| One-block packets to one slot | 5 cycles a block | 4.086 to 4.406; FP32 at offset 5: 5.812 (bounded by five beats a block) | the same | the same |
| First beat in the port register to last accumulator write | 12 cycles | 11 (FP32 at a nonzero offset), 9 (BF16) | the same | the same |
| SLVT share | 25% of cells (aim 20%) | 15.26% | the same | 20.22% |
| Static IR drop | 2% a rail | 1.42% at 1250 MHz activity | 1.33% | 1.43% and 1.35% |
| Power on the BF16 workload, typical |  | 84.2 mW (macros 66.9 mW, an estimate) | 79.8 mW | 84.0 and 79.6 mW |
| Cells (estimate 52,000) | ceiling 104,000 | 44,386 synthesized; 49,438 placed without taps and fill, 560 of them spares | the same | 44,890; 48,731 |
| Outline, utilization | fixed at freeze, 46% | 181.44 x 129.6 um, 46.4% | the same | 181.44 x 129.6 um, 46.2% |
| Scan | 12 chains within 5% | 12 chains of 896 and 895 flip-flops | the same | the same |
| Routing, DRC, LVS | none | 0 router markers; no deck marker beyond stock rules; LVS clean | the same | the same |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines and branches; 100%, 100% | the same | the same |

Run records are in `runs/`, with the table of all runs in `runs/runs.rst`,
and earlier releases' figures in `RELEASES.rst`.

## Use

The project needs the tools of the ASAP7 kit installed with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, Python 3, jq, and the `signoff` command, which is the project's
sign-off. Runs 17 and 18 were built with OpenROAD 26Q2, Yosys 0.69+post (git sha1
v0.69) and the flow scripts in `$FLOW_HOME` (their checksum is in
`views/are_slice.base_fingerprint.txt`). The Makefile pins each stage's
thread count to run 16's and 17's, whatever `NUM_CORES` says: 8 up to global route
and 12 from the detailed route on, the count at which the detailed route
of releases 2.0 and 2.1 repeated. Make `build/` a link to a folder outside
the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, the two grades' SDC against their template, generated cases up to date, `signoff` lock, design and bench at both levels with coverage and mutants at `are_slice`, the port trace against release 2.1's RTL, the four-state run, the flow through global placement with its checks and planted cases, and `signoff --early` at both levels |
| `make global-route`, `make route`, `make eco` | the flow by stage into `build/flow`, each stage redone when its inputs' content changes |
| `make views`, `make views-update` | the hand-off views into `build/views`, and the text views into `views/` |
| `make signoff` | the whole flow to GDS, the ECO stage, the views, then `are_slice` and `are_slice_1250` on the one database, each with the project's scripts; it fails if either level fails |
| `make grade-paths` | every setup endpoint under 25 ps at SS at 800 ps, by unit and cause, with the clock-gate enables that a port reaches |
| `make report-groups` | a stage's setup endpoints under 35 ps, grouped by register |
| `make port-trace` | every port cycle by cycle against release 2.1's RTL over the twelve bench tests |
| `make mutant-proof` | formal checks of the hand mutants of release 3.0's new lines; it fails while ten of twelve are only bounded |
| `make compare-release`, `make compare-grades` | the views against release 2.1's, and the 1250 SDC against the standard one |
| `make clock-corners`, `make check-views`, `make worst-paths` | clock arrivals at SS, TT and FF; the views against sign-off; sign-off's worst path of each kind |
| `make eco-function`, `make eco-metal`, `make eco-signoff` | a later ECO on the final database, signed off at both grades |
| `python3 scripts/grade_sdc.py` | writes both grades' `func` SDC from `constraints/are_slice.func.sdc.in` |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

Release 3.1 is built by `make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 12"`
from an empty `build/` (run 17: 3 h 15 min to the ECO stage, 1 h 20 min for
the views and both levels; run 18's ECO stage, with its repeaters, took
1 h 39 min on its own). Earlier releases are built from their own
commits, each in a clean clone with a build folder of its own:

    git checkout 1322df1 && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 3.0
    git checkout 77fa424 && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 2.0, then 2.1 as its ECO
    git checkout 578761d && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 2.0
    git checkout c0d703c && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 1.0, then 1.1 as its ECO
    git checkout c8ae909 && make signoff NUM_CORES=12                                  # 1.0

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `views/` | release 3.1's text views: LEF, late and early Liberty at SS, TT and FF, `func` and `shift` SDC of both grades, scan chains, spare list, base fingerprint |
| `RELEASES.rst` | release notes and earlier releases' figures |
| `rtl/` | Verilog of the slice, one module a file |
| `tb/` | testbench, memory model, four-state bench, cell models for own simulations |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/`, `tests/faults/` | generated bench cases and the bad inputs that the project's checks must reject; faults that sign-off plants |
| `constraints/` | the `func` SDC template and both grades' SDC, and the `shift` SDC |
| `flow/`, `Makefile` | the flow by stage on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the configurations of `are_slice` and `are_slice_1250`, their common part, the locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
