# Drivers stay out of the model, see the partition's constraints.
set ::timing_model 1
source flow/common/load.tcl
read_db $build/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# TRIAL CLOCK TREE
# Unbuffered, each clock gate drives hundreds of flops and the view would
# carry 650 ps of clock tree path and 570 fF on the clock pin. A trial tree,
# not kept, gives the view the insertion and pin load of a built tree.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# TIMING VIEW, ONE CORNER
estimate_parasitics -placement
file mkdir $build/model
set view $build/model/${design}_$::env(CORNER).lib
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $view

# Plain brackets on bus bits, so the reader groups them into the buses that
# the netlist connects.
set file [open $view]
set text [string map {\\[ [ \\] ]} [read $file]]
close $file
set file [open $view w]
puts -nonewline $file $text
close $file
