# Loading factor ECO

include = "signoff/helicon_bf.limits.toml"
name = "helicon_bf_eco"
design = "design.json"

# Run in the patched copy (make eco-signoff-run), whose design.json, RTL and bench carry the
# change. make eco-stage copies the changed layout into the copy's build and links the release
# layout there, so that a fault run can rebuild the changed layout in its own copy.
[vars]
start = "build/start"
layout = "build/helicon_bf_eco"

# the changed layout, and the patched RTL as synthesized in the copy
[files]
synth = "build/helicon_bf/synth/helicon_bf.v"
def = "$layout/final/helicon_bf.def"
gds = "$layout/final/helicon_bf.gds"

# Metal-only change on the release 1.2 layout. The change reroutes nine nets (seven whose pins it
# changes and two that the router moved aside), with wires and vias on M2 to M7 and V1 to V6, so
# those layers are free. M1 is free too, although the router draws no M1 wire, because each new
# VIA12 on a cell pin has its lower enclosure on M1. The other layers are frozen:
#   V7   holds only the grid's vias from the M7 straps to the M8 mesh, since signals stop at M7
#   M8   holds only the supply mesh
#   V8   holds only the grid's vias between the M8 and M9 meshes
#   M9   holds only the top supply mesh, where the bumps land
#   V9   holds no shape in the block
#   Pad  holds no shape in the block
[frozen]
start = "$start/final/helicon_bf.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the damaged loading factor change after tape-out, made with two spare cells in the metal layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change must route seven nets: two new ones, the three that gain a load, the reset net that
# loses five and the tie net that loses four. Allow the router one neighbour moved aside for each.
[[goal]]
figure = "nets_rerouted"
max = 14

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

# Feed points at the chip's bumps, as the integration notes place an instance: each rail on a
# 40 um grid, VDD from (8.16, 28.0) and VSS from (23.16, 8.0), every bump on the block taken
[power]
sources.VDD = [["M9", 8.16, 28.0], ["M9", 8.16, 68.0], ["M9", 8.16, 108.0], ["M9", 48.16, 28.0], ["M9", 48.16, 68.0], ["M9", 48.16, 108.0], ["M9", 88.16, 28.0], ["M9", 88.16, 68.0], ["M9", 88.16, 108.0], ["M9", 128.16, 28.0], ["M9", 128.16, 68.0], ["M9", 128.16, 108.0], ["M9", 168.16, 28.0], ["M9", 168.16, 68.0], ["M9", 168.16, 108.0], ["M9", 208.16, 28.0], ["M9", 208.16, 68.0], ["M9", 208.16, 108.0]]
sources.VSS = [["M9", 23.16, 8.0], ["M9", 23.16, 48.0], ["M9", 23.16, 88.0], ["M9", 23.16, 128.0], ["M9", 63.16, 8.0], ["M9", 63.16, 48.0], ["M9", 63.16, 88.0], ["M9", 63.16, 128.0], ["M9", 103.16, 8.0], ["M9", 103.16, 48.0], ["M9", 103.16, 88.0], ["M9", 103.16, 128.0], ["M9", 143.16, 8.0], ["M9", 143.16, 48.0], ["M9", 143.16, 88.0], ["M9", 143.16, 128.0], ["M9", 183.16, 8.0], ["M9", 183.16, 48.0], ["M9", 183.16, 88.0], ["M9", 183.16, 128.0]]

# The fault runs of the release configuration are left out. They damage the hand-off views and
# the spare cells under build/helicon_bf, which the copy does not have, and test the project's own
# checks, which the change leaves as they were. The faults below are the change's own. The first
# two rebuild the changed layout in the fault's copy with a damaged change stage, whose own cell
# check then only warns.
[[fault]]
name = "new_cell_for_spare"
patch = "tests/faults/eco_new_cell.patch"
build = "make eco-layout eco-gds ECO_START_BUILD=build/start PNR_THREADS=4"
fails = "frozen:base_layers"
needs = ["build/start/final/helicon_bf.odb", "build/start/final/helicon_bf.def",
         "build/start/final/helicon_bf.gds", "build/start/final/scan_chains.tsv"]

[[fault]]
name = "resized_rewired_cell"
patch = "tests/faults/eco_resized_cell.patch"
build = "make eco-layout eco-gds ECO_START_BUILD=build/start PNR_THREADS=4"
fails = "frozen:base_layers"
needs = ["build/start/final/helicon_bf.odb", "build/start/final/helicon_bf.def",
         "build/start/final/helicon_bf.gds", "build/start/final/scan_chains.tsv"]

# The copy without the RTL part of the change, against the patched model's cases
[[fault]]
name = "rtl_patch_left_out"
build = "patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -i eco/patches/01-rtl.diff"
fails = "bench:run/test=eps"

# Power on the workload at TT, the bound of release 1.1
[[goal]]
figure = "power_mw"
max = 100
