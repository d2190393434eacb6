include = "signoff/simd_slice.limits.toml"
name = "simd_slice-eco"
design = "designs/simd_slice_eco.json"

# The second stepping's layout is the base partition's routed database with the
# ECO applied (make slice-stepping-b), built in a folder of its own; the base
# database is its start, and make eco-slice-synth gives the netlist it is held to.
[vars]
build = "build/simd_slice_stepping_b"
base_build = "build/simd_slice"
synth_build = "build/simd_slice_eco"

[files]
synth = "$synth_build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the save-issue decision and the staging read-out of the partition master; its ports, pins and outline stay as the top placed them"

# ECO budget: at most 150 cells added and 2% of the placed cells moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0

[[mode]]
name = "func"
sdc = ["constraints/simd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/models/fakeram7_64x256.sv"]

# The bench stands at the top, whose own SRAMs need their models here.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

# The partition on its own, with the bench standing in for the top.
[[extra_bench]]
top = "simd_slice_tb"
files = ["build/eco/tb/simd_slice_tb.sv"]
plusargs = ["+test=restore", "+test=save"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched by location after global placement; the RTL ties scan_out low"

# Port budgets of the partition, as in the base revision (Port budgets)
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
