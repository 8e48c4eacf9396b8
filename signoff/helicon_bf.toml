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

# The project's own case on the bench: a line length with the top bit of its field set
[[extra_bench]]
top = "helicon_bf_tb"
files = ["tb/helicon_bf_tb.sv"]
plusargs = ["+test=range +case=long"]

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

# Feed points at the chip's bumps, as the integration notes place an instance: each rail on a
# 40 um grid, VDD from (8.16, 28.0) and VSS from (23.16, 8.0), every bump on the block taken
[power]
sources.VDD = [["M9", 8.16, 28.0], ["M9", 8.16, 68.0], ["M9", 8.16, 108.0], ["M9", 48.16, 28.0], ["M9", 48.16, 68.0], ["M9", 48.16, 108.0], ["M9", 88.16, 28.0], ["M9", 88.16, 68.0], ["M9", 88.16, 108.0], ["M9", 128.16, 28.0], ["M9", 128.16, 68.0], ["M9", 128.16, 108.0], ["M9", 168.16, 28.0], ["M9", 168.16, 68.0], ["M9", 168.16, 108.0], ["M9", 208.16, 28.0], ["M9", 208.16, 68.0], ["M9", 208.16, 108.0]]
sources.VSS = [["M9", 23.16, 8.0], ["M9", 23.16, 48.0], ["M9", 23.16, 88.0], ["M9", 23.16, 128.0], ["M9", 63.16, 8.0], ["M9", 63.16, 48.0], ["M9", 63.16, 88.0], ["M9", 63.16, 128.0], ["M9", 103.16, 8.0], ["M9", 103.16, 48.0], ["M9", 103.16, 88.0], ["M9", 103.16, 128.0], ["M9", 143.16, 8.0], ["M9", 143.16, 48.0], ["M9", 143.16, 88.0], ["M9", 143.16, 128.0], ["M9", 183.16, 8.0], ["M9", 183.16, 48.0], ["M9", 183.16, 88.0], ["M9", 183.16, 128.0]]

# Hand-off views, each damaged in the copy's build
[[fault]]
name = "covered_reserved_track"
build = "python3 tests/faults/damage_abstract.py reserved_track"
command = "make check_lef_tracks"
says = "reserved M7 tracks are covered"
needs = ["build/helicon_bf/handoff/helicon_bf.lef"]

[[fault]]
name = "implant_in_abstract"
build = "python3 tests/faults/damage_abstract.py implant_layer"
command = "make check_lef_tracks"
says = "layers that an abstract does not carry (LVTN)"
needs = ["build/helicon_bf/handoff/helicon_bf.lef"]

[[fault]]
name = "blocked_pin_access"
build = "python3 tests/faults/damage_abstract.py pin_access"
command = "make check_lef_tracks"
says = "1 of 232 pins without free access from the die edge"
needs = ["build/helicon_bf/handoff/helicon_bf.lef"]

[[fault]]
name = "slow_model_as_fast"
build = "python3 tests/faults/swap_corner_liberty.py"
command = "make check_liberty_ports LIBERTY_CORNERS=FF"
says = "port slacks differ by more than"
needs = ["build/helicon_bf/handoff/helicon_bf.lef", "build/helicon_bf/handoff/helicon_bf.v",
         "build/helicon_bf/handoff/helicon_bf_FF.spef"]

[[fault]]
name = "filler_in_timing_netlist"
build = "python3 tests/faults/leave_filler.py"
command = "make check_flat_timing FLAT_CORNERS=SS"
says = "have no Liberty cell and stay black boxes"
needs = ["build/helicon_bf/handoff/helicon_bf.v", "build/helicon_bf/handoff/helicon_bf_SS.spef"]

# The hand-off's LVS netlist with two pins of one cell swapped
[[fault]]
name = "swapped_lvs_pins"
build = "python3 tests/faults/swap_lvs_pins.py"
command = "make check_lvs_netlist"
says = "2 differences between the netlist and the layout: pin on a different net 2"
needs = ["build/helicon_bf/final/helicon_bf.def", "build/helicon_bf/handoff/helicon_bf_lvs.v"]

# An enabled register bank that loads through its own multiplexer, resynthesized
[[fault]]
name = "enabled_bank_without_gate"
patch = "tests/faults/gating_mux.diff"
build = "make synth SYNTH_THREADS=4"
command = "make check_gating"
says = "FAIL u_convert.delta"

# The configuration beat's line length without the top bit of its field, caught by the
# project's own run of the bench
[[fault]]
name = "length_top_bit"
patch = "tests/faults/length_top_bit.diff"
command = "make extra-bench"
says = "output 5 of case long is"

# Spare cells, one cluster taken out of the final layout
[[fault]]
name = "missing_spare_cluster"
build = "python3 tests/faults/remove_spare_cluster.py"
command = "make check_spares"
says = "farther than 40.0 um from some logic"
needs = ["build/helicon_bf/final/helicon_bf.def"]

# Power on the workload at TT, from the specification's estimate with the pipeline stages gated
# (Pipeline gating), 5 mW above it
[[goal]]
figure = "power_mw"
max = 85
