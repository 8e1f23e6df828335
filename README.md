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

The picture shows the routed design of release 1.1 (run 10). The input
stream enters on the west edge and the results leave on the east edge. The
accumulator macros stand in back-to-back pairs on the north and south edges,
each with its lane beside its pin edge.

**Status: Release 1.1** (`RELEASES.rst`), with its figures from commit
c1b9a7c. Release 1.1 is a functional ECO on release 1.0's routed database:
one `AND2x2` on the D input of `u_requant.round_zero`, so that the zero flag
(`m_axis_tuser` bit 15) is clear on every error block. Its RTL, model, cases
and bench are release 1.0's with `eco/zero_flag.patch` applied
(`doc/interface.rst`, section "Output stream"). Run 10 made the ECO on run
9's database (`runs/10_zero_flag_eco.rst`): 1 cell added, none moved,
removed or resized, 58 nets routed and 641 rewired by the router, markers
793, 527, 528, 25, 3, 3, 0, in 1 h 29 min at 26.2 GB. At commit
c1b9a7c, `make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 12"` in that
build ended `SIGNOFF PASS are_slice: 30 passed` for release 1.0 and `SIGNOFF
PASS are_slice_eco: 32 passed` for release 1.1 (record 41 of 41 at each
level, faults 5 of 5 and 1 of 1, release 1.1's committed views equal to the
rebuilt ones), with the project's
own scripts and view checks passed at both levels and `signoff: passed`.
Release 1.0's stages and the ECO were current by content, so that run rebuilt
the views and ran the sign-off and the scripts. The commits after c1b9a7c
change documents, run records and CI only.

Release 1.0 (run 9, `runs/09_clean_clone.rst`) stays buildable: `make
signoff` rebuilds its database and signs it off before the ECO, and its views
stand in `views/` at commit c8ae909.

Open: the cause of the ECO route's stops on pins without access points
(DRT-1231) in runs 4, 5 and 7 is unknown. They were not reproduced in a
planted trial or in run 10, and the ECO stages reroute the nets that the
leading explanation names (`runs/09_clean_clone.rst`). The Liberty views
keep only the late clock-to-output, so hold at the top's outputs needs the
margins in `doc/integration.rst`. The bench's remaining weaknesses are
listed in `doc/verification.rst`.

**RTL freeze.** The RTL is frozen at commit 7e37683, the eight-lane design of
runs 6 to 9. After freeze an RTL change needs a reason from a report, a
review or a failing test, and is made as an ECO patch in `eco/`, as release
1.1's is. The outline was sized from the first eight-lane
placement and confirmed by runs 7 to 9 (10,050 and 10,082 um2 of cells, taps
and macros after the tree, the same outline at 46%): a die of 181.44 x 129.6 um (23,514.6 um2)
with a core of 177.12 x 125.28 um. The specification's physical plan derives
it, and the locked goal on `die_area_um2` holds it.

The 16-lane slice of runs 1 to 5 was withdrawn when `LANES` became 8. Its
records stay in `runs/`.

## Targets and results

Figures are from run 10, release 1.1, on the signed-off ECO database, read by
`signoff run --record`, with release 1.0's (run 9) in parentheses where they
differ.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 853 ps | 0 ps | +13.9 ps func (+12.4); shift met | signoff slack |
| Hold at SS, TT and FF, both modes | 0 ps | +4.8 ps at FF (+4.7); TT +13.6 ps (+14.1), SS +22.0 ps (+22.4) | signoff slack |
| Slew, load | Liberty limits | met at every corner | signoff electrical |
| Clock-pin slew at TT | 60 ps | 36.7 ps (37.1) | signoff clocks |
| Skew at port registers | 42.65 ps (`clk`) | 13.4 ps at SS (14.1) | signoff clocks |
| BF16 throughput | 5 cycles a block | 4.011 | bench `workload_bf16` |
| FP32 throughput | 5 cycles a block | 4.035 | bench `workload_fp32` |
| One-block packets to one slot | 5 cycles a block | 4.086 wrap, 4.172 four peers, 4.344 one slot, 4.375 offsets, 4.406 FP32 one slot; FP32 at offset 5: 5.812 against 5.8125 (see below) | bench `same_slot` |
| First beat in the port register to last accumulator write | 12 cycles | 11 (FP32 at a nonzero offset), 9 (BF16) | bench, every block of every run |
| Zero flag of an error block | clear | clear in every result of `error_zero` and `values` (set in release 1.0) | bench `error_zero` |
| Clock insertion delay at SS | 350 ps | 216.4 / 236.4 / 260.3 ps (min / mean / max); TT 168.1 / 184.5 / 205.6, FF 142.2 / 158.1 / 178.7 (run 9: 216.3 / 236.2 / 260.1) | `scripts/clock_corners.sh`, sign-off parasitics |
| SLVT share | 25% of cells | 14.82% | `scripts/clock_report.sh` |
| Static IR drop, macros at Liberty power plus 1.5 mW | 2% a rail | 1.32% | signoff ir |
| Power on the BF16 workload | | 78.8 mW (macros 63.5 mW, an estimate) | signoff power |
| Cells (estimate 52,000) | ceiling 104,000 | 44,107 synthesized (44,025); 47,317 placed without taps and fill (47,316) | signoff size |
| Outline | 46%, 1.4:1, fixed at freeze | 181.44 x 129.6 um, 45.4% utilization | signoff placement, goals |
| ECO: cells added, moved, removed, resized | 1, 0, 0, 0 | 1, 0, 0, 0 | signoff frozen, goals |
| ECO: nets rerouted | one run of the ECO | 641 | signoff frozen, goals |
| ECO: kept from release 1.0 | unchanged | ports, pins, pin order, outline, placement, clock tree, M8 and M9: 0 changes | signoff frozen |
| Scan | 12 chains within 5% | 12 chains of 879 and 880 flip-flops, two lockup latches on chain 7 | `scripts/check_floorplan.tcl` |
| Clock-domain crossings | none unlisted | passed | signoff crossings |
| Routing and DRC | none | 0 router markers; no deck marker beyond stock rules; LVS clean | signoff routing, drc, lvs |
| Coverage | 90% lines and branches | 100% lines, 100% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | signoff mutants |

