# Top level: the engine with its four SIMD partitions.
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own planned 17,000

[limits]
ir_drop_pct = 2.0              # 2% of the 3% per-rail budget; each partition holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register file, one interface per SIMD on the south edge
[[timing.port]]
name = "rf*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memory channel, north edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# LDS, east edge
[[timing.port]]
name = "lds_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scalar, state, trap command and vector memory notifications, west edge
[[timing.port]]
name = ["sgpr_*", "state_*", "trap_*", "vmem_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring, west edge, on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Resets, scan and clocks in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Trap-buffer write throughput: wave64 with 128 VGPRs, one SIMD saving alone
[[goal]]
figure = "bench_vgpr_save_cycles"
max = 1120

# Outline at RTL freeze: four partitions along the south edge, the west and east columns and the north band, 1,057.3 x 192.0 um
[[goal]]
figure = "die_area_um2"
max = 203000
