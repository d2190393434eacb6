source flow/common/load.tcl
read_db $build/placed.odb
source flow/common/constraints.tcl
set reports $build/reports
file mkdir $reports

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_setup_ends.rpt
report_tns > $reports/placed_tns.rpt
report_wns > $reports/placed_wns.rpt
check_setup -verbose > $reports/placed_check_setup.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# AREA AND THRESHOLD MIX
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
tee -file $reports/placed_cells.rpt -quiet {report_cell_usage}

# CONGESTION
# With the route stage's layer adjustments, so the overflow is the one that
# decides whether the design goes on to the clock tree. Ten rounds are enough
# to judge it: a top with a large overflow took over a minute a round.
source flow/common/layer_adjust.tcl
# The command goes to tee as a string, since tee substitutes no variable in
# it: braced, the congestion report went to a file named "$reports/...".
tee -file $reports/placed_groute.rpt "global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/placed_congestion.rpt -verbose"
set overflow 0
set log [open $reports/placed_groute.rpt]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
}
close $log

# PICTURE
# Supply nets and the rail layers hidden, so the cells show.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $reports/placed.png

# SUMMARY
set summary [open $reports/placed_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary "overflow $overflow"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" $utilization]
close $summary
puts [read [open $reports/placed_summary.txt]]
