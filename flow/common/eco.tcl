set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set reports $build/reports
file mkdir $reports
file delete -force $build/final.odb $build/final.def

# EXTRACTION OF THE ROUTED DATABASE
# Run in a session of its own, because extraction rewrites the wires that it
# reads and drops the router's patches, and this session routes on from them.
set routed_spef $build/eco_routed.spef
set script [open $build/eco_extract.tcl w]
puts $script "read_db $build/routed.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $routed_spef"
close $script
exec openroad -no_init -exit $build/eco_extract.tcl >@ stdout 2>@ stderr

# LIBERTY BY CORNER
# TT joins the corners of the other stages, because sign-off holds the slew
# at the registers' clock pins to its limit at TT. A macro with one view only
# is read into every corner.
proc macro_libs {name} {
  expr {[info exists ::env($name)] ? $::env($name) : $::env(MACRO_LIB_FILES)}
}
suppress_message STA 1212
define_corners ss tt ff
foreach {corner cells macros} [list \
    ss $::env(LIB_FILES) $::env(MACRO_LIB_FILES) \
    tt $::env(TYPICAL_LIB_FILES) [macro_libs TYPICAL_MACRO_LIB_FILES] \
    ff $::env(FAST_LIB_FILES) [macro_libs FAST_MACRO_LIB_FILES]] {
  foreach lib [concat $cells $macros] {
    read_liberty -corner $corner $lib
  }
}

read_db $build/routed.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/stage_report.tcl
source flow/common/layer_adjust.tcl
set block [ord::get_db_block]

# GLOBAL ROUTES AND PARASITICS
# The global routes are loaded from the database's guides, and from here on
# the router records every net that changes.
global_route -start_incremental
foreach corner {ss tt ff} {
  read_spef -corner $corner $routed_spef
}

# MISSES
# Sign-off's ASAP7 limit for the slew at registers' clock pins, at TT.
set clock_slew_limit 60

proc clock_pin_slews {corner} {
  set scenes [list [sta::find_scene $corner]]
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
      }
    }
    dict set slews $pin $slew
  }
  return $slews
}

proc limit_violations {corner file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $file
  set counts {slew 0 capacitance 0 fanout 0}
  set check ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> check]} continue
    if {![string match *VIOLATED* $line]} continue
    if {$check eq ""} { error "unparsed line in $file: $line" }
    dict incr counts $check
  }
  close $stream
  return $counts
}

proc eco_figures {stage} {
  global reports clock_slew_limit
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner ss > $reports/eco_${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner ff > $reports/eco_${stage}_hold.rpt
  set figures {}
  dict set figures setup_wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]]
  dict set figures setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]]
  foreach corner {ss ff} {
    dict set figures hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  dict set figures setup_endpoints_failing [sta::endpoint_violation_count max]
  dict set figures hold_endpoints_failing [sta::endpoint_violation_count min]
  foreach corner {ss tt ff} {
    dict for {check count} [limit_violations $corner $reports/eco_${stage}_${corner}_electrical.rpt] {
      dict set figures ${check}_violations_$corner $count
    }
  }
  set slews [clock_pin_slews tt]
  set worst ""
  set over 0
  dict for {pin slew} $slews {
    if {$slew > $clock_slew_limit} { incr over }
    if {$worst eq "" || $slew > [dict get $slews $worst]} { set worst $pin }
  }
  dict set figures clock_slew_tt_ps [format %.1f [dict get $slews $worst]]
  dict set figures clock_pins_over_slew_limit $over
  dict set figures port_offset_ss_ps [format %.1f [dict get [register_arrival core_clk ss] port_offset]]
  puts "$stage: worst clock pin slew at TT [dict get $figures clock_slew_tt_ps] ps at [get_full_name $worst]"
  return $figures
}

set before [eco_figures routed]
dict for {name value} $before {
  puts "routed: $name $value"
}

# CELLS AND NETS BEFORE THE REPAIR
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
}

