# LAYER ADJUSTMENTS
# The lowest signal layer also carries the pin access into the rows, so it
# keeps the most room.
set signal_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside} { lappend signal_layers [$layer getName] }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
foreach layer $signal_layers adjustment {0.45 0.3} {
  if {$layer eq ""} break
  if {$adjustment eq ""} { set adjustment 0.2 }
  set_global_routing_layer_adjustment $layer $adjustment
}
