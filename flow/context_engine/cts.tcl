source flow/common/corners.tcl
read_db $build/placed.odb
source flow/common/constraints.tcl
source flow/common/mirror.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/stage_report.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set start [clock seconds]

# PARTITION INSERTION
# The mean clock arrival at the partition's own registers, measured on the
# routed partition with no driver on its clock port and written beside its
# timing views. The view's own clock tree paths give only the earliest pin
# (an SRAM) and the latest register: their midpoint lay 32 ps below the mean
# at SS, and the partitions' registers came that much after the top's.
proc partition_insertion {master pin corner} {
  set file_name $::env(PARTITION_BUILD)/views/${master}_$corner.insertion
  if {![file exists $file_name]} { error "no insertion of $master at $corner: $file_name is missing" }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$pin (\\S+)\$" $text -> time] || ![string is double -strict $time]} {
    error "$file_name gives no insertion for $pin"
  }
  return $time
}

# MACRO CLOCK PINS OFF THE NET
# SRAM and partition clock pins join the trunk once the trees below the
# registers are built, each at its own offset from the register mean.
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* [$master getName]]} {
    lappend srams [list $iterm 60.0 60.0]
  } else {
    set insertion_ss [partition_insertion [$master getName] $pin SS]
    set insertion_ff [partition_insertion [$master getName] $pin FF]
    lappend partitions [list $iterm $insertion_ss $insertion_ff]
    puts [format "%s/%s insertion %.1f ps at SS, %.1f at FF" [$inst getName] $pin $insertion_ss $insertion_ff]
  }
}
foreach item [concat $srams $partitions] {
  [lindex $item 0] disconnect
}

# TILES
# The top's registers sit in the north band and in the two columns beside
# the partitions. Tiles are an eighth of the core wide, split at the
# partitions' north edge.
set core [$block getCoreArea]
set band_floor [$core yMin]
foreach item $partitions {
  set band_floor [expr {max($band_floor, [[[[lindex $item 0] getInst] getBBox] yMax])}]
}
set tile_width [expr {[$core dx] / 8}]
proc tile_of {iterm} {
  global core tile_width band_floor
  lassign [$iterm getAvgXY] found x y
  return [format "%d_%d" [expr {min(7, int(($x - [$core xMin]) / $tile_width))}] [expr {$y >= $band_floor}]]
}
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}
proc add_buffer {name master location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc extent {iterms} {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc halves {iterms} {
  lassign [extent $iterms] width height
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{index a b} { expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]} }} $index] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}
proc groups {iterms size {span 1e9}} {
  if {[llength $iterms] <= $size && [tcl::mathfunc::max {*}[extent $iterms]] <= $span} { return [list $iterms] }
  lassign [halves $iterms] first second
  return [concat [groups $first $size $span] [groups $second $size $span]]
}

# UNGATED TAPS
# The registers without a clock gate get a tap buffer for every group of up
# to 128 in a tile, so that the builder makes compact trees of about the
# depth of a clock gate's.
set gated_nets {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } else {
    dict lappend ungated [tile_of $iterm] $iterm
  }
}
set tap_nets {}
dict for {tile iterms} $ungated {
  foreach group [groups $iterms 128] {
    set name tap_${tile}_[llength $tap_nets]
    set net [add_net clknet_$name]
    add_buffer clkbuf_$name BUFx16f_ASAP7_75t_L [centroid $group] $clock_net $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
  }
}
puts "[llength $tap_nets] ungated taps, [llength $gated_nets] clock gates"

# TREES BELOW TAPS AND GATES
# Without insertion delays the builder puts no delay buffers in, and the
# trunk takes the balancing over. The builder clones the driver of a net
# whose sinks lie far apart, so the taps are held fixed while it runs. A
# cloned clock gate would leave a net without a tree, which stops the stage.
# The tree's nets get no non-default rule: with them, global routing that
# met overflow dropped one net's rule every four passes and did not end
# (judged on context_engine_cts_3).
set tree_options {-no_insertion_delay -apply_ndr none -root_buf BUFx16f_ASAP7_75t_L
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 12}
set ring_net [[$block findBTerm ring_clk] getNet]
set taps [lmap net $tap_nets { [$net getFirstOutput] getInst }]
foreach inst $taps {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets $ring_net] { $net getName }]] {*}$tree_options
foreach inst $taps {
  $inst setPlacementStatus PLACED
}

