set failures {}
set lines {}

proc fail {text} {
  global failures
  lappend failures $text
}

# TARGETS
# The partition's port registers stay within 30 ps of its register mean, and
# its insertion is at most 150 ps. At the top, each partition's own registers,
# timed in context, are held to the same 30 ps against the top's own register
# mean at SS and FF.
set offset_max_ps 30.0
set insertion_max_ps 150.0
set clock_name core_clk
set partition_masters [expr {[info exists ::env(CLOCK_PARTITIONS)] ? $::env(CLOCK_PARTITIONS) : "simd_slice"}]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Flops that an input port reaches at D, or that drive an output port from Q,
# through buffers only. Clock and scan ports are left out.
proc port_registers {clock_ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK} || [string match scan_* $name] || $name in $clock_ports} continue
    if {[$port getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_buffer $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            dict set found [string map {\\ {}} [$inst getName]] [string map {\\ {}} $name]
          }
        }
      }
    } else {
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
          set net [[$inst findITerm A] getNet]
          continue
        }
        if {[is_flop $inst]} { dict set found [string map {\\ {}} [$inst getName]] [string map {\\ {}} $name] }
        break
      }
    }
  }
  return $found
}

# Arrival of a clock pin in ps, midway between early and late, as the flow's
# clock tree stage and the port budgets count it.
proc arrival_of {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $::clock_name]} { return "" }
  return [expr {[lindex [dict values [dict get $times $::clock_name]] 0] * 1e12}]
}

# A chain of buffers placed at a clock pin, for the self-test
proc delay_clock_pin {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master self_test_delay_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block self_test_clock_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  $iterm disconnect
  $iterm connect $net
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set script [info script]
set self_test [expr {[info exists ::env(CLOCK_SELF_TEST)] && $::env(CLOCK_SELF_TEST) eq "1"}]
set in_context [info exists ::env(CLOCK_IN_CONTEXT)]
set corners SS

# TOP IN CONTEXT
# A plain sta session over the top's netlist and the partition's own, which
# the top's check below starts on this script. The partition's tree is then
# driven by the top's tree, with no driving cell of its own SDC.
if {$in_context && [catch {
  set level $::env(CLOCK_IN_CONTEXT)
  set parasitics $::env(CLOCK_PARASITICS)
  set corners "SS and FF"
  if {$self_test} { set victim_name [setting CLOCK_SELF_TEST_PIN] }

  suppress_msg 1212
  define_corners ss ff
  foreach lib [setting LIB_FILES] { read_liberty -corner ss $lib }
  foreach lib [setting FAST_LIB_FILES] { read_liberty -corner ff $lib }
  foreach lib [setting CLOCK_MACRO_LIBS] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }

  foreach path [setting CLOCK_NETLISTS] {
    if {![file exists $path]} { error "missing $path" }
    read_verilog $path
  }
  link_design $level
  set partitions {}
  foreach master $partition_masters {
    lappend partitions {*}[get_cells -quiet -filter "ref_name == $master" *]
  }
  if {![llength $partitions]} { error "$level instantiates none of $partition_masters" }

  # PARASITICS
  # Each corner keeps a set of its own, since sta reduces a net once for each
  # set with the pin loads of whichever corner asks first. A read with -corner
  # starts a new set for that corner and drops what earlier reads put in it,
  # so only the first read of a corner uses -corner and the rest add to that
  # set by its name. The top's SPEF comes first, because a top-level read
  # replaces the whole network of a net that crosses into a partition.
  set reads {}
  foreach item [setting CLOCK_SPEFS] {
    lassign [split $item =] module path
    if {![file exists $path]} { error "missing $path" }
    if {$module eq $level} {
      set reads [linsert $reads 0 [list "" $path]]
      continue
    }
    foreach partition $partitions {
      if {[get_property $partition ref_name] eq $module} { lappend reads [list [get_full_name $partition] $path] }
    }
  }
  foreach corner {ss ff} {
    set target [list -corner $corner]
    foreach read $reads {
      lassign $read scope path
      set options $target
      if {$scope ne ""} { lappend options -path $scope }
      sta::redirect_string_begin
      read_spef {*}$options $path
      set dropped [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
      if {[llength $dropped]} { error "[llength $dropped] lines of $path were not applied, for example [lindex $dropped 0]" }
      set target [list -name $corner]
    }
  }

  set ::clock_tree_built 1
  read_sdc [setting SDC_FILE]
  set_propagated_clock [all_clocks]

  # MEAN OVER EACH LEVEL'S OWN FLOPS
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
    set name [get_full_name $pin]
    set owner $level
    foreach partition $partitions {
      if {[string first "[get_full_name $partition]/" $name] == 0} { set owner [get_full_name $partition] }
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival $clock_name]} continue
    dict for {corner time} [dict get $arrival $clock_name] {
      dict lappend times [list $owner $corner] [expr {$time * 1e12}]
    }
  }
  set means {}
  foreach owner [concat [list $level] [lmap partition $partitions {get_full_name $partition}]] {
    foreach corner {ss ff} {
      if {![dict exists $times [list $owner $corner]]} { error "$clock_name reaches no flop of $owner at $corner" }
      set values [dict get $times [list $owner $corner]]
      dict set means $owner $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set count [llength [dict get $times [list $level ss]]]
  lappend lines [format "  %-14s %6d flops, mean %.1f ps at SS, %.1f at FF" $level $count \
    [dict get $means $level ss] [dict get $means $level ff]]

  # PARTITIONS AGAINST THE TOP
  # The pin time is the earliest leaf pin on the partition's clock net, so
  # the mean less the pin time is the insertion that the top must allow.
  foreach partition $partitions {
    set name [get_full_name $partition]
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/$clock_name]] {
      if {![llength [$pin vertices]]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $clock_name]} continue
      dict for {corner time} [dict get $arrival $clock_name] {
        if {![dict exists $entry $corner] || $time * 1e12 < [dict get $entry $corner]} { dict set entry $corner [expr {$time * 1e12}] }
      }
    }
    if {[dict size $entry] != 2} { error "no $clock_name arrival at the clock net of $name" }
    foreach corner {ss ff} {
      set mean [dict get $means $name $corner]
      set offset [expr {$mean - [dict get $means $level $corner]}]
      lappend lines [format "  %-14s %s pin %6.1f + insertion %6.1f = %6.1f ps, %+6.1f from the top's mean, at most %.0f" \
        $name [string toupper $corner] [dict get $entry $corner] [expr {$mean - [dict get $entry $corner]}] $mean $offset $offset_max_ps]
      if {abs($offset) > $offset_max_ps} {
        fail [format "%s registers arrive %+.1f ps from the top's mean at %s, the target is %.0f ps" $name $offset [string toupper $corner] $offset_max_ps]
      }
    }
  }
} message]} {
  puts "CLOCK BOUNDARY ERROR: $message"
  exit 2
}

