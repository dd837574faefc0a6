set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFHx1 of the same Vt; the reset synchronizers keep their asynchronous flops
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_en
  # held on its own output until the chains are stitched after global placement
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops to SDFHx1"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { dict incr plain $master }
}
puts "non-scan flops left: $plain"
