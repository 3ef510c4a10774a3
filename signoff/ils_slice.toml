include = "signoff/ils_slice.limits.toml"
design = "designs/ils_slice.json"
patience = 2

[files]
synth = "build/ils_slice/synth/ils_slice.v"
odb = "build/ils_slice/final/ils_slice.odb"
gds = "build/ils_slice/final/ils_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ils_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ils_slice.shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
