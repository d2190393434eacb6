set failures {}
set lines {}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc fail {text} {
  global failures
  lappend failures $text
}

proc show {label value unit target {detail ""}} {
  global lines
  lappend lines [string trimright [format "  %-12s %8.2f %-3s %-24s %s" $label $value $unit $target $detail]]
}

# TARGETS
# Partition utilization and the SLVT share are the specification's, and so
# is the 10 um bound on the top's channels.
set utilization_max [dict create simd_slice 52.0]
set slvt_max_pct 32.0
set channel_max_um 10.0
set partition_masters [expr {[info exists ::env(FIGURES_PARTITIONS)] ? $::env(FIGURES_PARTITIONS) : "simd_slice"}]

if {[catch {
  if {![file exists $::env(FIGURES_ODB)]} { error "missing $::env(FIGURES_ODB)" }
  read_db $::env(FIGURES_ODB)
  set block [ord::get_db_block]
  set level [$block getName]
  set self_test [expr {[info exists ::env(FIGURES_SELF_TEST)] && $::env(FIGURES_SELF_TEST) eq "1"}]

  set macros {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] in $partition_masters} { lappend partitions $inst }
  }

  # DELIBERATE DAMAGE
  # The core loses a fifth of its height, two of every five standard cells
  # take their SLVT twin, and the west partition moves 8 um west.
  if {$self_test} {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMax] - [$core dy] / 5}]]
    set index 0
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
      if {[incr index] % 5 >= 2} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      # The tree holds its buffers with dont-touch; this session writes nothing.
      $inst setDoNotTouch 0
      $inst swapMaster $twin
    }
    if {[llength $partitions] > 1} {
      set moved [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] 0]
      $moved setPlacementStatus PLACED
      lassign [$moved getLocation] x y
      $moved setLocation [expr {$x - 8000}] $y
    }
    puts "self-test: core a fifth lower, two of five cells SLVT, west partition 8 um west"
  }

  # UTILIZATION
  # Standard cells, taps and macros over the core, as the plan defines it.
  # Fillers and decaps are left out.
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || $type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL $name]} { incr slvt }
    }
  }
  if {$core_area <= 0 || $cells == 0} { error "$level has no core area or no standard cells" }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {[dict exists $utilization_max $level]} {
    set target [dict get $utilization_max $level]
    show utilization $utilization % "at most $target"
    if {$utilization > $target} { fail [format "utilization %.2f%% is over the specification's %.0f%%" $utilization $target] }
  } else {
    show utilization $utilization % "no target at this level"
  }
  lappend lines [format "    cells %.1f, taps %.1f, macros %.1f of a %.1f um2 core" $cell_area $tap_area $macro_area $core_area]

  # THRESHOLD MIX
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  show SLVT $slvt_pct % "at most $slvt_max_pct" "of $cells standard cells"
  if {$slvt_pct > $slvt_max_pct} { fail [format "SLVT share %.2f%% is over the specification's %.0f%%" $slvt_pct $slvt_max_pct] }

  # CHANNELS
  # A partition and a macro face each other where their extents overlap
  # across one axis and no other macro stands between them. The gap across
  # that axis is a channel.
  proc between {first second axis all} {
    set a [$first getBBox]
    set b [$second getBBox]
    foreach other $all {
      if {$other eq $first || $other eq $second} continue
      set c [$other getBBox]
      if {$axis eq "x"} {
        set low [expr {min([$a xMax], [$b xMax])}]
        set high [expr {max([$a xMin], [$b xMin])}]
        set band_low [expr {max([$a yMin], [$b yMin])}]
        set band_high [expr {min([$a yMax], [$b yMax])}]
        if {[$c xMax] > $low && [$c xMin] < $high && [$c yMax] > $band_low && [$c yMin] < $band_high} { return 1 }
      } else {
        set low [expr {min([$a yMax], [$b yMax])}]
        set high [expr {max([$a yMin], [$b yMin])}]
        set band_low [expr {max([$a xMin], [$b xMin])}]
        set band_high [expr {min([$a xMax], [$b xMax])}]
        if {[$c yMax] > $low && [$c yMin] < $high && [$c xMax] > $band_low && [$c xMin] < $band_high} { return 1 }
      }
    }
    return 0
  }

  set channels 0
  set seen {}
  foreach partition $partitions {
    foreach other $macros {
      if {$other eq $partition || [dict exists $seen "$other $partition"]} continue
      dict set seen "$partition $other" 1
      set a [$partition getBBox]
      set b [$other getBBox]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$y_overlap > 0 && $x_overlap <= 0} {
        set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
        set axis x
      } elseif {$x_overlap > 0 && $y_overlap <= 0} {
        set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
        set axis y
      } else {
        continue
      }
      if {[between $partition $other $axis $macros]} continue
      incr channels
      set pair "[$partition getName] to [string map {\\ {}} [$other getName]]"
      show channel $gap um "at most $channel_max_um" $pair
      if {$gap > $channel_max_um} {
        fail [format "channel of %.2f um from %s, the specification allows %.0f um" $gap $pair $channel_max_um]
      }
    }
  }
  if {[llength $partitions] > 1 && !$channels} { fail "$level has [llength $partitions] partitions and no channel between them" }
} message]} {
  puts "FIGURES ERROR: $message"
  exit 2
}

puts "FIGURES $level ($::env(FIGURES_ODB))"
puts [join $lines "\n"]
if {$self_test} {
  set wanted {SLVT*}
  if {[dict exists $utilization_max $level]} { lappend wanted utilization* }
  if {[llength $partitions] > 1} { lappend wanted channel* }
  set caught [lmap pattern $wanted { expr {[lsearch -glob $failures $pattern] >= 0} }]
  foreach failure $failures { puts "  $failure" }
  if {[lsearch $caught 0] < 0} {
    puts "SELF-TEST PASS: the damaged design missed every target that applies ([llength $wanted])"
    exit 0
  }
  puts "SELF-TEST FAIL: the damaged design met a target that it must miss"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FIGURES FAIL: $failure"
  }
  exit 1
}
puts "FIGURES PASS"
