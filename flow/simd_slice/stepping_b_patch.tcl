set block [ord::get_db_block]
set db [ord::get_db]
set patch_cells {}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

# Every term is taken from a register's output by the register's name,
# because the base netlist was buffered, resized and restructured after
# synthesis. QN carries the register's inverted value.
proc register_qn {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "$name has no QN net" }
  return $net
}

# A new cell with its inputs on the given nets and its output on a new net
# of its own, which is returned.
proc gate {name master inputs {output Y}} {
  global patch_cells
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell_master stepping_b_$name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block stepping_b_${name}_net]
  [$inst findITerm $output] connect $net
  lappend patch_cells $inst
  return $net
}

# The pin loses its net to a new cell that takes the old net as one input.
proc splice {iterm name master old_pin inputs} {
  set old [$iterm getNet]
  if {$old eq "NULL"} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected" }
  set net [gate $name $master [dict merge $inputs [dict create $old_pin $old]]]
  $iterm disconnect
  $iterm connect $net
  return $net
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# REGISTERS OF THE READ-OUT
set write_bank_n [register_qn u_staging.write_bank_reg]
set read_bank_n [register_qn u_staging.read_bank_reg]
set write_valid_n [register_qn u_staging.write_valid_reg]
set flight_n [register_qn u_staging.flight_reg]
set restore_mode_n [register_qn u_sequencer.restore_mode_reg]
set readable_n(0) [register_qn {u_staging.bank_readable[0]_reg}]
set readable_n(1) [register_qn {u_staging.bank_readable[1]_reg}]
for {set bit 0} {$bit < 6} {incr bit} {
  set write_row_n($bit) [register_qn "u_staging.write_row\[$bit\]_reg"]
  set read_row_n($bit) [register_qn "u_staging.read_row\[$bit\]_reg"]
}

# RESET
# The synchronous reset of the new flops comes from the buffer tree behind
# the core_rst_n port, from the net of that tree closest to the staging
# control.
set reset_nets {}
set pending [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend pending [[$inst findITerm Y] getNet]
  }
}
lassign [inst_xy [find_inst u_staging.flight_reg]] anchor_x anchor_y
set reset ""
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [inst_xy [$iterm getInst]] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$reset eq "" || $distance < $reset_distance} {
      set reset $net
      set reset_distance $distance
    }
  }
}
if {$reset eq ""} { error "no buffered net behind core_rst_n" }
puts [format "reset taken from %s, %.1f um from u_staging.flight_reg" [$reset getName] [expr {$reset_distance / 1000.0}]]

# NEW FLOPS
# Scan flops of the flow's flop flavour. Their clock, scan input and enable
# are joined below, once their place is known.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
foreach name {u_staging.read_lost_reg u_staging.save_stall_reg} {
  if {[$block findInst $name] ne "NULL"} { error "$name is already in the database" }
  set flop [odb::dbInst_create $block $flop_master $name]
  set qn [odb::dbNet_create $block stepping_b_[string map {u_staging. {} _reg {}} $name]_qn]
  [$flop findITerm QN] connect $qn
  lappend new_flops $flop
  lappend patch_cells $flop
}
lassign $new_flops read_lost_flop save_stall_flop
set read_lost_n [[$read_lost_flop findITerm QN] getNet]
set save_stall_n [[$save_stall_flop findITerm QN] getNet]

# EARLY READ OF THE BANK BEING WRITTEN
# read_row < write_row as a ripple of majority gates from the low bit, in
# the QN polarity of read_row: below(i) = MAJ(!read_row[i], write_row[i], below(i-1)).
set read_bank [gate read_bank INVx2_ASAP7_75t_R [dict create A $read_bank_n]]
set read_bank_low [gate read_bank_low INVx1_ASAP7_75t_R [dict create A $read_bank]]
for {set bit 0} {$bit < 6} {incr bit} {
  set write_row($bit) [gate write_row_$bit INVx1_ASAP7_75t_R [dict create A $write_row_n($bit)]]
}
set below [gate row_below_0 AND2x2_ASAP7_75t_R [dict create A $read_row_n(0) B $write_row(0)]]
for {set bit 1} {$bit < 6} {incr bit} {
  set below [gate row_below_$bit MAJx2_ASAP7_75t_R [dict create A $read_row_n($bit) B $write_row($bit) C $below]]
}
set rows_16 [gate rows_16 OR2x2_ASAP7_75t_R [dict create A $write_row(4) B $write_row(5)]]
set same_bank [gate same_bank XNOR2x1_ASAP7_75t_R [dict create A $write_bank_n B $read_bank_low]]
set early_bank [gate early_bank AND4x1_ASAP7_75t_R \
  [dict create A $restore_mode_n B $flight_n C $same_bank D $rows_16]]

