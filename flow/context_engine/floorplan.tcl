source flow/common/load.tcl
source flow/common/views.tcl

# NETLIST
read_verilog $build/synth.v
link_design $design

# SCAN FLOPS
source flow/common/scan.tcl
puts "scan flops: [swap_scan_flops scan_en]"

# OUTLINE
# Four partitions side by side on a 4 um strip along the south edge, 5 um
# apart, with the 30 um west column, the 105 um east column and, 5 um above
# them, the north band (see outline.tcl). Every band is a whole number of rows.
set partition [[ord::get_db] findMaster simd_slice]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
source flow/context_engine/outline.tcl
set width [expr {$west + $gap + 4 * $partition_width + 3 * $gap + $gap + $east}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {$strip + $partition_height + $band_gap + $band}]
set margin 1.08
puts [format "partition %.2f x %.2f um, top core %.2f x %.2f um" $partition_width $partition_height $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
