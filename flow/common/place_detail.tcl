source flow/common/load.tcl
read_db $build/global.odb
source flow/common/constraints.tcl
source flow/common/mirror.tcl

# SCAN ENABLE
# The enable reaches every scan flop. Grouped by place before the repair,
# which otherwise rebuilds a Steiner tree over all its pins at every step.
source flow/common/scan.tcl
puts "scan enable groups: [buffer_enable scan_en 48 BUFx4_ASAP7_75t_L]"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL REPAIR
# Repair buffers on long top nets can land over a partition, up to 45 um from
# the nearest row, so legalization may move a cell up to 250 rows.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {600 250}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 -max_passes $::env(REPAIR_PASSES)
detailed_placement -max_displacement {600 250}
puts "mirror: [mirror_cells]"
global_connect
check_placement

write_db $build/placed.odb
