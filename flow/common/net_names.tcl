# NET NAMES
# Port buffering leaves a port's old name on an inner net, which a netlist
# writer joins to the port, and a net named as an instance reads in SPEF as
# that instance's pins (STA-1652), so that the net loses its parasitics when
# the SPEF is read back. Such nets are renamed; the count is returned.
proc rename_colliding_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {($port ne "NULL" && [$port getNet] ne $net) || [$block findInst $name] ne "NULL"} {
      $net rename ${name}_inner
      incr renamed
    }
  }
  return $renamed
}
