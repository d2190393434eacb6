source flow/common/corners.tcl
read_db $build/placed.odb
source flow/common/constraints.tcl
source flow/common/mirror.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/stage_report.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own, clocked apart
# from their flops. Each SRAM clock pin is therefore taken off the clock while
# the tree is built, and a flop with nothing but its clock connected stands in
# for it at the pin, so a leaf of the register tree is built there.
set sram_clocks {}
set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    set stand_in [odb::dbInst_create $block $stand_in_master sram_clock_stand_in_[llength $sram_clocks]]
    lassign [$iterm getAvgXY] found x y
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus PLACED
    $iterm disconnect
    [$stand_in findITerm CLK] connect $net
    lappend sram_clocks [list $iterm $stand_in]
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clocks]"

# CLOCK TREE
# Small leaf clusters, because the port flops stand in long rows along the
# edges and a wide cluster there gives a slow leaf net.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 12 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE DOMAINS
# A clock net's domain is the net above its chain of tree buffers: the port
# net, or the output of a clock gate. A sink may move only within its domain.
proc domain_of {net} {
  global domains
  set name [$net getName]
  if {[info exists domains($name)]} { return $domains($name) }
  set root $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set root [domain_of [[$inst findITerm A] getNet]]
    }
  }
  set domains($name) $root
  return $root
}

proc arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $times] 0] $corner] * 1e12}]
}

# Register clock pins by net at SS, with the mean over all of them.
proc leaf_arrivals {clock} {
  set ::clock_tree_built 1
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm [expr {[dict get $corners ss] * 1e12}]]
  }
  return $leaves
}

