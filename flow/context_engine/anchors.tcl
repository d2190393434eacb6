# UNIT ANCHORS
# The flops of each register slice are spread over the lower half of the band
# right above its partition, those of the LDS staging over the east column
# above its SRAMs, and those of the collector, trap control and ring node over the west
# column. Their logic follows them in global placement. The notification
# retiming flops and the reset distribution flops stay free to settle between
# their ends.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set band_y [expr {$core_y1 - 148 * 0.27}]
set band_middle [expr {$band_y + 74 * 0.27}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "simd_slice"} continue
  set box [$inst getBBox]
  set simd [string index [$inst getName] end]
  set placed [anchor_flops [list "g_port\[$simd\]."] [expr {[$box xMin] / 1000.0}] $band_y \
    [expr {[$box xMax] / 1000.0}] $band_middle]
  puts "register slice $simd: $placed flops"
}

set east_x [expr {$core_x1 - 105.0}]
set sram_top [expr {$core_y0 + 84.0 + 2.0}]
puts "LDS staging: [anchor_flops {u_lds_staging.} $east_x $sram_top $core_x1 $core_y1] flops"
puts "west column: [anchor_flops {u_state_collector. u_trap_control. u_ring_node.} \
  $core_x0 $core_y0 [expr {$core_x0 + 30.0}] $core_y1] flops"
