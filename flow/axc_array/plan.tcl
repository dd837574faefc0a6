# array geometry from the size of the tile's abstract and the frozen die, shared by every hook

namespace eval ::array_plan {
  variable tile_count 12

  proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
  }

  proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc tile_master {} {
    set master [[ord::get_db] findMaster axc_tile]
    if {$master eq "NULL"} { utl::error FLW 9101 "axc_tile is not in the loaded LEF" }
    return $master
  }

  proc compute {} {
    variable tile_count
    set master [tile_master]
    set tile_width [microns [$master getWidth]]
    set tile_height [microns [$master getHeight]]

    # Tile corners sit on 0.432 um in x (site 0.054, M5 pitch 0.048) and 0.192 um in y
    # (M4 pitch 0.048, M6 pitch 0.064), so the tile's pins fall on the array's tracks.
    set tile_x [snap_up $::env(AXC_WEST_REGION) 0.432]
    set tile_y [snap_up $::env(AXC_SOUTH_STRIP) 0.192]
    set pitch [snap_up [expr {$tile_width + $::env(AXC_CHANNEL)}] 0.432]

    # The array's outline is frozen (specification, section Floorplan): derived once at RTL
    # freeze from the strips, the channel and the frozen tile, it is taken as a fixed figure.
    variable frozen_tile {69.120 95.040}
    variable frozen_die {962.064 111.240}
    lassign $frozen_tile frozen_width frozen_height
    if {abs($tile_width - $frozen_width) > 1e-3 || abs($tile_height - $frozen_height) > 1e-3} {
      utl::error FLW 9103 [format "axc_tile is %.3f x %.3f um, not its frozen %.3f x %.3f um" \
        $tile_width $tile_height $frozen_width $frozen_height]
    }
    lassign $frozen_die die_width die_height
    set row_end [expr {$tile_x + ($tile_count - 1) * $pitch + $tile_width}]
    if {$row_end + $::env(AXC_EAST_STRIP) > $die_width + 1e-3
        || $tile_y + $tile_height + $::env(AXC_NORTH_STRIP) > $die_height + 1e-3} {
      utl::error FLW 9104 "the row of tiles and its strips do not fit the frozen die"
    }

    set die [lmap value [list 0 0 $die_width $die_height] { format %.3f $value }]
    set core [lmap value [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]] { format %.3f $value }]
    return [dict create \
      tile_width $tile_width tile_height $tile_height \
      tile_x $tile_x tile_y $tile_y pitch $pitch channel [expr {$pitch - $tile_width}] \
      die $die core $core]
  }

  # lower left corner of u_tile_N
  proc tile_origin {plan index} {
    return [list [expr {[dict get $plan tile_x] + $index * [dict get $plan pitch]}] [dict get $plan tile_y]]
  }

  # centre, layer and size of a pin of the master, in tile coordinates
  proc master_pin {name} {
    set mterm [[tile_master] findMTerm $name]
    if {$mterm eq "NULL"} { utl::error FLW 9102 "axc_tile has no pin $name" }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [dict create \
      x [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      y [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      layer [[$box getTechLayer] getName]]
  }
}