# early_start = read_early && !flight && !write_valid
# read_wait   = read_early && !flight && write_valid
set early_start_n [gate early_start_n NAND3x1_ASAP7_75t_R [dict create A $early_bank B $below C $write_valid_n]]
set early_start [gate early_start INVx2_ASAP7_75t_R [dict create A $early_start_n]]
set write_valid [gate write_valid INVx1_ASAP7_75t_R [dict create A $write_valid_n]]
set read_wait [gate read_wait AND3x1_ASAP7_75t_R [dict create A $early_bank B $below C $write_valid]]

# SAVE STALL
set wait_n [gate read_wait_n NAND2x1_ASAP7_75t_R [dict create A $reset B $read_wait]]
[$read_lost_flop findITerm D] connect [gate read_lost_next AND3x1_ASAP7_75t_R \
  [dict create A $reset B $read_wait C $read_lost_n]]
[$save_stall_flop findITerm D] connect [gate save_stall_next NOR2x1_ASAP7_75t_R \
  [dict create A $wait_n B $read_lost_n]]

# READ START
# The early start is ORed into every load of the base read start: the
# flight flop, the flight bank and the macro enables. The final and last
# flags of an early read are cleared unless the read bank is readable.
splice [[find_inst u_staging.flight_reg] findITerm D] flight_next AO21x1_ASAP7_75t_R B \
  [dict create A1 $reset A2 $early_start]
splice [[find_inst u_staging.flight_bank_reg] findITerm D] flight_bank_next AO22x1_ASAP7_75t_R B2 \
  [dict create A1 $early_start A2 $read_bank B1 $early_start_n]
set readable_n_selected [gate readable_n_selected AO22x1_ASAP7_75t_R \
  [dict create A1 $read_bank A2 $readable_n(1) B1 $read_bank_low B2 $readable_n(0)]]
set final_allowed [gate final_allowed NAND2x1_ASAP7_75t_R [dict create A $early_start B $readable_n_selected]]
foreach register {flight_final flight_last} {
  splice [[find_inst u_staging.${register}_reg] findITerm D] ${register}_next AND2x2_ASAP7_75t_R A \
    [dict create B $final_allowed]
}

# The macro enables are taken where each bank's enable gate drives the
# buffers that carry it to the bank's two macros, so that the buffers keep
# driving the long wires. Every load behind that net must be one of the
# bank's enable pins.
proc buffered_root {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 16} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  error "buffer chain too deep above [[$iterm getInst] getName]"
}
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_staging\.g_bank\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} [$inst getName] -> bank half]} continue
  dict lappend enables $bank [$inst findITerm ce_in]
}
if {[lsort [dict keys $enables]] ne {0 1} || [llength [concat {*}[dict values $enables]]] != 4} {
  error "expected two staging banks of two macros each"
}
dict for {bank pins} $enables {
  set roots [lsort -unique [lmap pin $pins { buffered_root $pin }]]
  if {[llength $roots] != 1} { error "the enables of bank $bank come from [llength $roots] gates" }
  set root [lindex $roots 0]
  set loads [buffered_loads $root]
  if {[lsort $loads] ne [lsort $pins]} { error "the enable gate of bank $bank drives more than its macros" }
  set select [expr {$bank ? $read_bank : $read_bank_low}]
  set net [gate macro_enable_$bank AO21x1_ASAP7_75t_R [dict create A1 $early_start A2 $select B $root]]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq [lindex $patch_cells end]} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# SAVE-ISSUE DECISION
# Synthesis spread save_reserve over several cones (issue_enable's next
# state holds a copy of its terms), so there is no single final gate. The
# read-busy register reaches nothing but the decision, so its value as the
# decision sees it becomes read_busy || save_stall, which puts !save_stall
# into every copy. Scan paths behind its buffers and inverters keep the
# register's own value.
set busy_n [register_qn u_rf_adapter.read_busy_reg]
set busy_gates {0 {read_busy_stall_n AND2x2_ASAP7_75t_R} 1 {read_busy_stall NAND2x1_ASAP7_75t_R}}
set busy_gated {}
set busy_moved 0
set pending [list [list $busy_n 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} { error "the read-busy term reaches port [[lindex [$net getBTerms] 0] getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $patch_cells $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} continue
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $polarity]
      continue
    }
    if {[regexp {^INV} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
      continue
    }
    if {![dict exists $busy_gated $polarity]} {
      lassign [dict get $busy_gates $polarity] name master
      dict set busy_gated $polarity [gate $name $master [dict create A $busy_n B $save_stall_n]]
    }
    $iterm disconnect
    $iterm connect [dict get $busy_gated $polarity]
    incr busy_moved
  }
}
if {$busy_moved == 0} { error "the read-busy register loads no decision logic" }
puts "decision pins moved to read_busy || save_stall: $busy_moved"

