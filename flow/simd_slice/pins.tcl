source flow/common/load.tcl
read_db $build/macros.odb
source flow/common/pins.tcl

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
set core_x1 [expr {[[$block getCoreArea] xMax] / 1000.0}]

# SOUTH EDGE: REGISTER FILE
# Each slice holds bit i of the four bus quarters of read and write data, so a
# rotation mux finds its four inputs side by side. The write mask quarters
# follow every 32 slices, and the control pins sit in the middle, under the
# sequencer.
proc rf_slices {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus {rf_rd_data rf_wr_data} {
      foreach quarter {0 1 2 3} {
        lappend names "$bus\[[expr {128 * $quarter + $bit}]\]"
      }
    }
    if {$bit % 32 == 31} {
      set lane [expr {$bit / 32}]
      foreach quarter {0 1 2 3} {
        lappend names "rf_wr_mask\[[expr {4 * $quarter + $lane}]\]"
      }
    }
  }
  return $names
}
set rf_control [concat \
  rf_rd_valid [bus rf_rd_wave 4] [bus rf_rd_vgpr 8] [bus rf_rd_beat 2] rf_rd_busy \
  rf_wb_valid [bus rf_wb_wave 4] [bus rf_wb_vgpr 8] \
  rf_wr_valid [bus rf_wr_wave 4] [bus rf_wr_vgpr 8] [bus rf_wr_beat 2] rf_wr_busy]
set south [concat [rf_slices 0 63] $rf_control [rf_slices 64 127]]

# NORTH EDGE: STREAMS, COMMANDS AND NOTIFICATIONS
# Save and restore data alternate bit by bit over the whole edge. The clock
# sits at the centre among the control pins.
proc stream_bits {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "save_data\[$bit\]" "restore_data\[$bit\]"
  }
  return $names
}
set tag_width [llength [get_ports vmem_issue_tag*]]
set north_west [concat \
  save_valid save_ready save_last restore_valid restore_ready restore_credit \
  cmd_valid cmd_ready cmd_restore [bus cmd_wave 4] [bus cmd_vgpr_count 9] [bus cmd_lanes 7] \
  done_valid [bus done_wave 4]]
set north_east [concat \
  core_rst_n vmem_issue_valid [bus vmem_issue_tag $tag_width] [bus vmem_issue_wave 4] \
  [bus vmem_issue_vgpr 8] [bus vmem_issue_count 2] vmem_return_valid [bus vmem_return_tag $tag_width] \
  table_error table_error_clear scan_en [bus scan_in 4] [bus scan_out 4]]
set north [concat [stream_bits 0 127] $north_west core_clk $north_east [stream_bits 128 255]]

# Both edges avoid the M5 straps of the power grid.
place_edge_pins $south south M5 $core_x0 $core_x1 0.3 0.312 5.4
place_edge_pins $north north M5 $core_x0 $core_x1 0.3 0.312 5.4

set placed 0
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
puts "pins placed: $placed of [llength [$block getBTerms]]"
if {$placed != [llength [$block getBTerms]]} {
  error "some pins have no place"
}

write_db $build/pins.odb