proc mean_of {leaves} {
  set sum 0.0
  set count 0
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 1]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the net
# above the stand-in's leaf whose arrival brings the pin closest to 60 ps
# before the register mean at SS. The SRAM's inputs need 50 ps of hold, its
# read data has 300 ps of setup slack, and an edge at the mean cost over 500
# hold buffers on the write data.
set target [expr {[mean_of [leaf_arrivals core_clk]] - 60}]
set index 0
foreach item $sram_clocks {
  lassign $item iterm stand_in
  set sources {}
  set net [[$stand_in findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set net [[$driver findITerm A] getNet]
    lappend sources $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_sram_$index]
  set branch [odb::dbNet_create $block clknet_sram_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best ""
  foreach source $sources {
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set time [arrival_at $pin ss]
    [$buffer findITerm A] disconnect
    if {$best eq "" || abs($time - $target) < abs([lindex $best 0] - $target)} { set best [list $time $source] }
    if {$time < $target} break
  }
  [$buffer findITerm A] connect [lindex $best 1]
  puts [format "%s fed from %s, %.1f ps at SS against %.1f" [get_full_name $pin] [[lindex $best 1] getName] [lindex $best 0] $target]
  incr index
}
estimate_parasitics -placement

# DOMAIN BALANCE
# The builder pads the ungated domain with delay buffers to meet the gated
# ones, and the SRAM branches then load it further. A domain whose registers
# come more than 12 ps after the mean loses its delay buffers one at a time.
# A bypassed buffer stays in place without loads until the end.
proc domain_means {leaves} {
  set sums {}
  dict for {name sinks} $leaves {
    set domain [domain_of [[ord::get_db_block] findNet $name]]
    foreach sink $sinks {
      dict lappend sums $domain [lindex $sink 1]
    }
  }
  return [dict map {domain times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}
set bypassed {}
for {set round 0} {$round < 4} {incr round} {
  set leaves [leaf_arrivals core_clk]
  set mean [mean_of $leaves]
  set late ""
  dict for {domain time} [domain_means $leaves] {
    if {$time - $mean > 12 && ($late eq "" || $time > [lindex $late 1])} { set late [list $domain $time] }
  }
  if {$late eq ""} break
  set chain ""
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    if {[domain_of $net] ne [lindex $late 0]} continue
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { set driver [$term getInst] }
      }
      if {$driver eq ""} break
      if {[string match delaybuf* [$driver getName]] && $driver ni $bypassed} { set chain $driver }
      set net [[$driver findITerm A] getNet]
    }
    break
  }
  if {$chain eq ""} break
  set input [[$chain findITerm A] getNet]
  foreach load [[[$chain findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $input
  }
  lappend bypassed $chain
  puts [format "domain %s at %.1f ps against a mean of %.1f: %s bypassed" [[lindex $late 0] getName] [lindex $late 1] $mean [$chain getName]]
  estimate_parasitics -placement
}

# SINK TRIM
# The builder leaves a few registers on an upper level of the tree or on a
# leaf that spans a whole edge. Each register more than 25 ps off the mean
# moves to the nearest leaf of its own domain, up to 20 um away, whose
# registers are all within 12 ps of the mean, and each leaf takes two at
# most. A round that widens the spread is undone.
proc spread_of {leaves} {
  set times {}
  dict for {name sinks} $leaves {
    foreach sink $sinks { lappend times [lindex $sink 1] }
  }
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
for {set round 0} {$round < 3} {incr round} {
  set leaves [leaf_arrivals core_clk]
  set mean [mean_of $leaves]
  set spread [spread_of $leaves]
  set good {}
  dict for {name sinks} $leaves {
    set times [lmap sink $sinks { lindex $sink 1 }]
    if {[tcl::mathfunc::max {*}$times] - $mean > 12 || $mean - [tcl::mathfunc::min {*}$times] > 12} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend good [list [domain_of $net] $net {*}[[$iterm getInst] getLocation]] }
    }
  }
  set moves {}
  set taken {}
  dict for {name sinks} $leaves {
    foreach sink $sinks {
      lassign $sink iterm time
      if {abs($time - $mean) <= 25} continue
      set domain [domain_of [$iterm getNet]]
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $good {
        lassign $leaf leaf_domain net leaf_x leaf_y
        if {$leaf_domain ne $domain || $net eq [$iterm getNet]} continue
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > 20000} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
      if {$best eq ""} continue
      set net [lindex $best 1]
      dict incr taken [$net getName]
      lappend moves [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  set after [spread_of [leaf_arrivals core_clk]]
  if {$after > $spread} {
    foreach move $moves {
      lassign $move iterm net
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "trim round %d: %d moves undone, spread %.1f ps would be %.1f" $round [llength $moves] $spread $after]
    break
  }
  puts [format "trim round %d: %d registers moved, spread %.1f ps to %.1f" $round [llength $moves] $spread $after]
}

# PORT REGISTERS
# The port budgets need the port registers within 30 ps of the register
# mean. A port register more than 20 ps off moves, as above, to the nearest
# good leaf of its own domain, here up to 40 um away and four to a leaf. A
# round that widens the port registers' offset is undone.
proc port_register_names {} {
  set data_inputs [get_ports -quiet [all_inputs -no_clocks] -filter "name !~ scan_*"]
  set data_outputs [get_ports -quiet [all_outputs] -filter "name !~ scan_*"]
  set names {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  return $names
}
# A register that the builder left on a branch net, among tree buffers,
# sees that net's slew wherever it stands, so it moves to a leaf as well.
proc on_branch {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} { return 1 }
  }
  return 0
}
set port_registers [port_register_names]
for {set round 0} {$round < 3} {incr round} {
  set offset [dict get [register_arrival core_clk ss] port_offset]
  set leaves [leaf_arrivals core_clk]
  set mean [mean_of $leaves]
  set good {}
  dict for {name sinks} $leaves {
    set times [lmap sink $sinks { lindex $sink 1 }]
    if {[tcl::mathfunc::max {*}$times] - $mean > 12 || $mean - [tcl::mathfunc::min {*}$times] > 12} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend good [list [domain_of $net] $net {*}[[$iterm getInst] getLocation]] }
    }
  }
  set moves {}
  set taken {}
  dict for {name sinks} $leaves {
    foreach sink $sinks {
      lassign $sink iterm time
      set port_register [dict exists $port_registers [[$iterm getInst] getName]]
      if {!([on_branch [$iterm getNet]] || ($port_register && abs($time - $mean) > 20))} continue
      set domain [domain_of [$iterm getNet]]
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $good {
        lassign $leaf leaf_domain net leaf_x leaf_y
        if {$leaf_domain ne $domain || $net eq [$iterm getNet]} continue
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > 40000} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
      if {$best eq ""} continue
      set net [lindex $best 1]
      dict incr taken [$net getName]
      lappend moves [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  set after [dict get [register_arrival core_clk ss] port_offset]
  if {$after > $offset} {
    foreach move $moves {
      lassign $move iterm net
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "port round %d: %d moves undone, port offset %.1f ps would be %.1f" $round [llength $moves] $offset $after]
    break
  }
  puts [format "port round %d: %d port registers moved, port offset %.1f ps to %.1f" $round [llength $moves] $offset $after]
}

global_connect
detailed_placement
estimate_parasitics -placement

set tree [register_arrival core_clk ss]
puts [format "tree at SS: mean %.1f, %.1f to %.1f, port registers within %.1f of the mean (%s)" \
  [dict get $tree mean] [dict get $tree min] [dict get $tree max] [dict get $tree port_offset] [dict get $tree port_worst]]
foreach item $sram_clocks {
  set iterm [lindex $item 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s clock at %.1f ps" [get_full_name $pin] [arrival_at $pin ss]]
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean register arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
source flow/common/constraints.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup at SS with margin for routing, hold at both corners with margin for
# flat timing at the top, which read 4 to 6 ps worse than the block alone.
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 40
detailed_placement
puts "mirror: [mirror_cells]"
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $reports/cts_hold.rpt
stage_summary cts core_clk

# STAND-INS OUT
# Only now, since the timer of this session fails on an instance removed
# under it. A leaf left with no load goes with its stand-in, and the
# bypassed delay buffers go too.
foreach buffer $bypassed {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
foreach item $sram_clocks {
  set stand_in [lindex $item 1]
  set leaf_net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  if {[llength [$leaf_net getITerms]] == 1} {
    set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
}

write_db $build/cts.odb
