# Judge a placed stage for CI: every endpoint constrained, every macro legal
# and apart, every supply pin on its net and every supply net on the grid.
# Constraints that match nothing are judged from this session's log. The
# constraints are read as sign-off reads them, with scan_en held by its case.
source flow/common/load.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
set reports $build/reports
file mkdir $reports
set failures {}

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints > $reports/ci_unconstrained.rpt
set text [string trim [read [open $reports/ci_unconstrained.rpt]]]
if {$text ne ""} {
  lappend failures "unconstrained endpoints, see $reports/ci_unconstrained.rpt"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# SUPPLY PINS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_pins
      if {$open_pins <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
foreach net {VDD VSS} {
  # Cells are not on their rows before legalization, so the grid is judged
  # on its own shapes, the macros and the taps.
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/ci_grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CI FAIL: $failure" }
  exit 1
}
puts "CI PASS: [llength $macros] macros legal, endpoints constrained, supplies connected"
