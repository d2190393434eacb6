# Place the named pins in order, west to east, on tracks of a vertical layer
# along the south or north die edge between x_low and x_high (um). Tracks
# under the power straps (offset and width relative to the core, at the strap
# pitch) are skipped, and the pins are spread evenly over the rest.
proc place_edge_pins {names edge layer x_low x_high strap_offset strap_width strap_pitch} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
  set free {}
  foreach x [$grid getGridX] {
    set x [expr {$x / 1000.0}]
    if {$x < $x_low || $x > $x_high} continue
    set phase [expr {fmod($x - $core_x - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$phase > -0.1 && $phase < $strap_width + 0.1} continue
    if {$phase > $strap_pitch - 0.1} continue
    lappend free $x
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "$count pins but [llength $free] free $layer tracks on the $edge edge"
  }
  set y [expr {$edge eq "south" ? [$die yMin] / 1000.0 + 0.15 : [$die yMax] / 1000.0 - 0.15}]
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
    incr index
  }
}

# Bit names of a bus port, LSB first.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