# ESTIMATED PLACES
# The mean of the other pins on a new cell's signal nets, with new cells at
# their last estimate. Nets of more than 24 pins and the given nets (clock,
# scan enable, reset) are left out, since their pins spread far.
proc estimate_places {cells skip} {
  set places {}
  for {set round 0} {$round < 4} {incr round} {
    foreach cell $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skip $net] >= 0} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell} continue
          if {[dict exists $places $inst]} {
            lassign [dict get $places $inst] x y
          } elseif {[lsearch -exact $cells $inst] < 0} {
            lassign [inst_xy $inst] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} { dict set places $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }
  foreach cell $cells {
    if {![dict exists $places $cell]} { error "no place found for [$cell getName]" }
  }
  return $places
}

proc centroid {places cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign [dict get $places $cell] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

set places [estimate_places $patch_cells [list $reset]]
lassign [centroid $places $new_flops] flops_x flops_y
puts [format "new flops wanted near (%.2f, %.2f) um" [expr {$flops_x / 1000.0}] [expr {$flops_y / 1000.0}]]

# CLOCK LEAF
# The new flops join the nearest leaf of the ungated core_clk tree that has
# room for two more sinks within the tree's cluster size of ten.
set leaf_size 10
set clock_port_net [[$block findBTerm core_clk] getNet]
proc ungated_root {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $net }
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# The tree builder hangs dummy loads (an inverter with nothing on its output)
# on some leaves to balance them, and they count as sinks here.
proc dummy_load {inst} {
  if {![string match INV* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 1}
}
set leaf ""
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set leaf_net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    if {[dummy_load [$iterm getInst]]} continue
    set leaf_net 0
  }
  if {!$leaf_net || $sinks + 2 > $leaf_size} continue
  if {[ungated_root $net] ne $clock_port_net} continue
  lassign [inst_xy $inst] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_sinks $sinks
    set leaf_distance $distance
  }
}
if {$leaf eq ""} { error "no ungated core_clk leaf has room for two flops" }
foreach flop $new_flops {
  [$flop findITerm CLK] connect $leaf
}
puts [format "clock leaf %s: %d sinks before, %.1f um away" [$leaf getName] $leaf_sinks [expr {$leaf_distance / 1000.0}]]

# SCAN
# The flops go into the chain link, from one scan flop's QN straight to the
# next one's SI, closest to them, preferring a link on their own leaf so
# that shift hold sees no skew. Both take that link's scan enable.
set link ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set si_net [[$inst findITerm SI] getNet]
  set previous ""
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} { set previous [$iterm getInst] }
  }
  if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]} continue
  lassign [inst_xy $inst] x y
  lassign [inst_xy $previous] previous_x previous_y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y) + abs($previous_x - $flops_x) + abs($previous_y - $flops_y)}]
  set same_leaf [expr {[[$inst findITerm CLK] getNet] eq $leaf && [[$previous findITerm CLK] getNet] eq $leaf}]
  set score [expr {$distance - ($same_leaf ? 40000 : 0)}]
  if {$link eq "" || $score < $link_score} {
    set link [list $previous $inst]
    set link_score $score
    set link_distance $distance
    set link_same_leaf $same_leaf
  }
}
if {$link eq ""} { error "no scan link between two scan flops" }
lassign $link scan_before scan_after
set link_net [[$scan_after findITerm SI] getNet]
[$read_lost_flop findITerm SI] connect $link_net
[$save_stall_flop findITerm SI] connect $read_lost_n
[$scan_after findITerm SI] disconnect
[$scan_after findITerm SI] connect $save_stall_n
set scan_enable [[$scan_before findITerm SE] getNet]
foreach flop $new_flops {
  [$flop findITerm SE] connect $scan_enable
}
puts [format "scan link %s -> %s restitched (%s leaf, %.1f um), scan enable %s" \
  [$scan_before getName] [$scan_after getName] [expr {$link_same_leaf ? "same" : "other"}] \
  [expr {$link_distance / 1000.0}] [$scan_enable getName]]

set places [estimate_places $patch_cells [list $reset $scan_enable]]
puts "cells added by the patch: [llength $patch_cells]"
