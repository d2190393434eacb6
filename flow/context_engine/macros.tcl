source flow/common/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
source flow/context_engine/outline.tcl
set lds_channel 10.0

proc instance {name master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no $master named $name"
}

# PIN TRACKS
# A macro whose pins fall between the top's tracks can't be reached by
# detailed routing (DRT-0255 in the partition's first route). Each hard object
# goes onto the site or row grid and then moves east by whole sites, or north
# by whole rows, until every signal pin on its pin layer lies on a track of
# that layer. Sites and M5 tracks meet every 0.432 um, rows and M4 tracks
# every 2.16 um.
proc pin_residues {inst layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set residues {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [$iterm getAvgXY] found x y
        dict incr residues [expr {(($vertical ? $x : $y) - $origin) % $pitch}]
      }
    }
  }
  return [dict keys $residues]
}

proc place {inst x y orientation layer_name} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set layer [[ord::get_db_tech] findLayer $layer_name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] origin_x origin_y
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set step [expr {$vertical ? 54 : 270}]
  if {$vertical} {
    set origin_x [expr {(($origin_x + $step - 1) / $step) * $step}]
  } else {
    set origin_y [expr {(($origin_y + $step - 1) / $step) * $step}]
  }
  for {set shift 0} {$shift <= 8} {incr shift} {
    if {$vertical} {
      $inst setLocation [expr {$origin_x + $shift * $step}] $origin_y
    } else {
      $inst setLocation $origin_x [expr {$origin_y + $shift * $step}]
    }
    if {[pin_residues $inst $layer] eq {0}} break
  }
  if {[pin_residues $inst $layer] ne {0}} {
    error "[$inst getName]: no shift puts its $layer_name pins on tracks"
  }
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts [format "%-50s %9.3f %8.3f %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orientation]
}

# PARTITIONS
# SIMD 0 to 3 from west to east, RF pins south and stream pins north.
set partition [[ord::get_db] findMaster simd_slice]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set partition_y [expr {$core_y0 + $strip}]
for {set simd 0} {$simd < 4} {incr simd} {
  set x [expr {$core_x0 + $west + $gap + $simd * ($partition_width + $gap)}]
  place [instance u_slice$simd simd_slice] $x $partition_y R0 M5
}

# CHANNELS
# The 5 um beside each partition and the 5 um between the partitions and the
# band carry wiring only. Their rows are cut away as well, because the taps and
# end caps that would stand in them fail the detailed placement check.
proc block_placement {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [expr {round($x0 * 1000)}]
  set y0 [expr {round($y0 * 1000)}]
  set x1 [expr {round($x1 * 1000)}]
  set y1 [expr {round($y1 * 1000)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set pieces [list [list [$box xMin] [expr {$x0 - ($x0 - [$box xMin]) % $site_width}]] \
      [list [expr {$x1 + ($site_width - ($x1 - [$box xMin]) % $site_width) % $site_width}] [$box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece start end
      set sites [expr {($end - $start) / $site_width}]
      if {$sites <= 0} continue
      odb::dbRow_create $block ${name}_$index $site $start $row_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
set partition_top [expr {$partition_y + $partition_height}]
set west_edge [expr {$core_x0 + $west}]
set east_edge [expr {$core_x0 + $west + 5 * $gap + 4 * $partition_width}]
for {set simd 0} {$simd <= 4} {incr simd} {
  set x [expr {$west_edge + $simd * ($partition_width + $gap)}]
  block_placement $x $partition_y [expr {$x + $gap}] $partition_top
}
block_placement $west_edge $partition_top $east_edge [expr {$partition_top + $band_gap}]

# LDS SRAMS
# Two facing pairs on the south edge of the east column, back to back, with
# 18 um of LDS port and bank logic between them and the east pins. Low halves
# west, high halves east. Bank 0 turns its pins east (MY), bank 1 west (R0),
# so each pair shares a 10 um channel with its write mux and read select.
# Address and control pins are at the north end, toward the band.
set lds_width 16.72
set low_x $east_edge
set high_x [expr {$low_x + 2 * $lds_width + $lds_channel}]
place [instance u_lds_staging.g_bank\[0\].u_low.u_macro fakeram_256x128] $low_x $core_y0 MY M4
place [instance u_lds_staging.g_bank\[1\].u_low.u_macro fakeram_256x128] [expr {$low_x + $lds_width + $lds_channel}] $core_y0 R0 M4
place [instance u_lds_staging.g_bank\[0\].u_high.u_macro fakeram_256x128] $high_x $core_y0 MY M4
place [instance u_lds_staging.g_bank\[1\].u_high.u_macro fakeram_256x128] [expr {$high_x + $lds_width + $lds_channel}] $core_y0 R0 M4

# COLLECTOR SRAM
# On the west edge at the height of the band, pins east onto the band's rows
# and its 12 um pin channel.
set collector [instance u_state_collector.u_sram.u_macro fakeram7_128x64]
place $collector $core_x0 [expr {$partition_top + $band_gap}] MY M4

write_db $build/macros.odb
