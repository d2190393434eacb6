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
    split_tie_cells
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
# TIE CELLS
# Synthesis leaves one tie cell for the whole top (hilomap -singleton), and
# at the routed top it drove the 22 constant address outputs' port buffers
# along the die's edges, with a slew of 497 ps at FF (context_engine_final_1).
# Each load gets a tie cell of its own beside it, ahead of the estimates
# that the repairs start from, since the estimates' state does not survive
# the change (EST-0104). Left out where the repairs are left out
# (eco_norepair.tcl).
proc split_tie_cells {} {
  if {[info exists ::tie_cells_split] || [info exists ::eco_norepair]} return
  set ::tie_cells_split 1
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)x} $master -> level]} {
      dict set ties $master [expr {$level eq "LO" ? "L" : "H"}]
    }
  }
  dict for {master pin} $ties {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    puts "repair_tie_fanout $library/$master/$pin"
    repair_tie_fanout -separation 0.5 $library/$master/$pin
  }
}
# DETAILED ROUTE FROM THE GUIDES
# With only the changed nets' wires removed, detailed routing of the top
# stopped twice in its third iteration on a pin without an access point
# (DRT-1231), on nets that the ECO had not changed, and each retry began
# again from pin access and the first iteration, about 50 minutes each
# (context_engine_eco_3). The first detailed route therefore removes every
# signal wire and routes the whole top from the global routes, as the route
# stage does, which routed clean (context_engine_route_8). The database with
# the repairs placed and the guides is kept first as eco_placed.odb, so that
# a failed route costs no repair. Later calls, for antennas, route only what
# they change. Left out where the repairs are left out (eco_norepair.tcl).
if {![info exists ::eco_norepair]} {
  rename detailed_route detailed_route_from
  proc detailed_route {args} {
    if {![info exists ::all_wires_removed]} {
      set ::all_wires_removed 1
      write_db $::env(BUILD)/eco_placed.odb
      # The cells that the repairs added, by master, beside the stage's count.
      set added {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::cells [$inst getName]]} { dict incr added [[$inst getMaster] getName] }
      }
      set file [open $::env(BUILD)/reports/eco_added_cells.txt w]
      foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
        puts $file [format "%-28s %6d" $master $count]
      }
      close $file
      puts "cells added by master: $::env(BUILD)/reports/eco_added_cells.txt"
      set removed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      puts "detailed route: wires of all $removed routed signal nets removed, routed again from the guides"
    }
    uplevel 1 [list detailed_route_from {*}$args]
  }
}
source flow/common/eco.tcl
