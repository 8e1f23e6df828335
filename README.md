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

The picture shows the routed design of release 3.0 (run 16). The input
stream enters on the west edge and the results leave on the east edge. The
accumulator macros stand in back-to-back pairs on the north and south edges,
each with its lane beside its pin edge.

**Status.** Release 3.0 is the current release, signed off at both grades:
its release run, `make signoff --release` on a clean clone of the release
commit 1322df1 with an empty build folder, gave `SIGNOFF PASS
are_slice_1250: 30 passed` at 800 ps and `SIGNOFF PASS are_slice: 31
passed` at 853 ps, and every project script passed at both
(`runs/16_release_3_0.rst`, "Release run"). It rebuilt run 16's database,
whose figures are below; the RTL was frozen at commit c09b7e9, each change
answering a group of the first step at 800 ps
(`runs/14_first_step_800.rst`). Release 3.0 is a drop-in for release 2.1
in either grade: outline, pins, ports and clocks are equal (`make
compare-release`), and REVISION reads 0x0300. Open items are listed in
`RELEASES.rst`, section 3.0.

## Targets and results

Sign-off's figures of run 16's final database at each grade (`runs/signoff.csv`),
which the release run gave again, with release 2.1's (run 13) in the last column.

| Target | Limit | 1250 grade, 800 ps | Standard grade, 853 ps | Release 2.1, 853 ps |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 26 ps uncertainty, `func` | 0 ps | +40.4 ps; TT +124.7, FF +161.6 | +93.4 ps; TT +177.7, FF +214.6 | +3.8 ps; TT +135.1, FF +189.8 |
| Hold at FF, TT and SS, both modes | 0 ps | +4.1, +14.4, +28.0 ps | the same | +4.0, +14.3, +29.4 ps |
| Slew, load | Liberty limits | met at every corner | met | met |
| Clock-pin slew at TT | 60 ps | 48.2 ps | the same | 33.0 ps |
| Skew at port registers, SS | 5% of the period | 31.5 ps (40 ps) | 31.5 ps (42.65 ps) | 20.6 ps |
| `clk` at the stream port registers, SS and FF | within 10 ps of release 1.1's 235.1 and 158.8 ps | 234.8 and 154.8 ps | the same | 232.2 and 153.6 ps |
| Clock insertion at SS, `clk` | 350 ps | 223.8 / 239.9 / 264.7 ps (min / mean / max) | the same | 221.6 / 243.1 / 266.0 ps |
| BF16 and FP32 throughput | 5 cycles a block | 4.011 and 4.035 | the same (the bench runs at 853 ps) | 4.011 and 4.035 |
| One-block packets to one slot | 5 cycles a block | 4.086 to 4.406; FP32 at offset 5: 5.812 (bounded by five beats a block) | the same | the same |
| First beat in the port register to last accumulator write | 12 cycles | 11 (FP32 at a nonzero offset), 9 (BF16) | the same | the same |
| SLVT share | 25% of cells (aim 20%) | 20.22% | the same | 12.02% |
| Static IR drop | 2% a rail | 1.43% at 1250 MHz activity | 1.35% | 1.57% |
| Power on the BF16 workload, typical |  | 84.0 mW (macros 66.9 mW, an estimate) | 79.6 mW | 79.1 mW |
| Cells (estimate 52,000) | ceiling 104,000 | 44,890 synthesized; 48,731 placed without taps and fill, 560 of them spares | the same | 44,283; 47,927 |
| Outline, utilization | fixed at freeze, 46% | 181.44 x 129.6 um, 46.2% | the same | 181.44 x 129.6 um, 45.7% |
| Scan | 12 chains within 5% | 12 chains of 896 and 895 flip-flops | the same | 883 and 882 |
| Routing, DRC, LVS | none | 0 router markers; no deck marker beyond stock rules; LVS clean | the same | the same |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines and branches; 100%, 100% | the same | the same |

Run records are in `runs/`, with the table of all runs in `runs/runs.rst`,
and earlier releases' figures in `RELEASES.rst`.

## Use

The project needs the tools of the ASAP7 kit installed with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, Python 3, jq, and the `signoff` command, which is the project's
sign-off. Run 16 was built with OpenROAD 26Q2, Yosys 0.69+post (git sha1
v0.69) and the flow scripts in `$FLOW_HOME` (their checksum is in
`views/are_slice.base_fingerprint.txt`). The Makefile pins each stage's
thread count to run 16's, whatever `NUM_CORES` says: 8 up to global route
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

Release 3.0 is built by `make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j
12"` on a clean clone with an empty `build/` (3 h 42 min for its release
run at 1322df1). Earlier releases are built from their own commits, each
in a clean clone with a build folder of its own:

    git checkout 77fa424 && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 2.0, then 2.1 as its ECO
    git checkout 578761d && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 2.0
    git checkout c0d703c && make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"   # 1.0, then 1.1 as its ECO
    git checkout c8ae909 && make signoff NUM_CORES=12                                  # 1.0

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `views/` | release 3.0's text views: LEF, late and early Liberty at SS, TT and FF, `func` and `shift` SDC of both grades, scan chains, spare list, base fingerprint |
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