# CLOCK PIN SLEW
# A clock net whose registers see too slow an edge at TT gets the smallest
# larger size of its driver that brings every clock pin of the net under the
# limit. Where no size does, the wire is the cause, and the driver is left.
set drivers {}
set sinks {}
dict for {pin slew} [clock_pin_slews tt] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend sinks [$net getName] $pin
  if {$slew <= $clock_slew_limit} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] $net }
  }
}
set clock_drivers_resized 0
dict for {name net} $drivers {
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set sizes {}
  if {[regexp {^([A-Z]+)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $original -> function flavour]} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp "^${function}x\[0-9\]+f?${flavour}\$" [$master getName]] &&
            [$master getWidth] > [[$inst getMaster] getWidth]} {
          lappend sizes [list [$master getWidth] [$master getName]]
        }
      }
    }
  }
  set chosen ""
  foreach size [lsort -integer -index 0 $sizes] {
    if {![replace_cell $name [lindex $size 1]]} continue
    set slews [clock_pin_slews tt]
    set worst [tcl::mathfunc::max {*}[lmap pin [dict get $sinks [$net getName]] { dict get $slews $pin }]]
    if {$worst <= $clock_slew_limit} {
      set chosen [lindex $size 1]
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $name $original
    puts "clock driver $name ($original): no size brings [$net getName] under $clock_slew_limit ps"
  } else {
    puts [format "clock driver %s: %s to %s, clock pins of %s at %.1f ps" $name $original $chosen [$net getName] $worst]
    incr clock_drivers_resized
  }
}

# REPAIR
# A net that the repair changes is estimated from its global route, and
# every other net keeps its extracted parasitics, which are read over the
# estimates. The estimates must follow the resizing above, since their state
# does not survive it (EST-0104). The slew and capacitance margins cover the
# rerouted nets, which are timed from their global routes until the
# extraction at the end. Hold keeps the 6 ps that flat timing at the top
# takes, as at the clock tree.
estimate_parasitics -global_routing
foreach corner {ss tt ff} {
  read_spef -corner $corner $routed_spef
}
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 40

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked for the legalisation, so that only the changed
# cells move, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells [$inst getName]]} continue
  if {[lindex [dict get $cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    incr moved
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# WIRES OF CHANGED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires and is routed again. Every other net keeps its routing.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} { set changed 1 }
  }
  if {!$changed} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells added $added, removed $removed, resized $resized, moved $moved; nets to route $rerouted"

tee -file $reports/eco_groute.rpt {global_route -end_incremental -verbose}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. That net loses its wires too, and the route is
# run again.
set drc_report $reports/eco_drc.rpt
set pin_access_nets {}
proc route_detail {} {
  global block drc_report reports pin_access_nets
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    file delete $drc_report
    set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    set failed [catch {tee -file $reports/eco_droute.log $route} message]
    if {!$failed} return
    if {![string match *DRT-1231* $message]} { error $message }
    set pins {}
    set stream [open $reports/eco_droute.log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\]\s+Pin\s+(\S+)} $line -> pin]} { lappend pins $pin }
    }
    close $stream
    if {![llength $pins]} { error "DRT-1231 without a pin name in $reports/eco_droute.log" }
    foreach pin $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the database" }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "DRT-1231 on $pin: wires of [$net getName] removed"
      lappend pin_access_nets [$net getName]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  error "detailed routing still stops on pin access after $attempt attempts"
}
route_detail

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
  repair_antennas -iterations 5
  route_detail
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}

proc write_summary {after} {
  global reports before added removed resized clock_drivers_resized moved rerouted pin_access_nets violations antennas
  set lines [list [format "%-28s %10s %10s" figure routed final]]
  dict for {name value} $before {
    lappend lines [format "%-28s %10s %10s" $name $value [expr {[dict exists $after $name] ? [dict get $after $name] : "n/a"}]]
  }
  lappend lines "cells_added $added"
  lappend lines "cells_removed $removed"
  lappend lines "cells_resized $resized"
  lappend lines "clock_drivers_resized $clock_drivers_resized"
  lappend lines "cells_moved $moved"
  lappend lines "nets_rerouted $rerouted"
  lappend lines "pin_access_nets_rerouted [llength [lsort -unique $pin_access_nets]]"
  lappend lines "drc_violations $violations"
  lappend lines "antenna_violations $antennas"
  set file [open $reports/eco_summary.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

if {$violations > 0} {
  write_db $build/eco_drc.odb
  write_summary {}
  error "ECO routing ends with $violations DRC violations, listed in $drc_report"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE AND DEF
# Both are written before the extraction below, which drops the router's
# patches.
write_db $build/final.odb
write_def $build/final.def

# EXTRACTION AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/eco_final.spef
}
write_summary [eco_figures final]
