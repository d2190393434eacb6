source flow/common/load.tcl
read_db $build/pdn.odb
source flow/common/constraints.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# PORT FLOPS
source flow/common/port_flops.tcl
puts "port flops placed at their pins: [place_port_flops]"
source flow/context_engine/anchors.tcl

# FIRST PLACEMENT
# Wirelength only, to give the flops a place for the chains.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/common/scan.tcl
source flow/context_engine/scan_chains.tcl

# SCAN ENABLE AND RESET TREES
# The timing-driven placement repairs the design in the background. With
# scan_en on 12,000 pins that repair stood still for over ten minutes, so
# its loads are grouped first. The top's reset reaches thousands of flops
# across the whole block through a tree of buffers and inverters that
# synthesis built without places. Placed, that tree took a 1 mm detour
# (from 225 um out to 860 um and back to the west column), so such trees
# are rebuilt by place.
puts "scan enable groups: [buffer_enable scan_en 48 BUFx4_ASAP7_75t_L]"
source flow/context_engine/spread.tcl
puts "trees rebuilt by place: [spread_high_fanout_nets 20 1]"

# GLOBAL PLACEMENT
set drivers [list -routability_driven]
if {$::env(TIMING_DRIVEN)} { lappend drivers -timing_driven }
global_placement -skip_initial_place {*}$drivers \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
release_port_flops
global_connect

write_db $build/global.odb
