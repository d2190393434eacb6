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
    balance_port_registers
    puts "estimate_parasitics: placement estimates for the nets that the repair changes"
    set args -placement
  }
  uplevel 1 [list estimate_parasitics_from {*}$args]
}
# CONSTRAINTS ON THE EXTRACTION
# The stage reads the SDC before the routed extraction, and the input and
# output delays count from the register that the SDC finds nearest the mean
# clock arrival when it is read. Without parasitics that was a register 17
# ps before the mean at SS and 14 ps at FF once extracted
# (u_state_collector.u_sgpr_read_skid.spare_data[0], against
# u_write_arbiter.g_stream[3].held_data[108] in the final report's session),
# so this stage read the input ports' setup 19.5 ps better at SS and their
# hold about 14 ps worse at FF than the final report and sign-off did, and
# repaired hold on them that they did not need (context_engine_eco_8
# against context_engine_final_3). The SDC is read again once the extraction is in,
# as the final report reads it, with the two settings that follow it in the
# flow's constraints (scan_en left free), and the extraction after it. The
# flow's layer settings are not read again, since the router is running.
rename read_spef read_spef_from
proc read_spef {args} {
  uplevel 1 [list read_spef_from {*}$args]
  if {[info exists ::sdc_on_extraction] || [lrange $args 0 1] ne {-corner ff}} return
  set ::sdc_on_extraction 1
  uplevel #0 {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  foreach corner {ss tt ff} {
    read_spef_from -corner $corner [lindex $args end]
  }
  puts "constraints read again on the extraction"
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
    if {![info exists ::eco_norepair]} {
      trim_hold_cells
      uplevel 1 [list repair_timing_from -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal]
    }
  }
}
# HOLD CELLS ON SETUP PATHS
# The global route stage repairs hold with a margin of 14 ps on the global
# routes' parasitics, and on the extracted routing most of those hold cells
# are more than the paths need. A hold cell costs two to four times its
# delay at FF in delay at SS, and in the second pass 2,282 of the 2,296
# endpoints that missed setup at SS had hold cells on their worst path,
# three to ten on the input ports' paths (context_engine_final_3). So after
# the hold repair, a hold cell on a path under the setup threshold is
# removed where the hold slack through it, less its own delay at the fast
# corner, keeps the hold repair's 6 ps margin; the slowest at SS go first.
# The threshold is not zero: the repairs time the nets they change from
# placement, and the stage routes every net again, so its readings before
# the route were better than the extraction after it. In context_engine_eco_8
# the setup repair ended at +0.2 ps and the extraction after the route read
# -38.0 ps, 19.5 ps of it from the input delays' reference register (see
# above). The cells removed are listed in reports/eco_hold_trim.txt.
set hold_trim_setup_threshold 25.0
set hold_trim_margin 6.0
proc hold_cells_on_setup_paths {threshold} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $threshold] {
    set cells {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/Y$} $name -> cell]} { lappend cells $cell }
    }
    if {[llength $cells]} { lappend rows [list [get_full_name [get_property $path endpoint]] $cells] }
  }
  return $rows
}
# A cell is taken out by moving its loads onto its input net, not by the
# resizer's buffer removal, whose merge of the two nets' global routes
# stopped the ECO stage before (GRT-0703, context_engine_eco_2); the router
# reroutes the input net, and the net is estimated again from placement.
proc bypass_hold_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] || [$output isSpecial] || [$inst isDoNotTouch]} { return 0 }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  return 1
}
proc trim_hold_cells {} {
  global hold_trim_setup_threshold hold_trim_margin
  set file [open $::env(BUILD)/reports/eco_hold_trim.txt w]
  puts $file [format "%-14s %-22s %8s %8s %8s %8s" cell master ss_delay ff_delay setup hold]
  set removed 0
  set kept 0
  # The paths are found first: a later search frees them.
  foreach row [hold_cells_on_setup_paths $hold_trim_setup_threshold] {
    lassign $row endpoint cells
    set ranked {}
    foreach cell $cells {
      if {[get_cells -quiet $cell] eq ""} continue
      set edge [get_timing_edges -from [get_pins $cell/A] -to [get_pins $cell/Y]]
      set fast [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
      lappend ranked [list [get_property $edge delay_max_rise] $cell $fast]
    }
    foreach item [lsort -real -decreasing -index 0 $ranked] {
      lassign $item slow cell fast
      if {[get_cells -quiet $cell] eq ""} continue
      set setup [get_property [get_pins $cell/Y] slack_max]
      if {$setup >= $hold_trim_setup_threshold} break
      set hold [get_property [get_pins $cell/Y] slack_min]
      if {$hold - $fast <= $hold_trim_margin} {
        incr kept
        continue
      }
      set master [get_property [get_cells $cell] ref_name]
      if {![bypass_hold_cell $cell]} continue
      puts $file [format "%-14s %-22s %8.1f %8.1f %8.1f %8.1f" $cell $master $slow $fast $setup $hold]
      incr removed
    }
  }
  close $file
  puts [format "hold cells on setup paths: %d removed, %d kept for hold; setup %.1f ps at SS, hold %.1f ps at FF" \
    $removed $kept [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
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
# SLOW WIRES
# On the extracted routing of the second pass, the worst slews were at the
# far loads of nets that a BUFx12f drives for about 130 um, routed there
# for 118 um on M2 (428.5 ps at SS on _55004_/A, context_engine_final_3),
# and the design repair, which sizes wires by its estimate's layer, left
# them as they were. After that repair, each input pin still over the slew
# limit at SS on the extracted routing, more than 20 um from its net's
# driver, gets a buffer in front of it halfway to the driver, which splits
# the wire in two. The pins are listed in reports/eco_repaired_ss_slew.rpt.
rename repair_design repair_design_from
proc repair_design {args} {
  uplevel 1 [list repair_design_from {*}$args]
  if {[info exists ::eco_norepair]} return
  report_check_types -max_slew -violators -corner ss > $::env(BUILD)/reports/eco_repaired_ss_slew.rpt
  split_slow_wires $::env(BUILD)/reports/eco_repaired_ss_slew.rpt
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc split_slow_wires {file_name} {
  set stream [open $file_name]
  set section ""
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
    if {$section ne "slew" || ![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} { error "unparsed line in $file_name: $line" }
    lappend pins $pin
  }
  close $stream
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    set from [pin_centre $driver]
    set to [pin_centre $iterm]
    set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
    if {$distance <= 20.0} continue
    set x [expr {([lindex $from 0] + [lindex $to 0]) / (2.0 * $dbu)}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / (2.0 * $dbu)}]
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name slewsplit -net_name slewsplit_net
    puts [format "slow wire: %s, %.1f um from its driver %s, split at (%.1f, %.1f)" $name $distance \
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $x $y]
    incr split
  }
  puts "slow wires split: $split of [llength $pins] pins over the slew limit at SS"
}
# PORT REGISTERS
# On the extracted routing of the second pass the top's port registers lay
# -47.8 to +36.3 ps from the register mean at SS (context_engine_final_3):
# whole subtrees, not single leaves, had moved. The LDS staging's response
# registers sat early below one branch of the trunk, and the trap skid, the
# notification registers and the collector's read skid late below pad
# chains that the tree stage had given their groups. A port register more
# than 30 ps early gets a pad (BUFx4, about 24 ps at SS) in front of the
# driver of the highest clock net above it whose sinks all stay at or under
# +28 ps with it, and no partition clock pin below. One more than 30 ps late
# loses the lowest pad inside a chain above it (not the chain's first pad,
# which carries the wire from the trunk) whose sinks all stay at or above
# -28 ps without it. The sinks below a changed net are counted as moved by
# a pad and are not changed again. The tree buffers' dont-touch is lifted
# for each change and set again.
set port_register_target 30.0
set port_pad_delay 24.0
proc clock_sinks_below {net} {
  # Every clock sink below a clock net, through buffers and clock gates:
  # a list of {kind name} with kind register, macro or partition.
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found {*}[clock_sinks_below [$output getNet]] }
    } elseif {[$master isBlock]} {
      lappend found [list [expr {[string match fakeram* $name] ? "macro" : "partition"}] [$inst getName]]
    } else {
      lappend found [list register [$inst getName]]
    }
  }
  return $found
}
# A pad: a BUFx4 of the tree whose output has one load, another buffer.
proc clock_pad {inst} {
  if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} { return 0 }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap it [$output getITerms] { if {[$it isInputSignal]} { set it } else continue }]
  expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}
}
proc clock_input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc sink_offsets {corner} {
  set d [register_arrival core_clk $corner]
  set mean [dict get $d mean]
  set offsets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set offsets [[$iterm getInst] getName] [expr {[dict get $corners $corner] * 1e12 - $mean}]
  }
  set ports {}
  foreach item [dict get $d port_times] {
    dict set ports [[sta::sta_to_db_inst [get_cells [lindex $item 1]]] getName] 1
  }
  return [list $offsets $ports]
}
proc balance_port_registers {} {
  if {[info exists ::port_registers_balanced] || [info exists ::eco_norepair]} return
  set ::port_registers_balanced 1
  global port_register_target port_pad_delay
  set block [ord::get_db_block]
  lassign [sink_offsets ss] offsets ports
  set limit [expr {$port_register_target - 2.0}]
  set done {}
  set padded 0
  set unpadded 0
  set worst [lsort -real -index 1 [lmap name [dict keys $ports] { list $name [dict get $offsets $name] }]]
  foreach item [concat $worst [lreverse $worst]] {
    lassign $item name offset
    if {[dict exists $done $name]} continue
    set offset [dict get $offsets $name]
    if {abs($offset) <= $port_register_target} continue
    set early [expr {$offset < 0}]
    set inst [$block findInst $name]
    set net [[lindex [lmap it [$inst getITerms] { if {[$it isClocked]} { set it } else continue }] 0] getNet]
    set chosen ""
    set chosen_sinks {}
    while {$net ne "NULL"} {
      set sinks [clock_sinks_below $net]
      if {[lsearch -index 0 $sinks partition] >= 0} break
      set times [lmap sink $sinks { if {[dict exists $offsets [lindex $sink 1]]} { dict get $offsets [lindex $sink 1] } else continue }]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver [$driver getInst]
      if {$early} {
        if {[tcl::mathfunc::max {*}$times] + $port_pad_delay > $limit} break
        set chosen $net
        set chosen_sinks $sinks
      } else {
        if {[tcl::mathfunc::min {*}$times] - $port_pad_delay < -$limit} break
        # A pad inside a chain, whose input comes from another pad beside
        # it: the chain's first pad carries the wire from the trunk.
        set input [clock_input_net $driver]
        if {[clock_pad $driver] && $input ne "NULL" && [$input getFirstOutput] ne "NULL" &&
            [clock_pad [[$input getFirstOutput] getInst]]} {
          set chosen $net
          set chosen_sinks $sinks
          break
        }
      }
      set net [clock_input_net $driver]
    }
    if {$chosen eq ""} {
      puts [format "port register %s %+.1f ps at SS: no tree node to %s" $name $offset [expr {$early ? "pad" : "unpad"}]]
      dict set done $name 1
      continue
    }
    set driver [[$chosen getFirstOutput] getInst]
    set driver_name [$driver getName]
    if {$early} {
      set input_iterm [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
      set input [$input_iterm getNet]
      incr padded
      set number 0
      while {[$block findNet clknet_eco_portpad_[incr number]] ne "NULL" || [$block findInst clkbuf_eco_portpad_$number] ne "NULL"} {}
      set output [odb::dbNet_create $block clknet_eco_portpad_$number]
      $output setSigType CLOCK
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_eco_portpad_$number]
      $pad setLocation {*}[$driver getLocation]
      $pad setPlacementStatus PLACED
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $input_iterm disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $output
      $input_iterm connect $output
      $driver setDoNotTouch $held
      # Supplies first: the closing global_connect passes over a cell held
      # with dont-touch, and the grid check found this pad's VDD and VSS
      # open (context_engine_final_5).
      global_connect
      $pad setDoNotTouch $held
      set shift $port_pad_delay
    } else {
      set input [[$driver findITerm A] getNet]
      set loads [lmap it [$chosen getITerms] { if {[$it isInputSignal]} { set it } else continue }]
      $driver setDoNotTouch 0
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      foreach load $loads {
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $input
        [$load getInst] setDoNotTouch $held
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $chosen
      incr unpadded
      set shift [expr {-$port_pad_delay}]
    }
    foreach sink $chosen_sinks {
      set sink_name [lindex $sink 1]
      if {[dict exists $offsets $sink_name]} { dict set offsets $sink_name [expr {[dict get $offsets $sink_name] + $shift}] }
      dict set done $sink_name 1
    }
    puts [format "port register %s %+.1f ps at SS: %s at %s, %d sinks below" $name $offset \
      [expr {$early ? "pad added" : "pad removed"}] $driver_name [llength $chosen_sinks]]
  }
  puts "port registers: $padded pads added, $unpadded pads removed"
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
