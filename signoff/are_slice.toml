include = ["signoff/are_slice.limits.toml", "signoff/are_slice.common.toml"]
design = "design.json"
patience = 4

# modes: the standard grade's func SDC (clk at 853 ps) and the shift SDC
[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

[files]
synth = "build/flow/results/asap7/are_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/flow/results/asap7/are_slice/base/6_final.gds"

# faults of this design: a crossing synchronizer cut to one stage, the LFSR feedback and the seed
# order changed, two lanes reading each other's stored sums, a block-state clock gate that no
# longer opens on a wipe, release 1.0's requantizer, which flags an error block zero, and
# release 2.0's ring node
[[fault]]
patch = "tests/faults/load_request_one_stage.patch"
build = "make synth NUM_CORES=2 && cp build/flow/results/asap7/are_slice/base/1_synth.odb build/flow/results/asap7/are_slice/base/6_final.odb"
fails = "crossings:synchroniser/u_ring_node.u_cfg_cdc.load_request"
release = true

[[fault]]
patch = "tests/faults/lfsr_feedback.patch"
fails = "bench:run/test=workload_bf16"

[[fault]]
patch = "tests/faults/lfsr_seed_order.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/lane_read_swap.patch"
fails = "bench:run/test=same_slot"

[[fault]]
patch = "tests/faults/block_state_wipe.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/zero_flag_on_error.patch"
fails = "bench:run/test=error_zero"

# release 2.0's ring node, which refuses a read of REVISION
[[fault]]
patch = "tests/faults/revision_removed.patch"
fails = "bench:run/test=ring"

# hand-off views, written by make views-update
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
