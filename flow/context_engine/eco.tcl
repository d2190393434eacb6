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
# signed-off database came from it.
rename estimate_parasitics estimate_parasitics_from
proc estimate_parasitics {args} {
  if {$args eq "-global_routing"} {
    split_tie_cells
    balance_partition_clocks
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
# PARTITION CLOCK PINS
# The tree stage brings each partition's clock pin ahead of the top's
# register mean by the partition's insertion, on placement estimates. Routed
# and extracted, the west partitions' branch came out faster than estimated:
# partition 0's registers arrived 38.6 ps and partition 1's 18.3 ps before
# the top's mean at SS (context_engine_final_2). On the extracted routing,
# a partition more than a pad early by its views gets one more pad buffer in
# front of its pin, beside the tree stage's pads. The views put the
# partitions 7 to 20 ps earlier than flat timing does on the same
# extraction (-50.2, -38.1, +4.4 and -6.9 ps, against -38.6, -18.3, +12.1
# and +0.3 ps), because the insertion was measured without a driver on the
# clock port, so a pad's worth early by the views is about centred. A pad
# adds 22 to 24 ps there. The new nets are short and are timed without
# wires until the estimates.
proc partition_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} { error "no core_clk arrival at [get_full_name $pin]" }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}
proc partition_offsets {} {
  set mean [dict get [register_arrival core_clk ss] mean]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm core_clk]
    set file_name $::env(PARTITION_BUILD)/views/[[$inst getMaster] getName]_SS.insertion
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    if {![regexp -line {^core_clk (\S+)$} $text -> insertion]} { error "$file_name gives no insertion for core_clk" }
    dict set offsets [$inst getName] [expr {[partition_arrival $iterm ss] + $insertion - $mean}]
  }
  return $offsets
}
proc balance_partition_clocks {} {
  if {[info exists ::partition_clocks_balanced] || [info exists ::eco_norepair]} return
  set ::partition_clocks_balanced 1
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pad_delay 24.0
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set early 0
    dict for {name offset} [partition_offsets] {
      puts [format "partition clock: %s %+.1f ps from the top's register mean at SS" $name $offset]
      if {$offset >= -$pad_delay} continue
      incr early
      set iterm [[$block findInst $name] findITerm core_clk]
      set driver ""
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} { set driver [$load getInst] }
      }
      set input [$iterm getNet]
      set output [odb::dbNet_create $block clknet_eco_pad_[incr added]]
      $output setSigType CLOCK
      set pad [odb::dbInst_create $block $master clkbuf_eco_pad_$added]
      $pad setLocation {*}[$driver getLocation]
      $pad setPlacementStatus PLACED
      $iterm disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $output
      $iterm connect $output
    }
    if {!$early} break
  }
  puts "partition clock pads added: $added"
}
# NET NAMES
# The repairs name some new nets after the cells that drive them, and read
# back from the closing SPEF such a net would give its nodes to that cell's
# pins (STA-1652) in the stage's figures, the final report and flat timing.
# They are renamed before the fill, the final database and the extraction.
source flow/common/net_names.tcl
rename filler_placement filler_placement_from
proc filler_placement {args} {
  puts "nets renamed before the fill: [rename_colliding_nets [ord::get_db_block]]"
  uplevel 1 [list filler_placement_from {*}$args]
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
