# TOP OUTLINE
# The sizes that the floorplan, the macro placement and the unit anchors
# share, in um and in rows of 0.27 um. From south to north: the 4 um strip
# for the register file port buffers, the partitions, the 4.86 um gap that
# carries wiring only, and the north band. The band's height is set by the
# horizontal wiring across its worst cut (specification, Floorplan). A
# trial floorplan may give another height in the environment (BAND_ROWS) in a
# build folder of its own.
set row_height 0.27
set site_width 0.054
set strip_rows 15
set band_gap_rows 18
set band_rows 333
if {[info exists ::env(BAND_ROWS)]} { set band_rows $::env(BAND_ROWS) }
set strip [expr {$strip_rows * $row_height}]
set band_gap [expr {$band_gap_rows * $row_height}]
set band [expr {$band_rows * $row_height}]
set gap 5.0
set west 30.0
set east 105.0
