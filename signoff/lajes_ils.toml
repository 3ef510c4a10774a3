include = "signoff/lajes_ils.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lajes_ils/synth/lajes_ils.v"
odb = "build/lajes_ils/final/lajes_ils.odb"
gds = "build/lajes_ils/final/lajes_ils.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lajes_ils.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lajes_ils.shift.sdc"]

# Top memories
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# Partition memories, simulated inside the partition's RTL
[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# Hardened partition
[[macro]]
name = "ils_slice"
lef = "build/ils_slice/views/ils_slice.lef"
gds = "build/ils_slice/views/ils_slice.gds"
lib = { slow = "build/ils_slice/views/ils_slice_ss.lib", typical = "build/ils_slice/views/ils_slice_tt.lib", fast = "build/ils_slice/views/ils_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
