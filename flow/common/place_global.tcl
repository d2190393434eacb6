source flow/common/load.tcl
read_db $build/pdn.odb
source flow/common/constraints.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# PORT FLOPS
source flow/common/port_flops.tcl
puts "port flops placed at their pins: [place_port_flops]"
if {[file exists flow/$design/anchors.tcl]} {
  source flow/$design/anchors.tcl
}

# FIRST PLACEMENT
# Wirelength only, to give the flops a place for the chains.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/common/scan.tcl
source flow/$design/scan_chains.tcl

# GLOBAL PLACEMENT
set drivers [list -routability_driven]
if {$::env(TIMING_DRIVEN)} { lappend drivers -timing_driven }
global_placement -skip_initial_place {*}$drivers \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
release_port_flops
global_connect

write_db $build/global.odb
