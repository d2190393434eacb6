set failures {}
set notes {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

# BLOCK PINS BY BIT
# write_verilog connects a block master's bus pins as buses, while the block's
# own netlist may have one port per bit. The top's copy then names each bit.
# Ports that the block's netlist declares as vectors stay whole.
proc bit_connections {body buses} {
  set result ""
  set start 0
  while {[regexp -start $start -indices {\.(\w+)\(\{([^\}]*)\}\)} $body all pin nets]} {
    append result [string range $body $start [expr {[lindex $all 0] - 1}]]
    set name [string range $body {*}$pin]
    if {$name in $buses} {
      append result [string range $body {*}$all]
      set start [expr {[lindex $all 1] + 1}]
      continue
    }
    set bits [split [string range $body {*}$nets] ","]
    set index [llength $bits]
    set pieces {}
    foreach net $bits {
      incr index -1
      lappend pieces ".\\$name\[$index\] ([string trim $net] )"
    }
    append result [join $pieces ",\n    "]
    set start [expr {[lindex $all 1] + 1}]
  }
  return [append result [string range $body $start end]]
}

proc split_block_pins {path masters buses build} {
  set file [open $path]
  set text [read $file]
  close $file
  set changed 0
  foreach master $masters {
    set result ""
    set start 0
    while {[regexp -start $start -indices -line "^\\s*$master\\s+\\S+\\s*\\(" $text head]} {
      set end [string first ");" $text [lindex $head 1]]
      append result [string range $text $start [lindex $head 1]]
      append result [bit_connections [string range $text [expr {[lindex $head 1] + 1}] [expr {$end - 1}]] $buses]
      set start $end
      incr changed
    }
    set text [append result [string range $text $start end]]
  }
  if {!$changed} { return $path }
  set copy [file join $build [file rootname [file tail $path]].bits.v]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# The top's SPEF names a block pin as a bus bit (u_slice0:scan_in[0]). The
# copy escapes the brackets where the block's netlist has one port per bit.
proc escape_block_pins {path instances buses build} {
  set file [open $path]
  set text [read $file]
  close $file
  set names [join [lmap name $instances {regsub -all {[][\\.*+?(){}|^$]} $name {\\&}}] |]
  set vectors [expr {[llength $buses] ? "(?!(?:[join $buses |])\\\[)" : ""}]
  set count [regsub -all "(^|\\s)($names):${vectors}(\\w+)\\\[(\\d+)\\\]" $text {\1\2:\3\\[\4\\]} text]
  if {!$count} { return $path }
  set copy [file join $build [file rootname [file tail $path]].bits.spef]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc vector_ports {path} {
  set file [open $path]
  set names [regexp -all -inline -line {^\s*(?:input|output|inout)\s*\[\d+:\d+\]\s*(\w+)\s*;} [read $file]]
  close $file
  return [lmap {match name} $names {set name}]
}

proc module_names {path} {
  set file [open $path]
  set names [regexp -all -inline -line {^\s*module\s+(\S+)} [read $file]]
  close $file
  return [lmap {match name} $names {set name}]
}

proc figure {value} {
  if {$value eq "" || abs($value) > 1e29} { return "none" }
  return [format %.1f $value]
}

if {[catch {
  set top [setting FLAT_TOP]
  set build [setting FLAT_BUILD build/checks/flat_timing]
  file mkdir $build
  set netlists [setting FLAT_NETLISTS]
  set sdc [setting FLAT_SDC]
  set clocks [setting FLAT_CLOCKS propagated]
  set parasitics [setting FLAT_PARASITICS "as given"]
  set path_count [setting FLAT_PATHS 10]
  foreach path [concat $netlists [list $sdc]] {
    if {![file exists $path]} { error "missing $path" }
  }

  # LIBERTY BY CORNER
  # As in the flow: setup at SS, hold at SS and FF. Macros with one view only
  # are read into both corners.
  suppress_msg 1212
  define_corners ss ff
  foreach lib [setting LIB_FILES] { read_liberty -corner ss $lib }
  foreach lib [setting FAST_LIB_FILES] { read_liberty -corner ff $lib }
  set macro_cells {}
  foreach lib [setting MACRO_LIB_FILES] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
    set file [open $lib]
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $file]] { lappend macro_cells $name }
    close $file
  }

  # NETLISTS
  set block_masters {}
  set block_buses {}
  foreach path [lrange $netlists 1 end] {
    lappend block_masters {*}[module_names $path]
    lappend block_buses {*}[vector_ports $path]
  }
  set sources [list [split_block_pins [lindex $netlists 0] $block_masters $block_buses $build]]
  lappend sources {*}[lrange $netlists 1 end]
  foreach path $sources { read_verilog $path }
  link_design $top

  set blocks {}
  foreach master $block_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] { lappend blocks $cell }
  }
  if {![llength $blocks]} { error "$top instantiates none of $block_masters" }

  # BOUNDARY PINS
  # A block pin whose net at the top reaches no other pin or port is open, and
  # every path through it is missing from the figures below. FLAT_UNUSED_OUTPUTS
  # names block outputs that the top's specification leaves unread (by port
  # name, without the bit): a path into such a pin ends there in the design
  # too, so it is counted and named, not failed. An open input always fails.
  set unused_outputs [setting FLAT_UNUSED_OUTPUTS none]
  if {$unused_outputs eq "none"} { set unused_outputs {} }
  set boundary {}
  foreach block $blocks {
    set open {}
    set unused 0
    set pins [get_pins [get_full_name $block]/*]
    foreach pin $pins {
      lappend boundary $pin
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} { set net "" }
      if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne "")} continue
      set direction [get_property $pin direction]
      set port [string range [get_full_name $pin] [string length "[get_full_name $block]/"] end]
      regsub {\\?\[\d+\\?\]$} $port "" port
      if {$direction eq "output" && $port in $unused_outputs} {
        incr unused
        continue
      }
      lappend open $direction
    }
    set inputs [llength [lsearch -all $open input]]
    set outputs [expr {[llength $open] - $inputs}]
    lappend notes "[get_full_name $block] ([get_property $block ref_name]): [llength $pins] pins, $inputs inputs and $outputs outputs open at the top, $unused outputs unread by specification ([join $unused_outputs {, }])"
    if {[llength $open]} { fail "[get_full_name $block] has $inputs input and $outputs output pins open at the top" }
  }

  # PARASITICS
  # FLAT_SPEFS pairs a module with its SPEF (context_engine=FILE), one
  # extraction of that level for every corner. The top's is read as it is, and
  # a block's onto every instance of that module. The top comes first, because
  # a top-level read replaces the whole network of a net that crosses into a
  # block, and a block's read adds its part to that network.
  set spefs [setting FLAT_SPEFS none]
  if {$spefs eq "none"} {
    lappend notes "parasitics: none, so wires add no delay and only pin loads count"
  } else {
    set reads {}
    foreach item $spefs {
      lassign [split $item =] module path
      if {![file exists $path]} { error "missing $path" }
      if {$module eq $top} {
        set path [escape_block_pins $path [lmap block $blocks {get_full_name $block}] $block_buses $build]
        set reads [linsert $reads 0 [list "" $path]]
        lappend notes "parasitics of $module ($parasitics): $path, read onto $top"
        continue
      }
      set scopes [lmap block $blocks {
        if {[get_property $block ref_name] ne $module} continue
        get_full_name $block
      }]
      if {![llength $scopes]} { error "no instance of $module for $path" }
      foreach scope $scopes { lappend reads [list $scope $path] }
      lappend notes "parasitics of $module ($parasitics): $path, read onto [join $scopes {, }]"
    }

    # Each corner keeps a set of its own, since sta reduces a net once for
    # each set, with the pin loads of whichever corner asks first. A read with
    # -corner starts a new set for that corner and drops what earlier reads
    # put in it, so only the first read of a corner uses -corner and the rest
    # add to that set by its name. sta drops a SPEF line that names no pin or
    # net of the design with a warning only, so each such line fails the check.
    set dropped {}
    foreach corner {ss ff} {
      set target [list -corner $corner]
      foreach read $reads {
        lassign $read scope path
        set options $target
        if {$scope ne ""} { lappend options -path $scope }
        sta::redirect_string_begin
        read_spef {*}$options $path
        foreach line [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]] {
          dict lappend dropped $path $line
        }
        set target [list -name $corner]
      }
    }
    dict for {path lines} $dropped {
      set lines [lsort -unique $lines]
      fail "[llength $lines] lines of $path were not applied, for example [lindex $lines 0]"
    }

    # ANNOTATION IN EVERY CORNER
    # Every net of every SPEF, in every scope it was read onto, must carry at
    # least the SPEF's total capacitance, and the same wire capacitance in
    # both corners, since one extraction serves both.
    set totals {}
    set short {}
    set unequal {}
    set checked 0
    foreach read $reads {
      lassign $read scope path
      if {![dict exists $totals $path]} {
        set file [open $path]
        set text [read $file]
        close $file
        # An extractor's SPEF names nets by index (*D_NET *12), from the
        # name map at its head: each index is replaced by its name.
        set nets [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text]
        set start [string first "\n*NAME_MAP" $text]
        if {$start >= 0} {
          set end [string length $text]
          foreach section {PORTS POWER_NETS GROUND_NETS D_NET} {
            set at [string first "\n*$section" $text [expr {$start + 1}]]
            if {$at >= 0 && $at < $end} { set end $at }
          }
          set map {}
          foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} [string range $text $start $end]] {
            dict set map $index $name
          }
          set named {}
          foreach {match name total} $nets {
            if {[regexp {^\*(\d+)$} $name -> index]} {
              if {![dict exists $map $index]} { error "$path: $name is not in its name map" }
              set name [dict get $map $index]
            }
            lappend named $match $name $total
          }
          set nets $named
        }
        unset text
        dict set totals $path $nets
      }
      set prefix [expr {$scope eq "" ? "" : "$scope/"}]
      foreach {match name total} [dict get $totals $path] {
        # The SPEF escapes every special character of a name (g_port\[0\]\.x);
        # sta's names keep only the escaped brackets.
        regsub -all {\\([^][])} $name {\1} name
        set net [get_nets -quiet $prefix$name]
        if {$net eq ""} {
          lappend short "$prefix$name (no such net)"
          continue
        }
        if {[llength $net] > 1} { error "the SPEF net $prefix$name names [llength $net] nets" }
        set caps [lmap corner {ss ff} {expr {[$net wire_capacitance [sta::find_scene $corner] max] * 1e15}}]
        lassign $caps slow fast
        if {min($slow, $fast) < $total * 0.999 - 1e-4} {
          lappend short [format "%s%s (%.3f fF in the SPEF, %.3f at SS, %.3f at FF)" $prefix $name $total $slow $fast]
        } elseif {abs($slow - $fast) > 1e-3} {
          lappend unequal [format "%s%s (%.3f fF at SS, %.3f at FF)" $prefix $name $slow $fast]
        }
        incr checked
      }
    }
    if {![llength [dict keys $totals]] || !$checked} { error "no net of [join [dict keys $totals] {, }] was found" }
    if {[llength $short]} {
      fail "[llength $short] SPEF nets lack their parasitics in a corner, for example [lindex $short 0]"
    }
    if {[llength $unequal]} {
      fail "[llength $unequal] nets have different wire capacitance at SS and FF, for example [lindex $unequal 0]"
    }

    # A driver with loads but no network, or one whose network misses some of
    # its loads, has no wire delay to them.
    foreach corner {ss ff} {
      sta::redirect_string_begin
      report_parasitic_annotation -name $corner -report_unannotated
      set text [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> none partial]} {
        error "no parasitic annotation report at $corner"
      }
      set bare {}
      set section ""
      foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
        if {$section ne "" || ![regexp {^ (\S+)$} $line -> name]} continue
        if {[string first / $name] < 0} {
          if {[get_ports -quiet $name] eq ""} { error "the annotation report names $name, which is no port" }
          set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        } else {
          set pin [sta::find_pin $name]
          if {$pin eq "NULL"} { error "the annotation report names $name, which is no pin" }
          set net [get_nets -quiet -of_objects $pin]
        }
        # An unconnected output reads as the net NULL.
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
          lappend bare $name
        }
      }
      lappend notes "parasitics at [string toupper $corner]: $checked SPEF nets checked, [expr {$none - [llength $bare]}] drivers without loads unannotated"
      if {[llength $bare]} {
        fail "[llength $bare] loaded drivers have no parasitics at [string toupper $corner], for example [lindex $bare 0]"
      }
      if {$partial} {
        fail "$partial drivers have parasitics for only some of their loads at [string toupper $corner]"
      }
    }
  }

  # CONSTRAINTS
  # The top's SDC of one mode. Partition macros that ship a typical view only
  # get the 10% derate that the partition's own SDC gives them.
  if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
  read_sdc $sdc
  if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
  foreach cell $macro_cells {
    set lib_cells [get_lib_cells -quiet */$cell]
    if {$lib_cells eq ""} continue
    set_timing_derate -early 0.90 -cell_delay $lib_cells
    set_timing_derate -late 1.10 -cell_delay $lib_cells
  }
  lappend notes "constraints: $sdc, clocks $clocks"

  # SELF-TEST
  # Every cell of one partition instance made four times slower must give a
  # negative setup slack across its boundary, and a worse one than before,
  # since the intact design may already miss.
  set self_test [expr {[info exists ::env(FLAT_SELF_TEST)] && $::env(FLAT_SELF_TEST) eq "1"}]
  if {$self_test} {
    set intact_paths [find_timing_paths -path_delay max -corner ss -through $boundary]
    set intact_setup [expr {[llength $intact_paths] ? [get_property [lindex $intact_paths 0] slack] : ""}]
    set slowed [get_full_name [lindex $blocks 1]]
    set_timing_derate -late 4.0 -cell_delay [get_cells $slowed/*]
    lappend notes "self-test: every cell of $slowed has a late derate of 4.0"
  }

  # WHOLE DESIGN
  set figures {}
  foreach {check side corner} {setup max ss hold min ss hold min ff} {
    dict set figures ${check}_wns_$corner [sta::worst_slack -$side -corner $corner]
    dict set figures ${check}_tns_$corner [sta::total_negative_slack -$side -corner $corner]
  }

  # PATHS ACROSS A PARTITION BOUNDARY
  foreach {check side corner} {setup max ss hold min ss hold min ff} {
    set paths [find_timing_paths -path_delay $side -corner $corner -through $boundary \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no $check path at $corner crosses a partition boundary"
      dict set figures ${check}_boundary_wns_$corner ""
      continue
    }
    dict set figures ${check}_boundary_wns_$corner [get_property [lindex $paths 0] slack]
    set lines {}
    foreach path $paths {
      lappend lines [format "    %8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set boundary_paths $check/$corner $lines

    # A new search frees the paths found above, so the report comes last.
    report_checks -path_delay $side -corner $corner -through $boundary -group_path_count $path_count \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $build/${check}_$corner.boundary.rpt
  }
  report_checks -path_delay max -corner ss -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/hold_ff.rpt
} message]} {
  puts "FLAT TIMING ERROR: $message"
  exit 2
}

# REPORT
puts "FLAT TIMING $top"
foreach note $notes {
  puts "note: $note"
}
dict for {name value} $figures {
  puts [format "  %-22s %10s ps" $name [figure $value]]
  if {$value ne "" && abs($value) < 1e29 && $value < 0} {
    fail "$name is [figure $value] ps"
  }
}
if {[info exists boundary_paths]} {
  dict for {key lines} $boundary_paths {
    puts "  worst $key paths across a partition boundary (slack ps, start -> end):"
    puts [join $lines "\n"]
  }
}
puts "  reports in $build"
if {$self_test} {
  set boundary_setup [dict get $figures setup_boundary_wns_ss]
  if {$boundary_setup ne "" && $boundary_setup < 0 && ($intact_setup eq "" || $boundary_setup < $intact_setup) && [llength $failures]} {
    puts "SELF-TEST PASS: the slowed partition failed with [figure $boundary_setup] ps across its boundary, [figure $intact_setup] ps before"
    exit 0
  }
  puts "SELF-TEST FAIL: the slowed partition gave [figure $boundary_setup] ps across its boundary, [figure $intact_setup] ps before"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLAT TIMING FAIL: $failure"
  }
  exit 1
}
puts "FLAT TIMING PASS"
