# Port flops stand at their pins: the flop that captures an input, or drives
# an output, through at most one inverter or buffer, is packed into the rows
# nearest its pin and fixed there for global placement.

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc port_flops_of {port} {
  set net [$port getNet]
  if {$net eq "NULL"} { return {} }
  set flops {}
  if {[$port getIoType] eq "INPUT"} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
      }
    }
    foreach load_net $nets {
      foreach iterm [$load_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend flops $inst }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} { lappend flops $inst }
      if {![is_repeater $inst]} continue
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach source [[$term getNet] getITerms] {
          if {[$source isOutputSignal] && [is_flop [$source getInst]]} { lappend flops [$source getInst] }
        }
      }
    }
  }
  return $flops
}

proc place_port_flops {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Targets: pin position and the edge it sits on.
  set targets {}
  set done {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop [port_flops_of $port] {
      if {[dict exists $done $flop]} continue
      dict set done $flop 1
      lappend targets [list $x $y $flop]
    }
  }

  # Pack along each edge: rows nearest the pin first, each row filled from a
  # cursor that moves away from the pin's edge (inward on the east edge).
  set die_x1 [[$block getDieArea] xMax]
  set cursor {}
  set placed 0
  foreach target [lsort -integer -index 0 [lsort -integer -index 1 $targets]] {
    lassign $target x y flop
    set width [[$flop getMaster] getWidth]
    set east [expr {$x >= $die_x1 - 1000}]
    set best {}
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 orient
      set distance [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$distance > 12000} continue
      set key "$row_y,$row_x0"
      set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
      set start [expr {max($row_x0, min($start, $row_x1 - $width))}]
      if {[dict exists $cursor $key]} {
        if {$east} {
          set start [expr {min($start, [dict get $cursor $key] - $width)}]
        } else {
          set start [expr {max($start, [dict get $cursor $key])}]
        }
      }
      if {$start < $row_x0 || $start + $width > $row_x1} continue
      set cost [expr {abs($start - $x) + $distance}]
      if {abs($start - $x) > 20000} continue
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $row_y $key $orient] }
    }
    if {$best eq ""} continue
    lassign $best cost start row_y key orient
    $flop setOrient $orient
    $flop setLocation $start $row_y
    $flop setPlacementStatus FIRM
    dict set cursor $key [expr {$east ? $start : $start + $width}]
    incr placed
  }
  return $placed
}

proc release_port_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
}

# Spread the not yet fixed flops whose names start with one of the prefixes
# evenly over the rows of a rectangle (um), in name order so that the bits of
# a register stay together, and fix them for global placement.
proc anchor_flops {prefixes x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [$inst getPlacementStatus] eq "FIRM"} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend flops [list $name $inst]
        break
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / 1000.0}]
    if {$y < $y0 || $y + 0.27 > $y1 || [$box xMax] / 1000.0 < $x0 || [$box xMin] / 1000.0 > $x1} continue
    lappend rows [list [$box yMin] [$row getOrient]]
  }
  set rows [lsort -unique -index 0 $rows]
  if {![llength $rows] || ![llength $flops]} { return 0 }
  set columns [expr {int(ceil(double([llength $flops]) / [llength $rows]))}]
  set step [expr {($x1 - $x0) / $columns}]
  set index 0
  foreach item [lsort -dictionary -index 0 $flops] {
    set inst [lindex $item 1]
    lassign [lindex $rows [expr {$index % [llength $rows]}]] y orient
    set column [expr {$index / [llength $rows]}]
    set x [expr {round(($x0 + $column * $step) / 0.054) * 54}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  return $index
}
