proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Buffers and inverters of the tree below a net, and its leaf pins, each
# with its polarity (1 behind an odd number of inverters). Empty if the tree
# reaches a port.
proc repeater_tree {net} {
  set cells {}
  set leaves {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] current polarity
    set nets [lrange $nets 1 end]
    if {[llength [$current getBTerms]]} { return {{} {}} }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend cells $inst
        set invert [string match INV* [[$inst getMaster] getName]]
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $invert}]]
      } else {
        lappend leaves [list $iterm $polarity]
      }
    }
  }
  return [list $cells $leaves]
}

# The leaves of a tree on the net itself and, for the inverted ones, on the
# output of one inverter, whose input is left open. Returns the inverted net
# or "".
proc collapse_tree {net cells leaves} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  set outputs {}
  foreach cell $cells {
    lappend outputs [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
  }
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  set inverted ""
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    if {!$polarity} {
      $iterm connect $net
      continue
    }
    if {$inverted eq ""} {
      set name "[string map {\\ {} [ _ ] _ . _} [$net getName]]_inverted"
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] $name]
      set inverted [odb::dbNet_create $block $name]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm Y] connect $inverted
    }
    $iterm connect $inverted
  }
  return $inverted
}

proc spread_net {net group_size buffer_cell move_flops} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set name [$net getName]
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] driver_x driver_y }
  }

  # Loads within 30 um of the driver stay on its net. Grouped with far loads,
  # a scan neighbour was fed from a buffer 400 um away (run
  # context_engine_place_16).
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$driver_x ne "" && abs($x - $driver_x) + abs($y - $driver_y) < 30000} continue
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $group_size} break
    incr level
    set column_width [expr {20000 * $level * $level}]
    set ordered {}
    foreach load $loads {
      lassign $load x y iterm
      set column [expr {int($x / $column_width)}]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $iterm $x $y]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set count 0
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 3]}]
        set sum_y [expr {$sum_y + [lindex $load 4]}]
      }
      set buffer_name "[string map {\\ {} [ _ ] _ . _} $name]_tree_${level}_$count"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set branch [odb::dbNet_create $block $buffer_name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr count
    }
  }
  if {$level == 0 || !$move_flops || ![llength $loads]} { return $level }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  # Port flops, packed along the die edge, stay at their pins, and anchored
  # flops where they are fixed.
  set die [[ord::get_db_block] getDieArea]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    if {[[$iterm getInst] getPlacementStatus] ne "PLACED"} continue
    lassign [[$iterm getInst] getLocation] x y
    set edge [expr {min($x - [$die xMin], [$die xMax] - $x, $y - [$die yMin], [$die yMax] - $y)}]
    if {$edge < 15000} continue
    [$iterm getInst] setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
  return $level
}

# Rebuild by place every tree below a net driven by anything but a repeater
# that either has at least 64 leaf pins over more than 100 um, or spans more
# than half the block's width: the loads of each polarity on one net, then,
# where there are more than group_size, groups of nearby loads behind a
# buffer at their centroid, level by level, with a flop that drives the tree
# moved to the centroid of the last level if move_flops is set. The repair
# builds the wires.
proc spread_high_fanout_nets {group_size move_flops} {
  set block [ord::get_db_block]
  set core_width [[$block getCoreArea] dx]
  set trees {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [is_repeater $driver] || [[$driver getMaster] isBlock]} continue
    if {[string match ICG* [[$driver getMaster] getName]]} continue
    lassign [repeater_tree $net] cells leaves
    if {[llength $leaves] < 2} continue
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach leaf $leaves {
      lassign [[[lindex $leaf 0] getInst] getLocation] x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    if {!(([llength $leaves] >= 64 && $span > 100000) || $x1 - $x0 > $core_width / 2)} continue
    if {![llength $cells] && [llength $leaves] <= $group_size} continue
    lappend trees [list $net $cells $leaves]
  }
  foreach tree $trees {
    lassign $tree net cells leaves
    set inverted [collapse_tree $net $cells $leaves]
    set line "[$net getName]: [llength $cells] repeaters taken out, [llength $leaves] loads,"
    append line " [spread_net $net $group_size BUFx4_ASAP7_75t_L $move_flops] levels"

    # The inverter joins the net after its tree is built, beside the driver.
    if {$inverted ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
      }
      foreach iterm [$inverted getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inverter [$iterm getInst]
        $inverter setLocation {*}$location
        [$inverter findITerm A] connect $net
      }
      append line ", inverted [spread_net $inverted $group_size BUFx4_ASAP7_75t_L $move_flops] levels"
    }
    if {[llength $leaves] >= 200} { puts $line }
  }
  return [llength $trees]
}

# Move each gate whose loads stand together, at least distance away, next to
# them, unless two or more of its inputs come from where it stands. Wirelength
# alone leaves a gate that meets one far signal at either end of the wire,
# and at the far end its output has to come back. Distances in um; returns
# the number of gates moved.
proc pull_gates_to_loads {distance spread} {
  set distance [expr {round($distance * 1000)}]
  set spread [expr {round($spread * 1000)}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^(SDFH|ICG|TAP|BUF|INV)} [$master getName]]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] } elseif {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    if {[llength $outputs] != 1 || [llength [[lindex $outputs 0] getBTerms]]} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set sum_x 0
    set sum_y 0
    set count 0
    set usable 1
    foreach iterm [[lindex $outputs 0] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} { set usable 0; break }
      lassign [$load getLocation] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$usable || !$count || $x1 - $x0 > $spread || $y1 - $y0 > $spread} continue
    lassign [$inst getLocation] x y
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    if {abs($target_x - $x) + abs($target_y - $y) < $distance} continue
    set near 0
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) < $spread} { incr near }
      }
      foreach bterm [$net getBTerms] { incr near }
    }
    if {$near > 1} continue
    $inst setLocation $target_x $target_y
    incr moved
  }
  return $moved
}
