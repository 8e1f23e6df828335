# Lilyturf-ARE allreduce engine slice

`are_slice` is the allreduce engine slice of an AI training NIC: a flat hard
macro in the ASAP7 PDK that sums block-floating-point contributions (BF16 or
FP32) from up to 128 peers and returns each finished 32-element block as
MXFP8, one E8M0 scale and 32 E4M3 elements with stochastic rounding. It runs
at 1171.875 MHz (853 ps at SS) and takes a block every four cycles in both
formats. Its 8 accumulate lanes each keep their sums in one of eight
`fakeregfile_128x64` macros, and it is configured over a register ring on its
own 250 MHz clock.

![routed are_slice](doc/images/routed.png)

The picture shows the routed design of release 2.0 (run 12); release 2.1
adds 675 um of wire to it. The input
stream enters on the west edge and the results leave on the east edge. The
accumulator macros stand in back-to-back pairs on the north and south edges,
each with its lane beside its pin edge.

**Status: Release 2.1** (`RELEASES.rst`, release commit 77fa424) is the
current release, signed off on run 13 (`runs/13_revision_eco.rst`) and by
its release run. Release 2.1 adds a read-only REVISION register (ring
address 0x04, reading 0x0201) to release 2.0 by a metal-only ECO: 12 of
release 2.0's spare cells connected by 26 nets routed on M2 to M6 (with
vias to M1 and M7), with every other net, every cell and the base layers
unchanged. Its views are in
`views/2.1/`, which the top reads. On run 13's database, `make
signoff-level` of the ECO level with `--record` gave `SIGNOFF PASS
are_slice_eco: 31 passed; not applicable: antenna, levels, record` (no cell
added, removed, moved or resized, 26 nets rerouted), and the project's
scripts passed, the view checks after a change to their reference register
that run 13's record describes. Release 2.0's level was signed off again on run 12's database
in the same session (`SIGNOFF PASS are_slice: 30 passed`), with
`runs/signoff.csv` unchanged for it. Setup at SS is +3.8 ps and hold at FF
+4.0 ps in both releases, and every new path has at least 1,253 ps of setup
at SS and 53.6 ps of hold at FF. The release run, `make signoff NUM_CORES=12
SIGNOFF_ARGS="--release -j 12"` on a clean clone of 77fa424, gave `SIGNOFF
PASS are_slice: 31 passed; not applicable: frozen, antenna, levels` and
`SIGNOFF PASS are_slice_eco: 32 passed; not applicable: antenna, levels`,
with every project script passing, in 2 h 9 min. Its base was not built
from an empty folder: `build/flow` was a copy of release 2.0's release-run
build (a clean clone of 578761d built from empty), whose stage stamps all
matched by content, so release 2.0's database was taken from it and
everything after it (views, both sign-offs, the ECO) ran anew. Every
sign-off figure but the simulator's run time repeated run 13's. The new
wires and the spares used are pictured in `doc/images/eco_2_1.png`.

Release 2.0 (commit 578761d, run 12) is the flow's implementation of the
RTL, with release 1.1's function in `rtl/`, 560 spare cells in the base
layers (40 groups of 13 on a 20 um lattice, 4 spare flip-flops on
`ring_clk`, and four delay cells beside each macro's pin edge), early-arc
Liberty views, a spare list and a base fingerprint, in release 1.0's outline
with its pins, ports and clocks. Its release run, `make signoff NUM_CORES=12
SIGNOFF_ARGS="--release -j 12"` on a clean clone of 578761d with an empty
build, gave `SIGNOFF PASS are_slice: 31 passed; not applicable: frozen,
antenna, levels` in 4 h 7 min. The stream port registers' `clk` arrival is
232.2 ps at SS and 153.6 ps at FF, within 10 ps of release 1.1's, in both
releases. Release 1.1 (commit c0d703c, run 10, repeated by run 11) and
release 1.0 (commit c8ae909, run 9) are built from their own commits (see
Use).

Open: the router's rule check leaves 10 markers on two of the new nets
(end-of-line and spacing on M2 and M5) that the routing session did not
report. The same check reports the same kinds on release 2.0's own wiring
around them (100 markers), and sign-off's routing and DRC checks passed
both releases; why the check reports them is not known. Hold inside the
block is +4.0 ps at FF, which a top's flat timing may read lower
(`doc/integration.rst`, "Known limitations"). Two view checks passed close to their tolerance
on release 2.0 (`scan_out[9]` setup at 96% of the boundary check's
allowance at FF; early output hold within 2.90 of 3 ps), as
`doc/verification.rst` lists. The cause of the ECO route's stops on pins
without access points (DRT-1231) in runs 4, 5 and 7 is unknown. The
bench's remaining weaknesses are listed in `doc/verification.rst`.

**RTL freeze.** The RTL is frozen at commit ea15090, which took release
1.1's zero-flag change into `rtl/` with its model, cases and bench, the
change that release 1.1 made as an ECO (`eco/zero_flag.patch` at commit
c0d703c). Before it the RTL was frozen at commit 7e37683, the eight-lane
design of runs 6 to 9. After freeze an RTL change needs a reason from a
report, a review or a failing test. The outline was sized from the first
eight-lane placement and confirmed by runs 7 to 9 (10,050 and 10,082 um2 of
cells, taps and macros after the tree, the same outline at 46%): a die of
181.44 x 129.6 um (23,514.6 um2) with a core of 177.12 x 125.28 um. The
specification's physical plan derives it, and the locked goal on
`die_area_um2` holds it. Release 2.0 keeps it with the spares (45.7%).

The 16-lane slice of runs 1 to 5 was withdrawn when `LANES` became 8. Its
records stay in `runs/`.

## Targets and results

Figures are those of release 2.0 (run 12), on its final database, read by
`signoff run --record`, with release 1.1's (run 10, repeated by run 11) in
parentheses where they differ. Release 2.1's (run 13) equal release 2.0's at
the precision of the table, but for setup at TT (+135.1 ps), the cells of
the patched synthesis that its `equiv` reads (44,283), 12 spares in use,
and the ring case's REVISION steps.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 853 ps | 0 ps | +3.8 ps func (+13.9); TT +135.7, FF +189.8; shift met | signoff slack |
| Hold at SS, TT and FF, both modes | 0 ps | +4.0 ps at FF (+4.8); TT +14.3 ps (+13.6), SS +29.4 ps (+22.0) | signoff slack |
| Slew, load | Liberty limits | met at every corner | signoff electrical |
| Clock-pin slew at TT | 60 ps | 32.9 ps (36.7) | signoff clocks |
| Skew at port registers | 42.65 ps (`clk`) | 20.6 ps at SS (13.4), 15.3 at TT, 12.5 at FF | signoff clocks |
| `clk` at the stream port registers | within 10 ps of release 1.1's | 232.2 ps at SS (235.1), 153.6 at FF (158.8), 180.5 at TT (184.8) | `make clock-corners` |
| BF16 throughput | 5 cycles a block | 4.011 | bench `workload_bf16` |
| FP32 throughput | 5 cycles a block | 4.035 | bench `workload_fp32` |
| One-block packets to one slot | 5 cycles a block | 4.086 wrap, 4.172 four peers, 4.344 one slot, 4.375 offsets, 4.406 FP32 one slot; FP32 at offset 5: 5.812 against 5.8125 (see below) | bench `same_slot` |
| First beat in the port register to last accumulator write | 12 cycles | 11 (FP32 at a nonzero offset), 9 (BF16) | bench, every block of every run |
| Zero flag of an error block | clear | clear in every result of `error_zero` and `values` (set in release 1.0) | bench `error_zero` |
| Clock insertion delay at SS | 350 ps | 221.6 / 243.1 / 266.0 ps (min / mean / max) (216.4 / 236.4 / 260.3); TT 170.3 / 188.0 / 206.3, FF 143.8 / 159.4 / 176.0 | `make clock-corners`, sign-off parasitics |
| SLVT share | 25% of cells | 12.02% (14.82%) | `scripts/clock_report.sh` |
| Static IR drop, macros at Liberty power plus 1.5 mW | 2% a rail | 1.57% (1.32%) | signoff ir |
| Power on the BF16 workload | | 79.1 mW (78.8), macros 63.5 mW, an estimate | signoff power |
| Cells (estimate 52,000) | ceiling 104,000 | 44,107 synthesized; 47,927 placed without taps and fill (47,317), 560 of them spares | signoff size, placement |
| Spare cells | about 1%, every cell within about 20 um of a group | 560 (1.2%), farthest cell 22.2 um from a group, 4 flip-flops on `ring_clk` | `scripts/check_floorplan.tcl` |
| Outline | 46%, 1.4:1, fixed at freeze | 181.44 x 129.6 um, 45.7% utilization (45.4%) | signoff placement, goals |
| Scan | 12 chains within 5% | 12 chains of 883 and 882 flip-flops (880 and 879), two lockup latches on chain 7 | `scripts/check_floorplan.tcl` |
| Clock-domain crossings | none unlisted | passed | signoff crossings |
| Routing and DRC | none | 0 router markers; no deck marker beyond stock rules; LVS clean | signoff routing, drc, lvs |
| Coverage | 90% lines and branches | 100% lines, 100% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | signoff mutants |

Release 1.1's ECO goals (1 cell added, none moved, removed or resized, 641
nets rerouted, the base unchanged) were met by runs 10 and 11 and belong to
release 1.1's configuration at c0d703c.

An FP32 block at a nonzero offset arrives in five beats, so the `same_slot`
part with FP32 at offset 5 is bounded by the input port at five cycles a block.
Its figure also counts the 14-cycle latency of the last result once, spread
over the part's 16 blocks, which gives 5 + 13/16 = 5.8125 cycles a block. A
waveform of this part shows `s_axis_tready` high in every cycle of it, 80 beats
taken in 80 consecutive cycles and a block issued every five cycles, so there
is no bubble in the slice. The bench holds this part to 5.8125, the least
that this measurement can give.

The cell count lies 8% under the requirements' estimate of 52,000 placed
cells. The first eight-lane synthesis gave 44,033 cells against the plan's
51,000 (`runs/06_eight_lanes.rst`), and nothing was added to approach it.

Run records are in `runs/`, with the table of all runs in `runs/runs.rst`.

## Use

The project needs the tools of the ASAP7 kit installed with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off. Release 2.0 was
built with OpenROAD 26Q2, Yosys 0.69+post (git sha1 v0.69) and the flow
scripts in `$FLOW_HOME` (SHA-256 of its `scripts/` folder 64b94528...,
in full in `views/are_slice.base_fingerprint.txt`), with 12 threads, at
which the detailed route repeats. The base fingerprint that `make views` writes
records these versions with a SHA-256 of the flow's `scripts/` folder, and a
later metal-only ECO must start from a rebuild that matches it (`make
check-fingerprint`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff` lock, design, bench, coverage and mutants, the four-state run, the flow through global placement with its constraint, floorplan, chain and spare-cell checks and their planted cases, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and spare cells into `build/flow` |
| `make units` | a synthesis that keeps each unit whole, for the cell count by unit in `build/units` |
| `make signoff` | release 2.0 and then release 2.1: the whole flow to GDS, the ECO stage, the views, the full sign-off run of `are_slice` and the project's own checks (view checks, stream port arrival, fingerprint and spare-list cases, scan shift, four-state run, clock report, floorplan and chains), then the metal-only ECO, its views, the sign-off run of `are_slice_eco` and the same checks with the spare-use and GDS comparisons; it fails if either level fails |
| `make eco-metal` | release 2.1's metal-only ECO on a copy of the final database: the fingerprint check, the change derived as gates (`eco-logic`), mapped onto spares (`eco-map`, against the committed `eco/revision_map.txt`; `eco-map-update` takes a new one), proved (`eco-prove` and its planted case), the mapping's nets routed with every other net held, and the fingerprint check of the result |
| `make eco-views-update`, `make eco-signoff` | release 2.1's views into `build/eco/views` and `views/2.1/`; the sign-off of `are_slice_eco` with the project's checks |
| `make eco-image` | the picture of release 2.1's ECO, `doc/images/eco_2_1.png`: the new wires and the spares used over the area around the ring node, from the ECO's final database (`flow/eco_image_shapes.py`, then `flow/eco_image.py` in KLayout) |
| `make compare-gds`, `make compare-gds-case` | release 2.1's GDS against release 2.0's layer by layer, failing on any difference below M1, and its planted cases (both in the sign-off of `are_slice_eco`) |
| `make views` | the hand-off views (GDS, LEF, late and early Liberty and SPEF at SS, TT and FF, netlist, standalone SDC of `func` and `shift`, scan chains, spare list, base fingerprint) into `build/views`, each corner in a session of its own; `make views-update` copies the text views into `views/` |
| `make check-views`, `make check-views-cases` | the views against sign-off's timing and the routed database, and the planted fault of each check (both run by `make signoff`) |
| `make clock-corners` | clock arrivals at SS, TT and FF on sign-off's parasitics, with the stream port registers' mean held within 10 ps of release 1.1's at SS and FF |
| `make compare-release` | the views just built against an earlier release's (`RELEASE_BASE`, release 1.1's commit by default): LEF outline and pins, SDC ports and clocks equal, every Liberty arc, the chains and their polarity reported |
| `make check-fingerprint` | the final database, or `FINGERPRINT_DB`, against the committed base fingerprint |
| `make worst-paths` | sign-off's worst path of each kind reported in full |
| `make eco-function ECO_PATCH=...` | a functional ECO in the base layers on a copy of the final database, after the fingerprint check: the patched copy synthesized, the changed gate proved between the netlists, placed and routed (as release 1.1 was made) |
| `make eco-trial` | the ECO stage on a copy of the final database with its hold margin raised to 8 ps, so that it routes hold buffers |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

