include = ["signoff/are_slice.limits.toml", "signoff/are_slice.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/are_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/flow/results/asap7/are_slice/base/6_final.gds"

# faults of this design: a crossing synchronizer cut to one stage, the LFSR feedback and the seed
# order changed, two lanes reading each other's stored sums, and a block-state clock gate that no
# longer opens on a wipe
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