An FP32 block at a nonzero offset arrives in five beats, so the `same_slot`
part with FP32 at offset 5 is bounded by the input port at five cycles a block.
Its figure also counts the 14-cycle latency of the last result once, spread
over the part's 16 blocks, which gives 5 + 13/16 = 5.8125 cycles a block. A
waveform of this part shows `s_axis_tready` high in every cycle of it, 80 beats
taken in 80 consecutive cycles and a block issued every five cycles, so there
is no bubble in the slice. The bench holds this part to 5.8125, the least
that this measurement can give.

The cell count lies 9% under the requirements' estimate of 52,000 placed
cells. The first eight-lane synthesis gave 44,033 cells against the plan's
51,000 (`runs/06_eight_lanes.rst`), and nothing was added to approach it.

Run records are in `runs/`, with the table of all runs in `runs/runs.rst`.

## Use

The project needs the tools of the ASAP7 kit installed with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff` lock, design, bench, coverage and mutants, the patched copy of release 1.1 with its model self-checks, cases and `signoff` lock, design and bench, the four-state run, the flow through global placement with its constraint and floorplan checks, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement into `build/flow` |
| `make units` | a synthesis that keeps each unit whole, for the cell count by unit in `build/units` |
| `make signoff` | release 1.0: the whole flow to GDS, the ECO stage, its views, the full sign-off run and the project's own checks; then release 1.1: `eco-signoff` on the ECO database. Fails if either level fails |
| `make eco-patch` | the copy of the project in `build/eco/patched` with `eco/zero_flag.patch` applied (RTL, model, cases, bench) |
| `make eco-function` | release 1.1's ECO: synthesis of the patched copy, the gate proved between the two netlists, placed and routed on a copy of release 1.0's final database, extraction and GDS, into `build/eco/flow` |
| `make eco-signoff` | the views of release 1.1, `signoff run signoff/are_slice_eco.toml` and the project's own scripts on the ECO database |
| `make worst-paths` | sign-off's worst path of each kind reported in full (`LEVEL=are_slice_eco BUILD=build/eco/flow VIEWS=build/eco/views` for release 1.1) |
| `make views` | release 1.0's hand-off views (GDS, LEF, late and early Liberty and SPEF at SS, TT and FF, netlist, standalone SDC of `func` and `shift`, scan chains) into `build/views`, each corner in a session of its own; `make views-update` copies the text views of release 1.1 from `build/eco/views` into `views/` |
| `make check-views`, `make check-views-cases` | the views against sign-off's timing and the routed database, and the planted fault of each check (both run by `make signoff`) |
| `make eco-trial` | the ECO stage on a copy of the final database with its hold margin raised to 8 ps, so that it routes hold buffers; `ECO_TRIAL_PLANT=N` puts N buffers beside run 7's stop pins instead |
| `scripts/clock_corners.sh DB SPEF_DIR` | clock arrivals at SS, TT and FF with the parasitics of each corner |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `views/` | the committed text views of release 1.1 for integration (LEF, Liberty at SS, TT and FF, SDC of `func` and `shift`, scan chains) |
| `eco/` | release 1.1's change as a patch of the RTL, model, cases and bench, and the design file of the patched copy |
| `RELEASES.rst` | release notes |
| `rtl/` | Verilog of the slice, one module a file |
| `tb/` | testbench, memory model, four-state bench, cell models for own simulations |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | generated bench cases and the bad inputs that the project's checks must reject |
| `tests/faults/` | faults special to the slice, planted by sign-off (`[[fault]]`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the flow by stage on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations of release 1.0 (`are_slice`) and release 1.1 (`are_slice_eco`), their common part, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
