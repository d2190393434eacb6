# FOUR CHAINS
# One serpentine over 10 um columns, west to east, cut into four equal chains
# from scan_in[i] to scan_out[i].
set flops [serpentine [scan_flops] 10.0]
set length [expr {int(ceil([llength $flops] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set piece [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  stitch_chain [port_net "scan_in\[$chain\]"] $piece [find_port "scan_out\[$chain\]"]
  puts "scan chain $chain: [llength $piece] flops"
}
puts "unloaded drivers removed: [remove_dangling_drivers]"
