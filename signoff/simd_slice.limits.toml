# Partition: one per SIMD, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000

[limits]
ir_drop_pct = 1.0              # 1% of the 3% per-rail budget; the top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the 52% utilization core (221.62 x 88.83 um) with its 1.08 um margin, 223.78 x 90.99 um
[[goal]]
figure = "die_area_um2"
max = 20400
