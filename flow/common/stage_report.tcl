# Clock arrival at each register, midway between early and late as the port
# budgets count it, at one corner. Registers that a data port reaches or that
# drive one are the port registers; scan ports are left out, since the scan
# path of every flop starts at one. Returns a dict of figures in ps.
proc register_arrival {clock corner} {
  set ::clock_tree_built 1
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set data_inputs [get_ports -quiet [all_inputs -no_clocks] -filter "name !~ scan_*"]
  set data_outputs [get_ports -quiet [all_outputs] -filter "name !~ scan_*"]
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set times {}
  set port_times {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend times $time
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $inst]} { lappend port_times [list $time $inst] }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_register ""
  foreach item $port_times {
    lassign $item time inst
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_register $inst
    }
  }
  return [dict create mean $mean min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times] \
    registers [llength $times] port_registers [llength $port_times] port_offset $worst port_worst $worst_register \
    port_times $port_times]
}

# Slack, tree and area of a stage, written one figure a line to
# reports/STAGE_summary.txt and printed.
proc stage_summary {stage clock} {
  global build
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set slvt 0
  set clock_buffers 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
      if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} { incr clock_buffers }
      if {[string match hold* [$inst getName]]} { incr hold_buffers }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  foreach corner {ss ff} {
    set tree [register_arrival $clock $corner]
    lappend lines [format "clock_mean_%s_ps %.1f" $corner [dict get $tree mean]]
    lappend lines [format "clock_skew_%s_ps %.1f" $corner [expr {[dict get $tree max] - [dict get $tree min]}]]
    lappend lines [format "port_offset_%s_ps %.1f" $corner [dict get $tree port_offset]]
  }
  lappend lines "cells $cells"
  lappend lines "clock_buffers $clock_buffers"
  lappend lines "hold_buffers $hold_buffers"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
  file mkdir $build/reports
  set file [open $build/reports/${stage}_summary.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}
