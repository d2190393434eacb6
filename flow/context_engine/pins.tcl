source flow/common/load.tcl
read_db $build/macros.odb
source flow/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# SOUTH EDGE: REGISTER FILES
# Each top pin stands right under the partition pin that it feeds or reads,
# so the register file buses go straight through the strip.
set placed 0
for {set simd 0} {$simd < 4} {incr simd} {
  foreach inst [$block getInsts] {
    if {[$inst getName] eq "u_slice$simd"} { set partition $inst }
  }
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rf_* $pin]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set port "rf${simd}_[string range $pin 3 end]"
    place_pin -pin_name $port -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3} -force_to_die_boundary
    incr placed
  }
}
puts "register file pins: $placed"

# NORTH EDGE: MEMORY CHANNEL
# The channel's pins are spread over 400 um either side of the core clock,
# so that their port flops and hold buffers spread along the band. Packed
# at the minimum pitch, they stood in 115 um, and global routing overflowed
# under them once the tree's hold buffers were in. Each slot holds the bits
# that one bit of a partition's 256-bit save and restore data meets: both
# directions of data bits i and i + 256, then the byte enables of both
# halves after every eighth bit. With the halves on either side of the
# clock instead, each save and restore bit ran to both sides of the centre
# (context_engine_place_22).
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre [expr {$die_height - 0.15}]] \
  -pin_size {0.024 0.3} -force_to_die_boundary
proc data_pins {low high} {
  set names {}
  for {set bit $low} {$bit < $high} {incr bit} {
    foreach half {0 256} {
      lappend names "mem_rsp_data\[[expr {$bit + $half}]\]" "mem_wr_data\[[expr {$bit + $half}]\]"
    }
    if {$bit % 8 == 7} {
      lappend names "mem_wr_be\[[expr {$bit / 8}]\]" "mem_wr_be\[[expr {$bit / 8 + 32}]\]"
    }
  }
  return $names
}
set write_control [concat mem_wr_valid mem_wr_ready mem_wr_done [bus mem_wr_addr 48]]
set read_control [concat mem_rd_valid mem_rd_ready [bus mem_rd_addr 48] [bus mem_rd_id 3] \
  mem_rsp_valid mem_rsp_ready [bus mem_rsp_id 3]]
place_edge_pins [concat [data_pins 0 128] $write_control] north M5 [expr {$centre - 200}] [expr {$centre - 1}] 0.3 0.312 5.4
place_edge_pins [concat $read_control [data_pins 128 256]] north M5 [expr {$centre + 1}] [expr {$centre + 200}] 0.3 0.312 5.4
foreach port [$block getBTerms] {
  if {[string match mem_* [$port getName]] && [$port getFirstPinPlacementStatus] eq "NONE"} {
    error "memory channel pin [$port getName] has no place"
  }
}

# OTHER EDGES
# LDS on the east edge, and scalar, state, trap, notification, ring, reset
# and scan pins on the west edge, four tracks apart so that they take about
# 115 um of the west edge rather than 60.
set_io_pin_constraint -region right:* -pin_names [get_ports lds_*]
set_io_pin_constraint -region left:* -pin_names [get_ports {sgpr_* state_* trap_* vmem_* ring_* core_rst_n engine_ready scan_*}]
# The west pins keep clear of the collector's SRAM and its row halo, beside
# which no row lies within 10 um of the edge.
set collector [$block findInst u_state_collector.u_sram.u_macro]
set box [$collector getBBox]
set keep_out "left:[expr {[$box yMin] / 1000.0 - 2.0}]-[expr {[$box yMax] / 1000.0 + 2.0}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -exclude $keep_out

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 20]"
}

write_db $build/pins.odb
