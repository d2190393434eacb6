name,figure,value
simd_slice,bench_vgpr_save_cycles,1102
simd_slice,cell_area_um2,3866.31
simd_slice,core_area_um2,19686.1
simd_slice,die_area_um2,20361.4
simd_slice,excepted_endpoints,0
simd_slice,exceptions,2
simd_slice,hold_slack_ns,0.008032
simd_slice,period_ns,0.909
simd_slice,power_mw,35.8436
simd_slice,setup_slack_ns,0.040369
simd_slice,synth_cells,22767
simd_slice,timed_endpoints,20080
simd_slice,wire_length_um,327706