set trunk_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend trunk_loads $iterm
  set net [[[$iterm getInst] getFirstOutput] getNet]
  set direct 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getSourceType] ne "TIMING"} { incr direct }
  }
  if {$direct > 10} { error "[$net getName] has no tree: $direct loads without buffers" }
}
foreach item $srams {
  lappend trunk_loads [lindex $item 0]
}
set_propagated_clock [all_clocks]
puts "[llength $trunk_loads] trunk loads, trees built after [expr {[clock seconds] - $start}] s"

# WIDE TREES
# The builder gives a clock gate whose registers lie far apart one tree, and
# the trunk sets only the mean arrival below the gate. The leaves of the
# restore distributor's and the write arbiter's gates spread 270 to 400 um
# and arrived up to 77 ps apart at SS, so the port registers at either end
# lay up to 48.9 ps from the register mean after global routing
# (context_engine_route_11). Each tree below a gate or tap whose leaves
# spread more than 24 ps is brought to its latest leaf at the first
# measurement. A leaf (a net of register clock pins alone) that comes
# earlier by more than half a stage gets pad buffers ahead of its driver, by
# the whole stages that it lacks; one that comes later by more than half a
# stage loses its last pad. Registers on a net that also drives tree
# buffers, the gate's own output among them, get a leaf buffer of their own
# when they come early, and pads on it in the next round. Up to four rounds,
# each with the delay that a pad was seen to add in the round before
# (context_engine_cts_10: 19 trees, 25 leaf buffers, 382 pads, every tree
# within 13.3 ps of its target). The trunk then balances each tree's new
# mean. Pads taken off stay in place without a load until the end, like the
# trunk's.
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_tap_* [$inst getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}
proc leaf_means {} {
  set ::clock_tree_built 1
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend sums [[$iterm getNet] getName] [expr {[dict get $corners ss] * 1e12}]
  }
  return [dict map {net times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}
proc pure_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  if {[string match clkbuf_tap_* [[$driver getInst] getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set leaf_stage 24.0
set leaf_pads {}
set leaf_idle {}
set leaf_targets {}
set leaf_changed {}
set leaf_splits 0
set splits_before 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [leaf_means]
  set steps {}
  dict for {name count} $leaf_changed {
    if {[dict exists $means $name] && [dict exists $before $name]} {
      lappend steps [expr {([dict get $means $name] - [dict get $before $name]) / $count}]
    }
  }
  if {[llength $steps]} { set leaf_stage [expr {min(36.0, max(12.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]))}] }
  set trees {}
  dict for {name mean} $means {
    dict lappend trees [[tree_root [$block findNet $name]] getName] [list $name $mean]
  }
  set wide 0
  set worst 0.0
  set leaf_changed {}
  dict for {root leaves} $trees {
    set times [lmap leaf $leaves { lindex $leaf 1 }]
    if {![dict exists $leaf_targets $root]} {
      if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= 24.0} continue
      dict set leaf_targets $root [tcl::mathfunc::max {*}$times]
    }
    set target [dict get $leaf_targets $root]
    set low [expr {[tcl::mathfunc::min {*}$times] - $target}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $target}]
    set worst [expr {max($worst, -$low, $high)}]
    incr wide
    puts [format "wide tree %s, round %d: %d leaves %+.1f to %+.1f ps about its latest leaf" $root $round [llength $leaves] $low $high]
    foreach leaf $leaves {
      lassign $leaf name mean
      set net [$block findNet $name]
      set error [expr {$mean - $target}]
      if {![pure_leaf $net]} {
        if {$error >= -$leaf_stage / 2} continue
        set registers [lmap iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
          set iterm
        }]
        if {![llength $registers]} continue
        set output [add_net clknet_leafsplit_[incr leaf_splits]]
        add_buffer clkbuf_leafsplit_$leaf_splits BUFx8_ASAP7_75t_L [centroid $registers] $net $output
        foreach iterm $registers {
          $iterm disconnect
          $iterm connect $output
        }
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {$error > $leaf_stage / 2 && [dict exists $leaf_pads $name] && [llength [dict get $leaf_pads $name]]} {
        set last [lindex [dict get $leaf_pads $name] end]
        set input [[$last findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$last findITerm A] disconnect
        [$last findITerm Y] disconnect
        [$driver findITerm A] connect $input
        dict set leaf_pads $name [lrange [dict get $leaf_pads $name] 0 end-1]
        lappend leaf_idle $last
        dict set leaf_changed $name -1
        continue
      }
      set count [expr {int(-$error / $leaf_stage + 0.5)}]
      if {$count < 1} continue
      set location [$driver getLocation]
      for {set index 0} {$index < $count} {incr index} {
        set input [[$driver findITerm A] getNet]
        set number [expr {[llength $leaf_idle] + [tcl::mathop::+ 0 {*}[lmap pads [dict values $leaf_pads] { llength $pads }]] + 1}]
        set output [add_net clknet_leafpad_${round}_$number]
        set pad [add_buffer clkbuf_leafpad_${round}_$number BUFx4_ASAP7_75t_L $location $input $output]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $output
        dict lappend leaf_pads $name $pad
      }
      dict set leaf_changed $name $count
    }
  }
  set in_use [tcl::mathop::+ 0 {*}[lmap pads [dict values $leaf_pads] { llength $pads }]]
  puts [format "wide trees, round %d: %d trees within %.1f ps of their latest leaf, %d leaves changed, %d registers' nets split, stage %.1f ps, %d pads in use" \
    $round $wide $worst [dict size $leaf_changed] $leaf_splits $leaf_stage $in_use]
  set before $means
  if {![dict size $leaf_changed] && $leaf_splits == $splits_before} break
  set splits_before $leaf_splits
}
estimate_parasitics -placement

# TRUNK
# core_clk enters at the centre of the north edge. A root buffer under the
# pin feeds the partition clock pins through a branch of their own, and the
# registers through a head buffer, which keeps the branch's long wires off
# the trunk, and a binary trunk along the middle of the band. The trunk's
# three levels end at the centres of the eight tile columns, with the same
# wire and the same number of repeaters on every path. The tiles beside the
# partitions hang on the level above, through a driver at the partitions'
# edge below the last level, since they lie a tile's height lower.
# In each tile, a driver for every group of up to six nearby loads (taps,
# clock gates, SRAMs) hangs directly on the trunk for a first measurement.
proc branch {name loads net} {
  if {[llength $loads] <= 3} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  foreach part [halves $loads] side {0 1} {
    set child [add_net clknet_${name}_$side]
    add_buffer clkbuf_${name}_$side BUFx16f_ASAP7_75t_L [centroid $part] $net $child
    branch ${name}_$side $part $child
  }
}
proc trunk_node {name x y input} {
  set net [add_net clknet_$name]
  add_buffer clkbuf_$name BUFx16f_ASAP7_75t_L [list [expr {round($x)}] [expr {round($y)}]] $input $net
  return $net
}

set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_location [list [$pin_box xMin] [expr {[$core yMax] - 5000}]]
set root_net [add_net clknet_trunk_root]
add_buffer clkbuf_trunk_root BUFx16f_ASAP7_75t_L $root_location $clock_net $root_net
set head_net [add_net clknet_trunk_head]
add_buffer clkbuf_trunk_head BUFx16f_ASAP7_75t_L $root_location $root_net $head_net
branch partition [lmap item $partitions { lindex $item 0 }] $root_net

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set spine_y [expr {($band_floor + [$core yMax]) / 2.0}]
set nodes [list [list $centre_x [trunk_node trunk_0 $centre_x $spine_y $head_net]]]
set levels {}
foreach {level span repeaters} [list 1 [expr {2 * $tile_width}] 2 2 $tile_width 1 3 [expr {$tile_width / 2}] 0] {
  set next {}
  foreach node $nodes {
    lassign $node x parent
    foreach sign {-1 1} {
      set name trunk_${level}_[llength $next]
      set net $parent
      for {set step 1} {$step <= $repeaters} {incr step} {
        set net [trunk_node ${name}_$step [expr {$x + $sign * $span * $step / ($repeaters + 1.0)}] $spine_y $net]
      }
      set end [expr {$x + $sign * $span}]
      lappend next [list $end [trunk_node $name $end $spine_y $net]]
    }
  }
  dict set levels $level [set nodes [lsort -real -index 0 $next]]
}

set tiles {}
foreach iterm $trunk_loads {
  dict lappend tiles [tile_of $iterm] $iterm
}
set sources {}
set group_buffers {}
set group_of {}
dict for {tile iterms} $tiles {
  lassign [split $tile _] column in_band
  if {$in_band} {
    dict set sources $tile [lindex [dict get $levels 3] $column 1]
  } else {
    set x [lindex [dict get $levels 3] $column 0]
    dict set sources $tile [trunk_node trunk_column_$column $x $band_floor [lindex [dict get $levels 2] [expr {$column / 2}] 1]]
  }
  foreach group [groups $iterms 6] {
    set name trunk_tile_${tile}_[llength $group_buffers]
    set net [add_net clknet_$name]
    lappend group_buffers [add_buffer clkbuf_$name BUFx12f_ASAP7_75t_L [centroid $group] [dict get $sources $tile] $net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Repeaters on the long nets of the partition branch are LVT like the rest
# of the tree.
estimate_parasitics -placement
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
repair_clock_nets
unset_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# TRUNK LOADS AND THEIR TARGETS
# A tap or gate is on time when the registers below it arrive at the common
# target. An SRAM clock pin comes 60 ps ahead of it, because the SRAM inputs
# need 50 ps of hold and its read data has over 300 ps of setup slack. A
# partition pin comes ahead by the partition's insertion.
proc registers_below {inst} {
  set found {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend found {*}[registers_below $load]
    } else {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set loads {}
foreach iterm $trunk_loads {
  set inst [$iterm getInst]
  set sram [lsearch -index 0 $srams $iterm]
  if {$sram >= 0} {
    dict set loads [$inst getName] [list $iterm sram {} {*}[lrange [lindex $srams $sram] 1 2]]
  } else {
    dict set loads [$inst getName] [list $iterm registers [registers_below $inst] 0.0 0.0]
  }
}
foreach item $partitions {
  lassign $item iterm insertion_ss insertion_ff
  dict set loads [[$iterm getInst] getName] [list $iterm partition {} $insertion_ss $insertion_ff]
}

# Clock arrival at a pin, midway between early and late, in ps.
proc arrival_at {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} { error "no core_clk arrival at [get_full_name $pin]" }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# Each trunk load's own arrival and the arrival that it adds below it, and
# the register mean, at one corner.
proc measure {corner} {
  global loads
  set ::clock_tree_built 1
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set result {}
  dict for {name load} $loads {
    lassign $load iterm kind below lead_ss lead_ff
    set arrival [arrival_at $iterm $corner]
    if {$kind eq "registers"} {
      set times {}
      foreach pin $below {
        if {[dict exists $registers $pin]} { lappend times [dict get $registers $pin] }
      }
      if {![llength $times]} { error "$name drives no register" }
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $arrival}]
    } else {
      set offset [expr {$corner eq "ss" ? $lead_ss : $lead_ff}]
    }
    dict set result $name [list $arrival $offset]
  }
  return [list $mean $result]
}

# PADS
# Every load is brought to the latest one by pad buffers. A stage adds about
# 24 ps at SS, and the rounds after the first use the delay that a pad was
# seen to add. A load that comes out late by more than half a stage loses its
# own last pad. Buffers taken off stay in place without a load until the
# end, since this session's timer fails on an instance removed under it.
set stage 24.0
set pads {}
set pad_count 0
set idle {}
proc pad {name count} {
  global loads pads band_floor
  set iterm [lindex [dict get $loads $name] 0]
  lassign [$iterm getAvgXY] found x y
  if {[lindex [dict get $loads $name] 1] eq "partition"} { set y [expr {max($y, $band_floor)}] }
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::pad_count]
    set input [$iterm getNet]
    set output [add_net clknet_pad_$number]
    $iterm disconnect
    $iterm connect $output
    dict lappend pads $name [add_buffer clkbuf_pad_$number BUFx4_ASAP7_75t_L [list $x $y] $input $output]
  }
}
proc unpad {name} {
  global loads pads idle
  set iterm [lindex [dict get $loads $name] 0]
  set last [lindex [dict get $pads $name] end]
  set input [[$last findITerm A] getNet]
  $iterm disconnect
  [$last findITerm A] disconnect
  [$last findITerm Y] disconnect
  $iterm connect $input
  dict set pads $name [lrange [dict get $pads $name] 0 end-1]
  lappend idle $last
}
dict for {name load} $loads {
  dict set pads $name {}
}

# GROUPS BY DELAY
# Each tile's loads are grouped again, up to six within 40 um, by the number
# of whole pad stages that they need, and every group shares one pad chain
# ahead of its driver. The target is one stage after the latest load at the
# first measurement. The new groups load the trunk differently, so where a
# load then still comes late, the target moves to it and the grouping is
# made once more from the loads' arrivals less their chains. Buffers of a
# replaced group are taken off and stay in place without a load until the
# end.
proc regroup {target natural} {
  global tiles sources stage idle group_buffers group_of chains
  foreach buffer $group_buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    lappend idle $buffer
  }
  set group_buffers {}
  dict for {tile iterms} $tiles {
    set classes {}
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      dict lappend classes [expr {max(0, int(($target - [dict get $natural $name]) / $stage))}] $iterm
    }
    dict for {count members} $classes {
      foreach group [groups $members 6 40000] {
        set name trunk_group_${tile}_[incr chains]
        set location [centroid $group]
        set input [dict get $sources $tile]
        set first ""
        for {set index 0} {$index < $count} {incr index} {
          set output [add_net clknet_${name}_$index]
          set buffer [add_buffer clkbuf_${name}_$index BUFx4_ASAP7_75t_L $location $input $output]
          lappend group_buffers $buffer
          if {$first eq ""} { set first $buffer }
          set input $output
        }
        set net [add_net clknet_$name]
        set driver [add_buffer clkbuf_$name BUFx12f_ASAP7_75t_L $location $input $net]
        lappend group_buffers $driver
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
          dict set group_of [[$iterm getInst] getName] [list $first $driver]
        }
      }
    }
  }
  estimate_parasitics -placement
}

