# The training events have 470 ps from their pins under the tiles, and a wire from
# the far end of the array to the west region takes about 700 ps at the slow corner.
# Each port's event registers and sequencer are therefore fenced in the south strip
# next to its pins, and the control-bus source next to the control inputs of
# u_tile_0. The long wire then runs from a sequencer to the source register, a path
# with a full cycle and a single gate.

source $::env(AXC_ROOT)/flow/axc_array/plan.tcl

# registers and the logic in front of their D pins, back to the next register or port
proc with_fanin {registers} {
  set cells $registers
  set seen {}
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} continue
        dict set seen [$source getName] 1
        set master [$source getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
        lappend cells $source
        lappend queue $source
      }
    }
  }
  return $cells
}

set plan [::array_plan::compute]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the fences reach up to the last row under the tiles
set tile_bottom [expr {round([dict get $plan tile_y] * $dbu)}]
set top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_bottom} { set top [expr {max($top, [$box yMax])}] }
}

set fences {}
for {set port 0} {$port < $::array_plan::tile_count} {incr port} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    if {[string match "u_seq_$port.*" $name] || [string match "done_q\\\[$port\\\]*" $name]
        || [string match "restart_q\\\[$port\\\]*" $name]} {
      lappend members $inst
    }
  }
  if {![llength $members]} { utl::error FLW 9121 "no sequencer registers found for port $port" }

  set pin [[$block findBTerm "trn_done\[$port\]"] getBBox]
  set left [expr {[$pin xMin] - round(3.0 * $dbu)}]
  set region [odb::dbRegion_create $block "port_$port"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$core yMin] [expr {$left + round(8.0 * $dbu)}] $top
  dict set fences "port_$port" [list $region [with_fanin $members]]
}

# control-bus source beside the west edge of u_tile_0, level with its ctl_in pins
set low 1e9
set high -1e9
for {set bit 0} {$bit < 96} {incr bit} {
  set y [dict get [::array_plan::master_pin "ctl_in\[$bit\]"] y]
  set low [expr {min($low, $y)}]
  set high [expr {max($high, $y)}]
}
set low [expr {round(($low + [dict get $plan tile_y]) * $dbu)}]
set high [expr {round(($high + [dict get $plan tile_y]) * $dbu)}]
set tile_left [expr {round([dict get $plan tile_x] * $dbu)}]
set right [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] <= $tile_left} {
    set right [expr {max($right, [$box xMax])}]
  }
}
set region [odb::dbRegion_create $block control_source]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$right - round(8.0 * $dbu)}] $low $right $high
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match ctl_source* [$inst getName]]} { lappend members $inst }
}
dict set fences control_source [list $region [with_fanin $members]]

# Logic shared by two fences, such as the reset buffers, is left free.
set owners {}
dict for {name fence} $fences {
  foreach inst [lindex $fence 1] { dict lappend owners [$inst getName] $name }
}
dict for {name fence} $fences {
  lassign $fence region cells
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    if {[llength [dict get $owners [$inst getName]]] == 1} { $group addInst $inst }
  }
  puts "fences: $name holds [llength [$group getInsts]] cells"
}
