source flow/common/load.tcl
read_db $::env(VIEW_ODB)
source flow/common/constraints.tcl

# NET NAMES
# Port buffering can leave a port's old name on an inner net, which
# write_verilog would join to the port, and sta reads the SPEF nodes of a net
# named as an instance as that instance's pins. Such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {($port ne "NULL" && [$port getNet] ne $net) || [$block findInst $name] ne "NULL"} { $net rename ${name}_inner }
}

set out $::env(VIEW_OUT)
file mkdir [file dirname $out]
write_verilog $out.v
puts "netlist of $::env(VIEW_ODB): $out.v"

# PLACEMENT ESTIMATE
# For a level that is not routed yet. Clock nets get estimates only once the
# clocks are propagated.
if {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) eq "1"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $out.spef
  puts "placement estimate of its parasitics: $out.spef"
}