set chains 0
lassign [measure ss] mean arrivals
set sums [dict map {name item} $arrivals { tcl::mathop::+ {*}$item }]
set target [expr {[tcl::mathfunc::max {*}[dict values $sums]] + $stage}]
regroup $target $sums
lassign [measure ss] mean arrivals
set sums [dict map {name item} $arrivals { tcl::mathop::+ {*}$item }]
set latest [tcl::mathfunc::max {*}[dict values $sums]]
puts [format "groups by delay: target %.1f, latest load %+.1f" $target [expr {$latest - $target}]]
if {$latest > $target + $stage / 2} {
  set natural {}
  dict for {name sum} $sums {
    if {[dict exists $group_of $name] && [lindex [dict get $group_of $name] 0] ne ""} {
      lassign [dict get $group_of $name] first driver
      set sum [expr {$sum - [arrival_at [$driver findITerm A] ss] + [arrival_at [$first findITerm A] ss]}]
    }
    dict set natural $name $sum
  }
  set target $latest
  regroup $target $natural
}
set chain_stages [llength [lsearch -all -glob [lmap buffer $group_buffers { [$buffer getMaster] getName }] BUFx4*]]
puts "[llength $group_buffers] group buffers, $chain_stages of them in chains"

set changed {}
for {set round 0} {$round < 6} {incr round} {
  lassign [measure ss] mean arrivals
  set steps {}
  dict for {name count} $changed {
    lassign [dict get $arrivals $name] arrival offset
    lappend steps [expr {($arrival + $offset - [dict get $sums $name]) / $count}]
  }
  if {[llength $steps]} { set stage [expr {min(36.0, max(18.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]))}] }
  set sums [dict map {name item} $arrivals { tcl::mathop::+ {*}$item }]
  set errors [dict map {name sum} $sums { expr {$sum - $target} }]
  puts [format "round %d: register mean %.1f, loads %.1f to %+.1f about a target of %.1f, stage %.1f" \
    $round $mean [tcl::mathfunc::min {*}[dict values $errors]] [tcl::mathfunc::max {*}[dict values $errors]] $target $stage]
  dict for {name error} $errors {
    if {abs($error) > $stage} { puts [format "  %s %+.1f" $name $error] }
  }
  set changed {}
  dict for {name error} $errors {
    if {$error > $stage / 2 && [llength [dict get $pads $name]]} {
      unpad $name
      dict set changed $name -1
      continue
    }
    set count [expr {int(-$error / $stage + 0.5)}]
    if {$count > 0} {
      pad $name $count
      dict set changed $name $count
    }
  }
  if {![dict size $changed]} break
  estimate_parasitics -placement
}

