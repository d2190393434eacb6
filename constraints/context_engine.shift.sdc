# BUDGETS
set core_period 10000
set ring_period 10000
set setup_uncertainty 27
set hold_uncertainty 8
set port_budget 5000
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk ring_clk}]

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
# The LDS and collector SRAMs ship a typical view only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# DESIGN RULES
# The partition views carry no transition limit on their pins, so the kit's
# 320 ps is set on the whole design. Repair then buffers the long nets into
# the partitions as it does those between cells.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# RING CLOCK PORTS
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_node_id* ring_rst_n scan_in[16]}]
set ring_outputs [get_ports -filter "direction == output" {ring_out_* scan_out[16]}]
set_input_delay {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CORE CLOCK PORTS
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $ring_inputs $port] < 0} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $ring_outputs $port] < 0} { lappend core_outputs $port }
}
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CROSSINGS BETWEEN CORE AND RING
# Held registers that are read only after a two-flop synchronizer: no hold check,
# and a bound of one core period on the skew between their bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks is meaningless, see the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
