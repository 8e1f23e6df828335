include = ["signoff/are_slice_eco.limits.toml", "signoff/are_slice.common.toml"]
design = "eco/design.json"
patience = 4

# modes: the standard grade's func SDC (clk at 853 ps) and the shift SDC
[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

[files]
synth = "build/eco/flow/results/asap7/are_slice/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/eco/flow/results/asap7/are_slice/base/6_final.gds"

# Release 2.0's final database is the start. The REVISION register is made from its spare cells
# and new metal on M1 to M7, so every cell, place, clock branch and base layer stays, as do the
# supply mesh on M8 and M9, the pins and the outline.
[frozen]
start = "build/flow/results/asap7/are_slice/base/6_final.odb"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 2.1 is a metal-only ECO on release 2.0's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that eco/revision_map.txt changes: 8 tapped, 3 cut, 12 new and the tie nets of the
# 3 groups used. make check-eco-map holds this bound to the mapping's net lines.
[[goal]]
figure = "nets_rerouted"
max = 26

# hand-off views of release 2.1, written by make eco-views-update; the base fingerprint must
# stay release 2.0's
[[rebuilt]]
committed = "views/2.1/are_slice.lef"
built = "build/eco/views/are_slice.lef"

[[rebuilt]]
committed = "views/2.1/are_slice_*.lib"
built = "build/eco/views/are_slice_*.lib"

[[rebuilt]]
committed = "views/2.1/are_slice.sdc"
built = "build/eco/views/are_slice.sdc"

[[rebuilt]]
committed = "views/2.1/are_slice_shift.sdc"
built = "build/eco/views/are_slice_shift.sdc"

[[rebuilt]]
committed = "views/2.1/are_slice.scan_chains.txt"
built = "build/eco/views/are_slice.scan_chains.txt"

[[rebuilt]]
committed = "views/2.1/are_slice.spares.txt"
built = "build/eco/views/are_slice.spares.txt"

[[rebuilt]]
committed = "views/are_slice.base_fingerprint.txt"
built = "build/eco/views/are_slice.base_fingerprint.txt"

# Release 2.0's ring node, which refuses a read of REVISION, must fail the ring case. The patch
# is applied inside the patched copy, since build/ may be a link that patch will not follow.
[[fault]]
name = "revision_removed"
build = "patch -d build/eco/patched -p1 -s -f < tests/faults/revision_removed.patch"
fails = "bench:run/test=ring"