set pad_buffers [expr {[tcl::mathop::+ 0 {*}[lmap name [dict keys $pads] { llength [dict get $pads $name] }]]}]
puts "pads: $chain_stages in group chains, $pad_buffers on single loads"

# LOADS AT SS AND FF
foreach corner {ss ff} {
  lassign [measure $corner] mean arrivals
  puts [format "%s: register mean %.1f ps" $corner $mean]
  dict for {name item} $arrivals {
    lassign $item arrival offset
    puts [format "  %-60s %-9s %2d pads  pin %6.1f  %+6.1f  = %6.1f  (%+.1f)" $name [lindex [dict get $loads $name] 1] \
      [llength [dict get $pads $name]] $arrival $offset [expr {$arrival + $offset}] [expr {$arrival + $offset - $mean}]]
  }
}
puts "trunk done after [expr {[clock seconds] - $start}] s"

detailed_placement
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

# WIDE LEAVES
# The builder left 161 leaf nets whose registers spread over 30 um, up to
# 145 um on the restore distributor's spare leaves, and the registers at
# their far ends saw 60 to 74 ps of slew at TT once routed against 60 ps
# (context_engine_final_6). A leaf spread over 40 um is cut into groups
# within 30 um, and each group past the first gets a copy of the leaf's
# driver at its centroid, fed from the driver's own input, so that the
# depth stays the same. The port registers are moved after this.
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![pure_leaf $net]} continue
  set registers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $registers] < 2 || [tcl::mathop::+ {*}[extent $registers]] <= 40000} continue
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  foreach group [lrange [groups $registers 10 30000] 1 end] {
    set output [add_net clknet_leafcopy_[incr leaf_copies]]
    add_buffer clkbuf_leafcopy_$leaf_copies [[$driver getMaster] getName] [centroid $group] $input $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "wide leaves: $leaf_copies driver copies"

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

foreach corner {ss ff} {
  set tree [register_arrival core_clk $corner]
  puts [format "tree at %s: mean %.1f, %.1f to %.1f, port registers within %.1f of the mean (%s)" [string toupper $corner] \
    [dict get $tree mean] [dict get $tree min] [dict get $tree max] [dict get $tree port_offset] [dict get $tree port_worst]]
  foreach item [concat $partitions $srams] {
    lassign $item iterm lead_ss lead_ff
    set lead [expr {$corner eq "ss" ? $lead_ss : $lead_ff}]
    puts [format "  %s/%s at %.1f ps, %+.1f against the mean less %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [arrival_at $iterm $corner] [expr {[arrival_at $iterm $corner] + $lead - [dict get $tree mean]}] $lead]
  }
}
puts "tree done after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean register arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
source flow/common/constraints.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK GATE ENABLES
# Placement timed the clock gates with ideal clocks, but a built tree
# reaches a gate ahead of its registers by the depth of the tree below it.
# Where an enable now misses setup, the enable's last logic cell may stand
# far off on the way from one of its sources, so that a signal from another
# source runs there and back. That cell moves next to its gate, the
# repeaters between them and on the cell's own inputs come out, and repair
# buffers the new wires.
proc enable_source {iterm} {
  set repeaters {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads != 1} { return [list $inst $repeaters] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list $inst $repeaters] }
    lappend repeaters $inst
    set iterm [$inst findITerm A]
  }
}
set moved_cells 0
set removed_repeaters {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  set pin [get_pins -quiet [$inst getName]/ENA]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0} continue
  lassign [enable_source $enable] cell repeaters
  if {$cell eq "" || [$cell isFixed] || [[$cell getMaster] isBlock]} continue
  if {[$cell getFirstOutput] eq "NULL"} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$cell getLocation] x y
  set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  if {$distance < 20000} continue
  puts [format "gate enable %s: %.1f ps, %s %.0f um off with %d repeaters" [$inst getName] $slack [$cell getName] \
    [expr {$distance / 1000.0}] [llength $repeaters]]
  $cell setLocation $gate_x $gate_y
  $cell setPlacementStatus PLACED
  incr moved_cells
  foreach input [$cell getITerms] {
    if {![$input isInputSignal]} continue
    lappend repeaters {*}[lindex [enable_source $input] 1]
  }
  lappend removed_repeaters {*}[lmap repeater $repeaters { $repeater getName }]
}
# An empty list would have remove_buffers take every buffer out.
if {[llength $removed_repeaters]} {
  remove_buffers {*}$removed_repeaters
}
puts "gate enables: $moved_cells cells moved to their gates, [llength $removed_repeaters] repeaters removed"
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS with margin for routing, hold at both corners with the
# partition's margin, since the partitions are timed here by their views.
# Hold at SS delays the input ports most: their launch is a reference
# register's arrival, late by 5% for setup and early by 5% for hold with no
# common path to credit, and the hold buffers leave input paths short of
# setup (context_engine_cts_1: -59 ps at trap_sgpr_count[5], with 49 ps of
# hold slack left at FF). A last setup pass speeds up their logic and keeps
# the hold buffers.
#
# Repair must leave the built tree alone: in context_engine_cts_4 the first
# setup pass swapped and sized tree buffers, the register mean moved from
# 672.6 to 642.9 ps and the port registers' offset from 46.7 to 77.4 ps.
# Every buffer and inverter of the trees is held, found from the clock ports
# down through buffers and clock gates. The clock gates are not held, since
# a held gate stops repair_design from buffering the test enable net at its
# SE pin (RSZ-3006).
proc hold_tree {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      if {[$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      incr count
    } else {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { incr count [hold_tree [$output getNet]] }
  }
  return $count
}
set held [expr {[hold_tree $clock_net] + [hold_tree $ring_net]}]
puts "tree held: $held buffers"
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 70

# HOLD REPAIR
# A BUFx2 gives about 35 ps at SS, so the 97 ps that the input ports lack
# took chains of three to eight, 14,420 buffers in all, and global routing
# overflowed among them (context_engine_route_1). The kit's *xp* pattern bars
# the delay cell HB4xp67, which gives about 155 ps at SS for the same area:
# it takes the bulk first, and BUFx2 the rest where its delay would cost
# setup.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 40
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 40

# HOLD BUFFER TRIM
# Hold repair leaves chains longer than hold needs on the input ports
# (eight BUFx2 where about five meet both corners), and they cost setup.
# Each chain is walked from its source, and a cell comes out when the worst
# hold slack through its output, less the delay already taken out above it
# and its own late delay, keeps 10 ps. Hold is repaired again after.
estimate_parasitics -placement
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict set holds [$inst getName] $inst }
}
set children {}
set queue {}
dict for {name inst} $holds {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $holds [[$driver getInst] getName]]} {
    dict lappend children [[$driver getInst] getName] $name
  } else {
    lappend queue [list $name 0.0]
  }
}
# A pin off every timed path reads INF.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
set trimmed {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item name taken
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay 0.0
  foreach edge {rise fall} {
    set output [get_property [get_pins $name/Y] arrival_max_$edge]
    set input [get_property [get_pins $name/A] arrival_max_$edge]
    if {[finite $output] && [finite $input]} {
      set delay [expr {max($delay, $output - $input)}]
    }
  }
  if {[finite $slack] && $delay > 0 && $slack - $taken - $delay >= 10.0} {
    lappend trimmed $name
    set taken [expr {$taken + $delay}]
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] { lappend queue [list $child $taken] }
  }
}
puts "hold buffer trim: [llength $trimmed] of [dict size $holds] taken out"
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 40

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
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

# IDLE BUFFERS OUT
# Only now, since the timer of this session fails on an instance removed
# under it.
foreach buffer [concat $idle $leaf_idle] {
  odb::dbInst_destroy $buffer
}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "cts done after [expr {[clock seconds] - $start}] s"

write_db $build/cts.odb
