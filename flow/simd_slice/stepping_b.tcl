set design $::env(DESIGN)
set build $::env(BUILD)
set base $::env(STEPPING_B_BASE)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set reports $build/reports
file mkdir $reports
file delete -force $build/final.odb $build/final.def
foreach file {final.odb final.spef} {
  if {![file exists $base/$file]} { error "$base/$file is missing: the base partition needs its final reports first" }
}

# LIBERTY BY CORNER
# TT is read beside SS and FF for the slew at the registers' clock pins,
# which sign-off judges at TT.
suppress_message STA 1212
define_corners ss tt ff
foreach {corner libs} [list ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] {
  foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

read_db $base/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/layer_adjust.tcl
set block [ord::get_db_block]

# FIGURES
# The decision's registers are the D pins that the read-busy register
# reaches, which are the loads of save_reserve. The read start is timed at
# the flight flops and the macro enables.
proc read_parasitics {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

proc worst_setup {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property [lindex [get_pins $pin] 0] slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no pins to time" }
  return $worst
}

proc decision_pins {} {
  set pins {}
  foreach pin [get_fanout -from [get_pins u_rf_adapter.read_busy_reg/QN] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

proc read_start_pins {} {
  set pins {}
  foreach register {flight flight_bank flight_final flight_last} {
    lappend pins u_staging.${register}_reg/D
  }
  foreach macro [get_cells -filter "ref_name == fakeram7_64x256"] {
    lappend pins [get_full_name $macro]/ce_in
  }
  return $pins
}

proc clock_pin_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
    }
  }
  return $slew
}

# Cell area over the window's free area, taps, fill and the given cells left out.
proc window_density {window {leave_out {}}} {
  lassign $window x0 y0 x1 y1
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [lsearch -exact $leave_out $inst] >= 0} continue
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx <= 0 || $dy <= 0} continue
    if {[$master isBlock]} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    } else {
      set cells [expr {$cells + double($dx) * $dy}]
    }
  }
  expr {100.0 * $cells / (double($x1 - $x0) * ($y1 - $y0) - $blocked)}
}

proc stage_figures {} {
  set figures {}
  dict set figures setup_wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]]
  dict set figures hold_wns_ss_ps [format %.1f [sta::worst_slack -min -corner ss]]
  dict set figures hold_wns_ff_ps [format %.1f [sta::worst_slack -min -corner ff]]
  dict set figures decision_setup_ps [format %.1f [worst_setup [decision_pins]]]
  dict set figures decision_registers [llength [decision_pins]]
  dict set figures read_start_setup_ps [format %.1f [worst_setup [read_start_pins]]]
  return $figures
}

read_parasitics $base/final.spef
set before [stage_figures]
dict for {name value} $before {
  puts "base: $name $value"
}

# CELLS AND NETS OF THE BASE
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
  if {![[$inst getMaster] isFiller]} { dict set cells [$inst getName] [cell_state $inst] }
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
}

# FILL
# Taken out for the change and put back after routing at the same names and
# places, except where a new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "fill cells taken out: [llength $fillers]"

# THE CHANGE
# The global routes are loaded from the database's guides, and from here on
# the router records every net that changes.
global_route -start_incremental
source flow/simd_slice/stepping_b_patch.tcl

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at its estimated place and is legalised with every
# other cell locked, so that nothing else moves.
set window_margin 10000
set core [$block getCoreArea]
set window [list [$core xMax] [$core yMax] [$core xMin] [$core yMin]]
foreach cell $patch_cells {
  lassign [dict get $places $cell] x y
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  lassign $window x0 y0 x1 y1
  set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $window x0 y0 x1 y1
set window [list [expr {max([$core xMin], $x0 - $window_margin)}] [expr {max([$core yMin], $y0 - $window_margin)}] \
  [expr {min([$core xMax], $x1 + $window_margin)}] [expr {min([$core yMax], $y1 + $window_margin)}]]

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set window_density_base [window_density $window $patch_cells]

set moved 0
set displacement 0.0
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] ne [cell_state $inst]} { incr moved }
}
foreach cell $patch_cells {
  lassign [dict get $places $cell] x y
  lassign [inst_xy $cell] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
if {$moved} { error "$moved cells of the base moved in legalisation" }
puts [format "new cells legalised at most %.2f um from their estimates" [expr {$displacement / 1000.0}]]

# WIRES OF CHANGED NETS
# A net whose pins changed loses its wires and is routed again. Every other
# net keeps its routing.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to route: [llength $rerouted]"
set file [open $reports/stepping_b_nets.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file

tee -file $reports/stepping_b_groute.rpt {global_route -end_incremental -verbose}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the change did not touch. That net loses its wires too, and the
# route is run again.
set drc_report $reports/stepping_b_drc.rpt
set pin_access_nets {}
proc route_detail {} {
  global block drc_report reports pin_access_nets
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    file delete $drc_report
    set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    set failed [catch {tee -file $reports/stepping_b_droute.log $route} message]
    if {!$failed} return
    if {![string match *DRT-1231* $message]} { error $message }
    set pins {}
    set stream [open $reports/stepping_b_droute.log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\]\s+Pin\s+(\S+)} $line -> pin]} { lappend pins $pin }
    }
    close $stream
    if {![llength $pins]} { error "DRT-1231 without a pin name in $reports/stepping_b_droute.log" }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]] }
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

