source flow/common/load.tcl
source flow/common/views.tcl

# NETLIST
read_verilog $build/synth.v
link_design $design

# SCAN FLOPS
source flow/common/scan.tcl
puts "scan flops: [swap_scan_flops scan_en]"

# CORE SIZE
# Cells and macros fill 52% of the core once routed, so the synthesized cell
# area is grown by what repair, taps, the clock tree and hold buffers added in
# the routed run simd_slice_route_5 (1.24 times), with a little to spare. The
# core is 2.5 times as wide as it is tall, and never narrower than the macro
# row: two facing pairs with their 12 um channels and the 60 um between them.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $utilization}]
set macro_width 33.25
set channel 12.0
set centre 60.0
set row_length [expr {4 * $macro_width + 2 * $channel + $centre}]
set width [expr {max(sqrt($core_area * 2.5), $row_length)}]
set site_width 0.054
set row_height 0.27
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
set margin 1.08
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
