include = "signoff/helicon_bf.limits.toml"
design = "design.json"

[files]
synth = "build/helicon_bf/synth/helicon_bf.v"
def = "build/helicon_bf/final/helicon_bf.def"
gds = "build/helicon_bf/final/helicon_bf.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/helicon_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helicon_bf_shift.sdc"]

# Port drivers and loads, and the scan ports' budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to the block and enters only the reset synchronizer"

# Feed points at the chip's bumps, 40 um apart on the M9 straps, VSS half a pitch from VDD
[power]
sources.VDD = [["M9", 18.16, 20.0], ["M9", 18.16, 60.0], ["M9", 18.16, 100.0], ["M9", 58.16, 20.0], ["M9", 58.16, 60.0], ["M9", 58.16, 100.0], ["M9", 98.16, 20.0], ["M9", 98.16, 60.0], ["M9", 98.16, 100.0], ["M9", 138.16, 20.0], ["M9", 138.16, 60.0], ["M9", 138.16, 100.0], ["M9", 178.16, 20.0], ["M9", 178.16, 60.0], ["M9", 178.16, 100.0]]
sources.VSS = [["M9", 43.16, 40.0], ["M9", 43.16, 80.0], ["M9", 43.16, 120.0], ["M9", 83.16, 40.0], ["M9", 83.16, 80.0], ["M9", 83.16, 120.0], ["M9", 123.16, 40.0], ["M9", 123.16, 80.0], ["M9", 123.16, 120.0], ["M9", 163.16, 40.0], ["M9", 163.16, 80.0], ["M9", 163.16, 120.0], ["M9", 203.16, 40.0], ["M9", 203.16, 80.0], ["M9", 203.16, 120.0]]