Release 2.1 is built by `make signoff NUM_CORES=12 SIGNOFF_ARGS="--release
-j 12"` on a clean clone of this commit with an empty `build/`: it builds
release 2.0 from `rtl/` and then release 2.1 as its metal-only ECO. Earlier
releases are built from their own commits, each in a clean clone with a
build folder of its own:

    git clone <repository> are_slice_2_0 && cd are_slice_2_0 && git checkout 578761d
    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"    # release 2.0
    git clone <repository> are_slice_1_0 && cd are_slice_1_0 && git checkout c8ae909
    make signoff NUM_CORES=12                                   # release 1.0
    git clone <repository> are_slice_1_1 && cd are_slice_1_1 && git checkout c0d703c
    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"    # release 1.0, then 1.1 as its ECO

At c0d703c, `make signoff` builds release 1.0 and then release 1.1 as its
ECO (`eco/zero_flag.patch`, `signoff/are_slice_eco.toml`), which run 11
repeated. Both commits keep the locked limits of this one.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `views/` | the committed text views of release 2.0 (LEF, late and early Liberty at SS, TT and FF, SDC of `func` and `shift`, scan chains, spare list, base fingerprint), and release 2.1's full set in `views/2.1/`, which the top reads |
| `eco/` | release 2.1's change as a patch of the project, the ECO level's design file, and the spare mapping |
| `RELEASES.rst` | release notes |
| `rtl/` | Verilog of the slice, one module a file |
| `tb/` | testbench, memory model, four-state bench, cell models for own simulations |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases and the bad inputs that the project's checks must reject |
| `tests/faults/` | faults special to the slice, planted by sign-off (`[[fault]]`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the flow by stage on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configurations of `are_slice` (release 2.0) and `are_slice_eco` (release 2.1) and their common part, the locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
