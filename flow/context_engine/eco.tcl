# TOP ECO STAGE
# The partition's ECO stage (flow/common/eco.tcl), with these changes. Nets
# that the repair changes are estimated from placement, not from their
# global routes. With global routes, every repair step has the router
# reroute the changed nets and count the whole grid's overflow, which at
# the top's size kept repair_design on its first pass for 55 minutes
# (context_engine_route_3). Every other net keeps its extracted parasitics,
# read over the estimates as before, the router still records each changed
# net and routes it at the end, and the stage's closing extraction times
# the result. The partition's stage is left as it is, since its routed and
# signed-off database came from it. Signals route up to M8, as in the
# top's route stage.
set ::env(MAX_ROUTING_LAYER) M8
rename estimate_parasitics estimate_parasitics_from
proc estimate_parasitics {args} {
  if {$args eq "-global_routing"} {
    puts "estimate_parasitics: placement estimates for the nets that the repair changes"
    set args -placement
  }
  uplevel 1 [list estimate_parasitics_from {*}$args]
}
# The tree stage holds every tree buffer with dont-touch, which the ECO
# stage's resizing of clock drivers for the slew at the clock pins would
# stop on (ODB-0368). The hold is lifted for that one resize and set again,
# so that the repairs still leave the tree as it is.
rename replace_cell replace_cell_held
proc replace_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set held [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
  if {$held} { $inst setDoNotTouch 0 }
  set result [replace_cell_held $name $master]
  if {$held} { $inst setDoNotTouch 1 }
  return $result
}
# Setup repair removes no buffers here: a removal merges the global routes
# of the two nets, and on the routes loaded from the routed database's
# guides that merge stopped the first setup pass (GRT-0703, no segment at a
# pin's position). Hold repair follows setup repair there. At the top, the
# hold buffers on the input ports and on the band's long wires cost those
# paths setup, so a last setup pass follows hold repair, as in the global
# route stage.
rename repair_timing repair_timing_from
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} { lappend args -skip_buffer_removal }
  uplevel 1 [list repair_timing_from {*}$args]
  if {"-hold" in $args} {
    uplevel 1 [list repair_timing_from -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal]
  }
}
source flow/common/eco.tcl