if {!$in_context && [catch {
  source flow/common/load.tcl
  if {![file exists $::env(CLOCK_ODB)]} { error "missing $::env(CLOCK_ODB)" }
  read_db $::env(CLOCK_ODB)
  source flow/common/constraints.tcl
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set level [$block getName]

  # A clock port that still feeds the registers directly has no tree
  set clock_net [[$block findBTerm $clock_name] getNet]
  set sinks [llength [$clock_net getITerms]]
  if {$sinks > 64} { error "$clock_name drives $sinks pins directly, so $level has no clock tree yet" }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} { lappend partitions $inst }
  }
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set registers [port_registers $clock_ports]
  if {$self_test} {
    if {[llength $partitions]} {
      set victim [[lindex $partitions 0] findITerm $clock_name]
    } else {
      set name [lindex [dict keys $registers] 0]
      set victim ""
      foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { set victim [$inst findITerm CLK] }
      }
    }
    set victim_name [string map {\\ {}} [[$victim getInst] getName]]
    delay_clock_pin $victim 6
    puts "self-test: six buffers ahead of $victim_name/[[$victim getMTerm] getName]"
  }

  # TOP: HAND OVER TO A SESSION IN CONTEXT
  # Nets that keep a port's name or are named as an instance are renamed
  # first, because sta would join the first to the port and read the SPEF
  # nodes of the second as that instance's pins.
  if {[llength $partitions]} {
    set build [setting CLOCK_BUILD]
    file mkdir $build
    foreach net [$block getNets] {
      set name [$net getName]
      set port [$block findBTerm $name]
      if {($port ne "NULL" && [$port getNet] ne $net) || [$block findInst $name] ne "NULL"} { $net rename ${name}_inner }
    }
    write_verilog $build/$level.v
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
      set spef $::env(CLOCK_SPEF)
      set ::env(CLOCK_PARASITICS) "$spef and"
    } else {
      set spef $build/$level.spef
      estimate_parasitics -placement -spef_file $spef
      set ::env(CLOCK_PARASITICS) "placement estimate and"
    }
    set partition_spef [setting CLOCK_PARTITION_SPEF]
    append ::env(CLOCK_PARASITICS) " $partition_spef"

    set ::env(CLOCK_IN_CONTEXT) $level
    set ::env(CLOCK_NETLISTS) [list $build/$level.v [setting CLOCK_PARTITION_NETLIST]]
    set ::env(CLOCK_SPEFS) [list $level=$spef]
    set views {}
    foreach master $partition_masters {
      lappend ::env(CLOCK_SPEFS) $master=$partition_spef
      lappend views {*}[lsearch -all -inline -glob $::env(MACRO_LIB_FILES) */${master}_*.lib]
    }
    set ::env(CLOCK_MACRO_LIBS) [concat [lmap lib $::env(MACRO_LIB_FILES) {
      if {$lib in $views} continue
      set lib
    }] [setting CLOCK_PARTITION_LIBS]]
    if {$self_test} { set ::env(CLOCK_SELF_TEST_PIN) $victim_name }
    set status 0
    if {[catch {exec sta -no_init -no_splash -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr} result options]} {
      lassign [dict get $options -errorcode] kind process status
      if {$kind ne "CHILDSTATUS"} { error "sta in context: $result" }
    }
    exit $status
  }

  # Routed parasitics where CLOCK_SPEF names them, else the flow's estimate
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # MEAN OVER THE LEVEL'S OWN REGISTERS
  # Flops are found in the database rather than by all_registers, which stops
  # on a block whose view lacks some of its LEF pins.
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set arrival [arrival_of [get_pins "[$inst getName]/CLK"]]
    if {$arrival ne ""} { dict set arrivals [string map {\\ {}} [$inst getName]] $arrival }
  }
  if {![dict size $arrivals]} { error "$clock_name reaches no register of $level" }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "  registers      %6d  mean %.1f ps, %.1f to %.1f" [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

  if {![llength $partitions]} {
    # PARTITION: PORT REGISTERS AND INSERTION
    set worst 0.0
    set worst_register ""
    set offsets {}
    dict for {inst port} $registers {
      if {![dict exists $arrivals $inst]} { error "port register $inst has no clock arrival" }
      set offset [expr {[dict get $arrivals $inst] - $mean}]
      lappend offsets [list $offset $inst $port]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_register "$inst ($port)"
      }
    }
    if {![llength $offsets]} { error "$level has no port register" }
    set offsets [lsort -real -index 0 $offsets]
    lappend lines [format "  port registers %6d  %+.1f to %+.1f ps from the mean" [llength $offsets] \
      [lindex $offsets 0 0] [lindex $offsets end 0]]
    lappend lines [format "  largest offset %8.1f ps  at most %.0f   %s" [expr {abs($worst)}] $offset_max_ps $worst_register]
    lappend lines [format "  insertion      %8.1f ps  at most %.0f   mean arrival" $mean $insertion_max_ps]
    if {abs($worst) > $offset_max_ps} {
      fail [format "port register %s is %+.1f ps from the mean, the target is %.0f ps" $worst_register $worst $offset_max_ps]
    }
    if {$mean > $insertion_max_ps} {
      fail [format "insertion %.1f ps is over the target of %.0f ps" $mean $insertion_max_ps]
    }
  }
} message]} {
  puts "CLOCK BOUNDARY ERROR: $message"
  exit 2
}

puts "CLOCK BOUNDARY $level ($::env(CLOCK_ODB), $corners, $parasitics)"
puts [join $lines "\n"]
if {$self_test} {
  set caught ""
  foreach failure $failures {
    if {[string first $victim_name $failure] >= 0} { set caught $failure }
  }
  if {$caught ne ""} {
    puts "SELF-TEST PASS: the delayed clock pin failed: $caught"
    exit 0
  }
  puts "SELF-TEST FAIL: the delayed clock pin of $victim_name passed"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK BOUNDARY FAIL: $failure"
  }
  exit 1
}
puts "CLOCK BOUNDARY PASS"
