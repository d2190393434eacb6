# GLOBAL ROUTE STAGE OF THE TOP
# Repairs on placement estimates, one global route, and the gate for
# detailed routing. The detailed route stage (route.tcl) reads its database;
# a route that fails the gate is kept as route_global_failed.odb.

source flow/common/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/stage_report.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

source flow/common/layer_adjust.tcl

# MACRO PIN TRACKS
# A macro flipped north to south puts its pins off the kit's tracks when its
# height is a whole number of pitches and its pins sit off the middle of one:
# the staging SRAMs' M4 pins lay half a pitch between tracks, and detailed
# routing found no path to them. A layer whose macro pins all lie the same
# distance off its tracks has its tracks moved by that distance. The block
# must have no port on such a layer.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set residues {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} { set on_layer 1 }
        }
      }
      if {!$on_layer} continue
      lassign [$iterm getAvgXY] found x y
      dict incr residues [expr {(($horizontal ? $y : $x) - $origin) % $step}]
    }
  }
  if {[dict size $residues] != 1 || [lindex [dict keys $residues] 0] == 0} continue
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} { error "[$layer getName] tracks can't move: port [$port getName] is on it" }
      }
    }
  }
  set shift [lindex [dict keys $residues] 0]
  set patterns_x {}
  set patterns_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend patterns_x [$grid getGridPatternX $i] }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend patterns_y [$grid getGridPatternY $i] }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    lassign $pattern start count pitch
    if {!$horizontal} { set start [expr {$start + $shift}]; incr count -1 }
    $grid addGridPatternX $start $count $pitch
  }
  foreach pattern $patterns_y {
    lassign $pattern start count pitch
    if {$horizontal} { set start [expr {$start + $shift}]; incr count -1 }
    $grid addGridPatternY $start $count $pitch
  }
  puts "[$layer getName] tracks moved by [expr {$shift / 1000.0}] um onto [dict get $residues $shift] macro pins"
}

proc route_overflow {log} {
  set overflow 0
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
  }
  close $file
  return $overflow
}

# REPAIR BEFORE GLOBAL ROUTE
# Repair with parasitics from global routes is too slow at this size: every
# repeater that repair_design put in had the router rerun the dirty nets and
# count the whole grid's overflow, and in context_engine_route_3 the first
# pass of repair_design had not ended after 55 minutes
# (FastRouteCore::getOverflow2D under EstimateParasitics::ensureWireParasitic).
# Routing the nets that the repairs changed again in the router's incremental
# mode was no better a base: in context_engine_route_4 it rerouted 41,737
# nets, and the incremental routes read setup -258.3 ps where a fresh global
# route of the same database, without congestion passes, read -92.6 ps. The repairs therefore work on
# placement estimates, with the partition's margins for slew and
# capacitance, before the one global route of the stage.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
# Setup repair keeps its repeaters here: removed ones leave wires of 350 um
# and more once legalization has moved the rest. Hold buffers on the input
# ports cost them setup, so a last setup pass follows hold repair.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
# Delay cells first and BUFx2 after, as in the tree stage.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 14 -max_utilization 70 -max_buffer_percent 40
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 14 -max_utilization 70 -max_buffer_percent 40
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
detailed_placement
check_placement

# GLOBAL ROUTE
# Resistance-aware layer assignment keeps the most critical tenth of the
# nets on the low-resistance layers. With signals on M2 to M7, a global
# route of the repaired database of context_engine_route_8 read setup
# -166.4 ps without it and -25.0 ps with it, both without overflow; the
# congestion passes had moved the band's long wires to M2 (judges of
# runs/context_engine_backend.rst).
pin_access
# tee substitutes no variable in its command, so it is given as a string.
tee -file $reports/route_groute.rpt "global_route -congestion_iterations 50 \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $reports/route_congestion.rpt -verbose"
set overflow [route_overflow $reports/route_groute.rpt]

# REPAIR ON THE GLOBAL ROUTES
# Long wires of the band read far slower on their global routes than on the
# placement estimates that the repairs above used, and with signals on M2
# to M7 the worst missed setup by 166.4 ps (a global route of the repaired
# database of context_engine_route_8). The global routes' parasitics are
# written out and read back over placement estimates, so that a net that
# the repair changes is estimated from placement while every other net
# keeps its route's parasitics, and the router routes the changed nets at
# the end. Buffers stay in, as a removal merges two nets' routes (GRT-0703).
# Nets named like an instance, which earlier repairs named after their
# drivers, are renamed first: read back, the SPEF would give their nodes to
# that instance's pins (STA-1652), and 1,262 nets were repaired on
# incomplete parasitics in context_engine_route_10.
source flow/common/net_names.tcl
puts "nets renamed before the SPEF: [rename_colliding_nets $block]"
estimate_parasitics -global_routing -spef_file $build/route_global.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $reports/route_groute_first_setup.rpt
puts [format "global route before repair: setup %.1f ps, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/route_global_$corner.spef
}
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 14 -max_utilization 70 -max_buffer_percent 40
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal

# Unchanged cells are locked for the legalisation, so that only new and
# resized cells move.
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
tee -file $reports/route_groute_incremental.rpt {global_route -end_incremental -verbose}
set overflow [expr {max($overflow, [route_overflow $reports/route_groute_incremental.rpt])}]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $reports/route_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $reports/route_groute_hold.rpt
stage_summary route_groute core_clk
set file [open $reports/route_groute_summary.txt a]
puts $file "overflow $overflow"
close $file

# The globally routed database is the stage's output: the detailed route
# stage starts from it.
write_db $build/route_global.odb

# Detailed routing starts only from a global route without overflow and with
# setup nearly met. The input ports launch at a reference register's
# arrival with 5% derates and no common path, so setup and hold leave them
# a narrow window at the top, and up to 80 ps of setup is left to the ECO
# stage on the extracted routing. Hold is not gated: the ECO stage repairs
# what remains of it on the extracted routing.
set setup [sta::worst_slack -max -corner ss]
set hold [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
puts [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]
if {$overflow > 0 || $setup < -80} {
  file rename -force $build/route_global.odb $build/route_global_failed.odb
  error [format "global route not fit for detailed routing: overflow %d, setup %.1f ps" $overflow $setup]
}