if {![file exists $drc_report]} { error "detailed routing wrote no $drc_report" }
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/stepping_b_antennas.rpt]
if {$violations > 0 || $antennas > 0} {
  write_db $build/stepping_b_drc.odb
  error "routing ends with $violations DRC and $antennas antenna violations ($drc_report)"
}

# FILL BACK
# The filler placer names each filler by its row and site, and fills every
# gap from its west end, so away from the new cells it puts back the base's
# fill exactly.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fill_after {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set fill_kept 0
foreach filler $fillers {
  lassign $filler name master location orient
  if {[dict exists $fill_after $name] && [dict get $fill_after $name] eq [list $master $location $orient]} { incr fill_kept }
}
puts "fill cells kept $fill_kept of [llength $fillers], [expr {[dict size $fill_after] - $fill_kept}] new"

# DATABASE AND DEF
# Both are written before the extraction below, which drops the router's
# patches.
write_db $build/final.odb
write_def $build/final.def

# EXTRACTION AND FIGURES AFTER THE CHANGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/stepping_b.spef
read_parasitics $build/stepping_b.spef
set after [stage_figures]
dict set after stall_flops_setup_ps [format %.1f [worst_setup {u_staging.read_lost_reg/D u_staging.save_stall_reg/D}]]
set stall_path [lindex [find_timing_paths -through [get_pins u_staging.save_stall_reg/QN] -path_delay max -sort_by_slack] 0]
dict set after stall_term_setup_ps [format %.1f [get_property $stall_path slack]]

report_checks -through [get_pins u_staging.save_stall_reg/QN] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $reports/stepping_b_stall_setup.rpt
report_checks -to [read_start_pins] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $reports/stepping_b_read_start_setup.rpt
set new_pins [get_pins {u_staging.read_lost_reg/D u_staging.read_lost_reg/SI u_staging.save_stall_reg/D u_staging.save_stall_reg/SI}]
foreach pin [get_pins -of_objects [get_nets [$save_stall_n getName]] -filter "direction == input"] {
  lappend new_pins $pin
}
report_checks -to $new_pins -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $reports/stepping_b_new_hold.rpt
dict set after new_pins_hold_ff_ps [format %.1f [get_property [lindex [find_timing_paths -to $new_pins -path_delay min -corner ff] 0] slack]]
set leaf_slew 0.0
foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    set leaf_slew [expr {max($leaf_slew, [clock_pin_slew $pin tt])}]
  }
}

# SUMMARY
set lines [list [format "%-28s %10s %10s" figure base stepping_b]]
dict for {name value} $after {
  lappend lines [format "%-28s %10s %10s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "n/a"}] $value]
}
lappend lines "cells_added [llength $patch_cells]"
lappend lines "cells_moved $moved"
lappend lines "nets_routed [llength $rerouted]"
lappend lines "pin_access_nets_rerouted [llength [lsort -unique $pin_access_nets]]"
lappend lines "decision_pins_moved $busy_moved"
lappend lines "clock_leaf [$leaf getName] sinks $leaf_sinks to [expr {$leaf_sinks + 2}], worst clock pin slew at TT [format %.1f $leaf_slew] ps"
lappend lines "scan_link [$scan_before getName] -> [$scan_after getName]"
lappend lines [format "window_um %.2f %.2f %.2f %.2f" {*}[lmap value $window { expr {$value / 1000.0} }]]
lappend lines [format "window_density_pct %.1f %.1f" $window_density_base [window_density $window]]
lappend lines "fill_removed [expr {[llength $fillers] - $fill_kept}]"
lappend lines "fill_added [expr {[dict size $fill_after] - $fill_kept}]"
lappend lines "drc_violations $violations"
lappend lines "antenna_violations $antennas"
set file [open $reports/stepping_b_summary.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
