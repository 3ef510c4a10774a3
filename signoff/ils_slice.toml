include = "signoff/ils_slice.limits.toml"
design = "designs/ils_slice.json"
patience = 2

[files]
synth = "build/ils_slice/synth.v"
odb = "build/ils_slice/final.odb"
gds = "build/ils_slice/final.gds"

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

# Memories of the top, which the bench around the partition needs
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# Partition bench: replays held behind a full result queue, one-cycle resets and a returned miss credit
[[extra_bench]]
top = "ils_slice_tb"
files = ["tb/ils_slice_tb.sv"]
inc = ["rtl"]
plusargs = ["+test=replay_wait", "+test=short_reset", "+test=miss_credit"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Port budgets, from the top's split of each boundary path
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"
