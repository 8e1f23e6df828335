include = ["signoff/are_slice_eco.limits.toml", "signoff/are_slice.common.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/are_slice/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/eco/flow/results/asap7/are_slice/base/6_final.gds"

# Release 1.0's final database is the start. Ports, pin shapes, pin order and the outline stay, so
# the top's floorplan and routing stand. Placement and the clock tree stay, because the change
# adds no register and moves no cell. M8 and M9 carry only the supply mesh, which the change
# leaves alone. The netlist and logic change by design, the base layers take the new cells, since
# release 1.0 has no spare cells, and M1 to M7 are rerouted around them.
[frozen]
start = "build/flow/results/asap7/are_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database"

# The ECO adds one gate and moves, removes and resizes nothing. Its one run rerouted 641 nets:
# the 58 that flow/eco_function.tcl chose and the neighbours that the detailed router rewired.
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 641

# hand-off views, written by make views-update
[[rebuilt]]
committed = "views/are_slice.lef"
built = "build/eco/views/are_slice.lef"

[[rebuilt]]
committed = "views/are_slice_*.lib"
built = "build/eco/views/are_slice_*.lib"

[[rebuilt]]
committed = "views/are_slice.sdc"
built = "build/eco/views/are_slice.sdc"

[[rebuilt]]
committed = "views/are_slice.scan_chains.txt"
built = "build/eco/views/are_slice.scan_chains.txt"

# Release 1.0's requantizer, which also flags an error block zero, must fail the new case. The
# patch is applied inside the patched copy, since build/ may be a link that patch will not follow.
[[fault]]
name = "zero_flag_on_error"
build = "patch -d build/eco/patched -p1 -s -f < tests/faults/zero_flag_on_error.patch"
fails = "bench:run/test=error_zero"
