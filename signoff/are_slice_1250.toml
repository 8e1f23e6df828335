# The 1250 MHz grade: the same database as signoff/are_slice.toml, timed with clk at 800 ps.
# The bench runs at the standard period (design_1250.json), since at 800 ps the 4 ns ring
# clock is exactly five clk periods and a crossing would be simulated at one phase only.
include = ["signoff/are_slice_1250.limits.toml", "signoff/are_slice.common.toml"]
design = "design_1250.json"
patience = 4

# modes: the 1250 grade's func SDC (clk at 800 ps) and the shift SDC, which both grades share
[[mode]]
name = "func"
sdc = ["constraints/are_slice_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

# power at this grade's activity: the workload run with clk at 800 ps, ahead of the standard
# period that sign-off appends for every run
[power]
workload = "test=workload_bf16 +period_ns=0.800"

[files]
synth = "build/flow/results/asap7/are_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/flow/results/asap7/are_slice/base/6_final.gds"

# hand-off views of both grades, written by make views-update
[[rebuilt]]
committed = "views/are_slice.lef"
built = "build/views/are_slice.lef"

[[rebuilt]]
committed = "views/are_slice_*.lib"
built = "build/views/are_slice_*.lib"

[[rebuilt]]
committed = "views/are_slice.sdc"
built = "build/views/are_slice.sdc"

[[rebuilt]]
committed = "views/are_slice_shift.sdc"
built = "build/views/are_slice_shift.sdc"

[[rebuilt]]
committed = "views/are_slice_1250.sdc"
built = "build/views/are_slice_1250.sdc"

[[rebuilt]]
committed = "views/are_slice_1250_shift.sdc"
built = "build/views/are_slice_1250_shift.sdc"

[[rebuilt]]
committed = "views/are_slice.scan_chains.txt"
built = "build/views/are_slice.scan_chains.txt"

[[rebuilt]]
committed = "views/are_slice.spares.txt"
built = "build/views/are_slice.spares.txt"

[[rebuilt]]
committed = "views/are_slice.base_fingerprint.txt"
built = "build/views/are_slice.base_fingerprint.txt"
