include = "signoff/context_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/context_engine/synth.v"
odb = "build/context_engine/final.odb"
gds = "build/context_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/context_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "simd_slice"
lef = "build/simd_slice/views/simd_slice.lef"
gds = "build/simd_slice/final.gds"
lib = { slow = "build/simd_slice/views/simd_slice_SS.lib", fast = "build/simd_slice/views/simd_slice_FF.lib", typical = "build/simd_slice/views/simd_slice_TT.lib" }
