# MIRRORING IN A FIXED ORDER
# mirror_cells flips placed core cells about their vertical axis where that
# shortens the nets they sit on, as the tool's optimize_mirroring does, but
# visits nets and cells in an order that the database alone sets.
#
# The tool's command keys its net boxes by address in a hashed map and sorts
# them by wire length alone, so nets of equal length come in an order that
# follows where the nets lie in memory. Each flip changes the boxes that the
# next ones are judged on, so that order reaches the result: the same
# global.odb, placed again on one machine at one thread count, gave 25,144
# cells mirrored and an HPWL of 2,187,540.9 um in one run and 25,144 and
# 2,187,541.2 um in the next (runs/context_engine_backend.rst, Repeatable
# mirroring). Here nets are taken by decreasing half-perimeter and then by
# database id, and cells in the order their nets first name them.
#
# As in the tool: nets of supply, special nets and nets of more than 100 cell
# pins are not judged (a clock net's box says nothing of a flip); a cell is a
# candidate where one of its pins lies on the edge of the box of a judged net,
# and is placed, not fixed, and of a core master; a flip stays where the
# summed half-perimeter of the judged nets on the cell's pins does not grow.
# Returns "mirrored CELLS, HPWL BEFORE -> AFTER um" (judged nets).

proc mirror_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set order {}
  foreach net [$block getNets] {
    set id [$net getId]
    set sig [$net getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND" || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set ::mirror_box($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $hpwl]
    lappend order [list $hpwl $id $net]
  }
  # Longest first, then by id: a total order (lsort is stable).
  set order [lsort -integer -index 1 -increasing $order]
  set order [lsort -integer -index 0 -decreasing $order]

  set before 0
  foreach item $order { incr before [lindex $item 0] }

  set candidates {}
  array unset seen
  foreach item $order {
    lassign $item hpwl id net
    lassign $::mirror_box($id) x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists seen($name)]} { continue }
      if {![$inst isCore] || [$inst isFixed]} { continue }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { continue }
      if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
        set seen($name) 1
        lappend candidates $inst
      }
    }
  }

  set flip {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} { continue }
      set id [$net getId]
      if {[info exists ::mirror_box($id)]} { lappend nets [list $id $net] }
    }
    set hpwl_before 0
    foreach pair $nets { incr hpwl_before [lindex $::mirror_box([lindex $pair 0]) 4] }
    set orient [$inst getOrient]
    set saved {}
    foreach pair [lsort -unique -index 0 $nets] {
      set id [lindex $pair 0]
      lappend saved $id $::mirror_box($id)
    }
    $inst setLocationOrient [dict get $flip $orient]
    foreach pair [lsort -unique -index 0 $nets] {
      lassign $pair id net
      set box [$net getTermBBox]
      set ::mirror_box($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box dx] + [$box dy]}]]
    }
    set hpwl_after 0
    foreach pair $nets { incr hpwl_after [lindex $::mirror_box([lindex $pair 0]) 4] }
    if {$hpwl_after > $hpwl_before} {
      $inst setLocationOrient $orient
      foreach {id box} $saved { set ::mirror_box($id) $box }
    } else {
      incr mirrored
    }
  }

  set after 0
  foreach item $order { incr after [lindex $::mirror_box([lindex $item 1]) 4] }
  array unset ::mirror_box
  return [format "mirrored %d cells of %d candidates, HPWL %.1f -> %.1f um" \
    $mirrored [llength $candidates] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
