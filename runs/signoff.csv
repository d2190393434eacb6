name,figure,value
context_engine,bench_vgpr_save_cycles,1102
context_engine,cell_area_um2,11731.8
context_engine,core_area_um2,200270
context_engine,die_area_um2,202963
context_engine,excepted_endpoints,634
context_engine,exceptions,9
context_engine,hold_slack_ns,-0.00507
context_engine,max_delays_ns,10.909
context_engine,period_ns,0.909
context_engine,power_mw,208.578
context_engine,setup_slack_ns,-0.017074
context_engine,synth_cells,39501
context_engine,timed_endpoints,79385
context_engine,wire_length_um,2.37836e+06
context_engine-eco,bench_vgpr_save_cycles,1089
context_engine-eco,cell_area_um2,11697.3
context_engine-eco,core_area_um2,200270
context_engine-eco,die_area_um2,202963
context_engine-eco,excepted_endpoints,634
context_engine-eco,exceptions,9
context_engine-eco,hold_slack_ns,-0.003907
context_engine-eco,max_delays_ns,10.909
context_engine-eco,period_ns,0.909
context_engine-eco,power_mw,209.183
context_engine-eco,setup_slack_ns,-0.014391
context_engine-eco,synth_cells,39501
context_engine-eco,timed_endpoints,79385
context_engine-eco,wire_length_um,2.37903e+06
simd_slice,bench_vgpr_save_cycles,1102
simd_slice,cell_area_um2,3866.31
simd_slice,core_area_um2,19686.1
simd_slice,die_area_um2,20361.4
simd_slice,excepted_endpoints,0
simd_slice,exceptions,1
simd_slice,hold_slack_ns,0.008032
simd_slice,period_ns,0.909
simd_slice,power_mw,35.8436
simd_slice,setup_slack_ns,0.040369
simd_slice,synth_cells,22767
simd_slice,timed_endpoints,24162
simd_slice,wire_length_um,327706
simd_slice-eco,bench_vgpr_save_cycles,1089
simd_slice-eco,cell_area_um2,3870
simd_slice-eco,cells_moved_pct,0
simd_slice-eco,core_area_um2,19686.1
simd_slice-eco,die_area_um2,20361.4
simd_slice-eco,excepted_endpoints,0
simd_slice-eco,exceptions,1
simd_slice-eco,hold_slack_ns,0.008114
simd_slice-eco,period_ns,0.909
simd_slice-eco,power_mw,35.9718
simd_slice-eco,setup_slack_ns,0.038746
simd_slice-eco,synth_cells,23238
simd_slice-eco,timed_endpoints,24172
simd_slice-eco,wire_length_um,327886
