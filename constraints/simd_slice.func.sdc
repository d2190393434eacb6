# BUDGETS
set core_period 909
set setup_uncertainty 27
set hold_uncertainty 8
set rf_budget 610
set north_budget 455
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# MODE
# Scan shift is off in functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The 64x256 SRAM ships a typical view only, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# The block's timing model is written without drivers, because write_timing_model
# would fold the clock driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# REGISTER FILE PORT
set rf_inputs [get_ports {rf_rd_data* rf_rd_busy rf_wr_busy rf_wb_valid rf_wb_wave* rf_wb_vgpr*}]
set rf_outputs [get_ports {rf_rd_valid rf_rd_wave* rf_rd_vgpr* rf_rd_beat* rf_wr_valid rf_wr_wave* rf_wr_vgpr* rf_wr_beat* rf_wr_data* rf_wr_mask*}]
set_input_delay {*}$outside -max $rf_budget $rf_inputs
set_input_delay {*}$outside -min 0 $rf_inputs
set_output_delay {*}$outside -max $rf_budget $rf_outputs
set_output_delay {*}$outside -min 0 $rf_outputs

# COMMAND, NOTIFICATIONS AND STREAMS
set north_inputs [get_ports {cmd_valid cmd_restore cmd_wave* cmd_vgpr_count* cmd_lanes* vmem_issue_* vmem_return_* table_error_clear save_ready restore_valid restore_data*}]
set north_outputs [get_ports {cmd_ready done_valid done_wave* table_error save_valid save_data* save_last restore_ready restore_credit}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# RESET
set_input_delay {*}$outside -max $north_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# SCAN
set_input_delay {*}$outside -max $north_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $north_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
