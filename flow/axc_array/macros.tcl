source $::env(AXC_ROOT)/flow/axc_array/plan.tcl

set plan [::array_plan::compute]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_y [dict get $plan tile_y]

# tiles in order of their index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "axc_tile"} continue
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 9111 "unexpected tile instance [$inst getName]"
  }
  lappend tiles [list $index $inst]
}
if {[llength $tiles] != $::array_plan::tile_count} {
  utl::error FLW 9112 "found [llength $tiles] tiles, expected $::array_plan::tile_count"
}

foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry index inst
  lassign [::array_plan::tile_origin $plan $index] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-10s at %.3f %.3f" [$inst getName] $x $y]
}

# chained pins must meet their partners in the next tile on the same layer and y
set partners {ctl_out ctl_in host_out host_in ring_out ring_in ring_ret_in ring_ret_out scan_out scan_in}
set misaligned 0
foreach mterm [[::array_plan::tile_master] getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(\w+)(\[\d+\])?$} $name -> bus bit]} continue
  if {![dict exists $partners $bus]} continue
  set east [::array_plan::master_pin $name]
  set west [::array_plan::master_pin "[dict get $partners $bus]$bit"]
  if {[dict get $east layer] ne [dict get $west layer] || abs([dict get $east y] - [dict get $west y]) > 0.0005} {
    puts [format "misaligned %s: %s at %.3f, partner %s at %.3f" $name \
      [dict get $east layer] [dict get $east y] [dict get $west layer] [dict get $west y]]
    incr misaligned
  }
}

# ports on the west and east edges must face their tile pins
foreach {port tile pin} {host_in 0 host_in scan_in 0 scan_in ring_in 0 ring_in ring_out 0 ring_ret_out \
                         host_out 11 host_out scan_out 11 scan_out} {
  foreach bterm [$block getBTerms] {
    if {![regexp "^${port}(\\\[\\d+\\\])\$" [$bterm getName] -> bit]} continue
    set expected [::array_plan::master_pin "$pin$bit"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $expected layer] || abs($y - $tile_y - [dict get $expected y]) > 0.0005} {
      puts [format "misaligned port %s: %s at %.3f, tile pin at %.3f" [$bterm getName] $layer $y \
        [expr {$tile_y + [dict get $expected y]}]]
      incr misaligned
    }
  }
}
if {$misaligned} { utl::error FLW 9113 "$misaligned chained pins or ports are not aligned" }
