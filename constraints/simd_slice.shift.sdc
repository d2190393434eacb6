# BUDGETS
set core_period 10000
set setup_uncertainty 27
set hold_uncertainty 8
set port_budget 5000
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# MODE
# Scan shift and capture at the shift clock. scan_en is left free, so that its
# path from the port to every scan flop's scan enable and every clock gate's
# test enable is timed against the port budget below, as are the scan paths
# and, at this period, the functional ones.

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

# EVERY PORT
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
