include = "signoff/are_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/are_slice/base/1_synth.v"
odb = "build/flow/results/asap7/are_slice/base/6_final.odb"
gds = "build/flow/results/asap7/are_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"
