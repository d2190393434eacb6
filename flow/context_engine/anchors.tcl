# UNIT ANCHORS
# The flops of each register slice are spread over the lower half of the band
# right above its partition, those of the LDS staging over the east column
# above its SRAMs, and the other units as below. Their logic follows them in
# global placement. The reset distribution flops stay free to settle
# between their ends.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
source flow/context_engine/outline.tcl
set band_y [expr {$core_y1 - $band}]
set band_middle [expr {$band_y + ($band_rows / 2) * $row_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "simd_slice"} continue
  set box [$inst getBBox]
  set simd [string index [$inst getName] end]
  set placed [anchor_flops [list "g_port\[$simd\]."] [expr {[$box xMin] / 1000.0}] $band_y \
    [expr {[$box xMax] / 1000.0}] $band_middle]
  puts "register slice $simd: $placed flops"
}

# The control flops of the write arbiter, restore distributor and address
# generation stand in the centre of the band's upper half, under the memory
# channel pins. Each stream's ready then leaves the arbiter from there, and
# the logic that meets it stays at the stream's source. Their data registers
# stay free, so that each bit's multiplexer gathers beside its pin; anchored
# in name order, the six holding registers of one bit stood up to 400 um
# apart.
set centre [expr {($core_x0 + $core_x1) / 2}]
set band_control {
  u_write_arbiter.stream_ready u_write_arbiter.slot u_write_arbiter.last_slot u_write_arbiter.hold_valid
  u_write_arbiter.beat_ u_write_arbiter.u_write_skid.in_ready u_write_arbiter.u_write_skid.out_valid
  u_write_arbiter.u_write_skid.spare_valid u_restore_distributor.word_valid u_restore_distributor.high_phase
  u_restore_distributor.spare_valid u_restore_distributor.spare_id u_restore_distributor.beat_held
  u_restore_distributor.beat_stream partition_relay_ u_address.last_issue u_address.remaining
  u_address.collector_credit u_address.lds_credit u_address.partition_credit u_address.u_read_skid.in_ready
  u_address.u_read_skid.out_valid u_address.u_read_skid.spare_valid
}
puts "band centre: [anchor_flops $band_control [expr {$centre - 40.0}] $band_middle [expr {$centre + 40.0}] $core_y1] flops"

# The LDS relay stands halfway between trap control and the LDS staging,
# beside address generation, except for the busy and done flags, which stand
# at trap control.
puts "LDS relay, west: [anchor_flops {lds_relay_busy lds_relay_done} [expr {$core_x0 + 20.0}] $band_y \
  [expr {$core_x0 + 30.0}] $core_y1] flops"
puts "LDS relay: [anchor_flops {lds_relay_} [expr {$centre - 10.0}] $band_y [expr {$centre + 10.0}] $core_y1] flops"

# The notifications' second stage stands 400 um east of their input flops,
# about as far from the farthest partition's pins.
puts "notification stage: [anchor_flops {u_notify.slice_} 380.0 $band_y 420.0 $core_y1] flops"

set east_x [expr {$core_x1 - 105.0}]
set sram_top [expr {$core_y0 + 84.0 + 2.0}]
puts "LDS staging: [anchor_flops {u_lds_staging.} $east_x $sram_top $core_x1 $core_y1] flops"

# The collector's flops stand in the upper half of the band's west end, east
# of its SRAM's pin side. Held to the
# 30 um column, its two word registers took the column's whole height, and
# global routing ran out of vertical tracks there. Trap control fills the
# upper part of the column, nearer the band that its commands cross, and the
# ring node the rest.
set west_x1 [expr {$core_x0 + 30.0}]
set west_split [expr {$core_y0 + 45.0}]
puts "collector: [anchor_flops {u_state_collector.} [expr {$core_x0 + 18.0}] $band_middle [expr {$core_x0 + 140.0}] $core_y1] flops"
puts "west column: [anchor_flops {u_trap_control.} $core_x0 $west_split $west_x1 $core_y1] flops"
puts "ring node: [anchor_flops {u_ring_node.} $core_x0 $core_y0 $west_x1 $west_split] flops"
