# RING CHAIN
# Chain 16 holds the ring_clk flops, found by tracing the ring clock through
# buffers and clock gates.
set block [ord::get_db_block]
set ring_flops {}
set nets [list [[find_port ring_clk] getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend ring_flops $inst
    } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
stitch_chain [port_net "scan_in\[16\]"] [serpentine $ring_flops 10.0] [find_port "scan_out\[16\]"]
puts "scan chain 16: [llength $ring_flops] flops"

# CORE CHAINS
# The core flops, in a serpentine from west to east, are cut into 16 segments.
# Segment 4i+j runs from scan_in[4i+j] into chain j of partition i, whose own
# scan_out[j] already drives scan_out[4i+j], so each segment lies west of or
# above its partition.
set core_flops {}
foreach flop [scan_flops] {
  if {$flop ni $ring_flops} { lappend core_flops $flop }
}
set core_flops [serpentine $core_flops 10.0]
set length [expr {int(ceil([llength $core_flops] / 16.0))}]
for {set chain 0} {$chain < 16} {incr chain} {
  set simd [expr {$chain / 4}]
  set partition_chain [expr {$chain % 4}]
  set piece [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set partition [$block findInst u_slice$simd]
  set end [$partition findITerm "scan_in\[$partition_chain\]"]
  if {$end eq "NULL"} { error "u_slice$simd has no scan_in\[$partition_chain\]" }
  stitch_chain [port_net "scan_in\[$chain\]"] $piece $end
  puts "scan chain $chain: [llength $piece] flops, then u_slice$simd chain $partition_chain"
}
puts "unloaded drivers removed: [remove_dangling_drivers]"
