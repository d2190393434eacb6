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

# OTHER EDGES
# Memory channel and core clock at the middle of the north edge, LDS on the
# east edge, and scalar, state, trap, notification, ring, reset and scan pins
# on the west edge.
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre [expr {$die_height - 0.15}]] \
  -pin_size {0.024 0.3} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre - 200}]-[expr {$centre + 200}] -pin_names [get_ports mem_*]
set_io_pin_constraint -region right:* -pin_names [get_ports lds_*]
set_io_pin_constraint -region left:* -pin_names [get_ports {sgpr_* state_* trap_* vmem_* ring_* core_rst_n engine_ready scan_*}]
# The west pins keep clear of the collector's SRAM and its row halo, beside
# which no row lies within 10 um of the edge.
set collector [$block findInst u_state_collector.u_sram.u_macro]
set box [$collector getBBox]
set keep_out "left:[expr {[$box yMin] / 1000.0 - 2.0}]-[expr {[$box yMax] / 1000.0 + 2.0}]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -exclude $keep_out

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 20]"
}

write_db $build/pins.odb
