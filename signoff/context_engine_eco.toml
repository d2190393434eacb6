include = ["signoff/context_engine.limits.toml", "signoff/context_engine.power.toml"]
name = "context_engine-eco"
design = "designs/context_engine_eco.json"
patience = 3

# The top of the second stepping is the base top's routed database, streamed
# with the partition's layout ECO (make top-stepping-b); the base top is its start.
[vars]
build = "build/context_engine_stepping_b"
slice_build = "build/simd_slice_stepping_b"
base_build = "build/context_engine"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base_build/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO is applied to the partition master only; the top, its cells, clock tree and pins stay as they are"

# The top takes no cell of the ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/context_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "simd_slice"
lef = "$slice_build/views/simd_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/views/simd_slice_SS.lib", fast = "$slice_build/views/simd_slice_FF.lib", typical = "$slice_build/views/simd_slice_TT.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in[0]" = 0, "u_slice0/scan_in[1]" = 0, "u_slice0/scan_in[2]" = 0, "u_slice0/scan_in[3]" = 0, "u_slice1/scan_in[0]" = 0, "u_slice1/scan_in[1]" = 0, "u_slice1/scan_in[2]" = 0, "u_slice1/scan_in[3]" = 0, "u_slice2/scan_in[0]" = 0, "u_slice2/scan_in[1]" = 0, "u_slice2/scan_in[2]" = 0, "u_slice2/scan_in[3]" = 0, "u_slice3/scan_in[0]" = 0, "u_slice3/scan_in[1]" = 0, "u_slice3/scan_in[2]" = 0, "u_slice3/scan_in[3]" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched by location after global placement; the RTL ties scan_out low. The stitching also rewires each partition's scan inputs into the top's chains; with scan_en low the partition's scan multiplexers ignore them (the partition's own equiv and rtl checks, with scan_en held low), so they are held low here as well"

# Address bits that the interface fixes (Interface, port tables)
[[allow]]
what = "constant_output"
names = ["lds_rd_addr[0]", "lds_rd_addr[1]", "lds_rd_addr[2]", "lds_rd_addr[3]", "lds_rd_addr[4]",
         "lds_wr_addr[0]", "lds_wr_addr[1]", "lds_wr_addr[2]", "lds_wr_addr[3]", "lds_wr_addr[4]",
         "mem_rd_addr[0]", "mem_rd_addr[1]", "mem_rd_addr[2]", "mem_rd_addr[3]", "mem_rd_addr[4]", "mem_rd_addr[5]",
         "mem_wr_addr[0]", "mem_wr_addr[1]", "mem_wr_addr[2]", "mem_wr_addr[3]", "mem_wr_addr[4]", "mem_wr_addr[5]"]
reason = "LDS addresses are 32-byte aligned and memory addresses have their low 6 bits zero, as the interface states; these bits are tied low"

[[allow]]
what = "unread_input"
names = ["trap_base[0]", "trap_base[1]", "trap_base[2]", "trap_base[3]", "trap_base[4]", "trap_base[5]",
         "trap_lds_base[0]", "trap_lds_base[1]", "trap_lds_base[2]", "trap_lds_base[3]", "trap_lds_base[4]", "trap_lds_base[5]",
         "trap_lds_size[0]", "trap_lds_size[1]", "trap_lds_size[2]", "trap_lds_size[3]", "trap_lds_size[4]", "trap_lds_size[5]"]
reason = "the interface has the trap buffer's low 6 address bits ignored, the LDS base 64-byte aligned and the LDS size a multiple of 64, so these bits are not read"

# Ring node handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg"]
reason = "request and acknowledge of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_index[*]_reg", "u_ring_node.hold_write_reg", "u_ring_node.hold_data[*]_reg"]
reason = "ring-side access held still while the request is high; the core side loads from it only on accept, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_holding[*]_reg"]
reason = "core-side result held still while the acknowledge is high; the ring side sends it only once the synchronized acknowledge is high"
