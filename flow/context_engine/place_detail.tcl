source flow/common/load.tcl
read_db $build/global.odb
source flow/common/constraints.tcl
source flow/common/mirror.tcl

# SCAN ENABLE
# The enable reaches every scan flop. Grouped by place before the repair,
# which otherwise rebuilds a Steiner tree over all its pins at every step.
source flow/common/scan.tcl
if {[llength [[[find_port scan_en] getNet] getITerms]] > 1000} {
  puts "scan enable groups: [buffer_enable scan_en 48 BUFx4_ASAP7_75t_L]"
}

# SPREAD HIGH FANOUT NETS
# The reset's tree, built again by place before the timing-driven global
# placement, is built once more on the final places. The flops stay where
# that placement put them: moved to the centre of its loads, the trap
# command valid left its scan neighbour 500 um behind (run
# context_engine_place_16).
source flow/context_engine/spread.tcl
puts "trees rebuilt by place: [spread_high_fanout_nets 20 0]"

# GATES AT THE FAR END
# A gate that meets a signal from 500 um away was often placed at the far
# end, beside that signal's other loads, with its output running back (the
# collector's stream ready and restore valid, run 8). Such gates join their
# loads. The buffers that the timing-driven placement kept are taken out
# first, since they stand between the gates and their loads; the repair
# below buffers the nets again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(place|wire|load_slew|rebuffer|split)\d+$} [$inst getName]] && [is_repeater $inst]
      && [string match BUF* [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
if {[llength $kept]} { remove_buffers {*}$kept }
puts "placement buffers removed: [llength $kept]"
puts "gates moved to their loads: [pull_gates_to_loads 150 60] [pull_gates_to_loads 150 60]"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL REPAIR
# Repair buffers on long top nets can land over a partition, up to 45 um from
# the nearest row, so legalization may move a cell up to 250 rows. A
# repeater every 150 um at most: left to slew and load alone, the repair
# drove 340 um of the trap command's valid from one buffer (434 ps), and
# setup repair did not rebuild it (run context_engine_place_16).
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement -max_displacement {600 250}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 -max_passes $::env(REPAIR_PASSES)
detailed_placement -max_displacement {600 250}

# LONG WIRES AGAIN
# Setup repair takes out repeaters where it finds them slack, and legalizing
# moves the rest, which left eight wires of over 150 um. One of them, 350 um
# from the arbiter to trap control behind one buffer, failed by 47 ps (run
# context_engine_place_20).
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement -max_displacement {600 250}
puts "mirror: [mirror_cells]"
global_connect
check_placement

write_db $build/placed.odb
