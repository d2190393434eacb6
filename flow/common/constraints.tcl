# TIMING CONSTRAINTS
# The flow leaves scan_en free, so that shift paths get hold repair beside the
# functional ones. Sign-off holds it at 0 in the functional mode and leaves it
# free in the shift mode, where it is timed from its port.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
# With scan_en free, functional setup from it would be judged against the
# functional period and the register file budget. It is static in the
# functional mode and has half a shift cycle in the shift mode, so its setup
# is timed only by the shift mode's constraints, in the final report and in
# sign-off.
set_false_path -setup -from [get_ports scan_en]

# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
