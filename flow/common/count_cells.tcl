set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
read_db $::env(RESULTS)/$stage.odb
set groups {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 taps 0}
set areas $groups
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[$master isSequential] || [string match DFF* $name] || [string match SDF* $name]} {
    set kind flops
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffers
  } elseif {[string match INV* $name]} {
    set kind inverters
  } elseif {[string match TIE* $name]} {
    set kind ties
  } elseif {[$master getType] ne "CORE"} {
    set kind taps
  } else {
    set kind logic
  }
  dict incr groups $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set total 0
set total_area 0.0
puts [format "%-12s %8s %12s" kind cells area_um2]
dict for {kind count} $groups {
  puts [format "%-12s %8d %12.2f" $kind $count [dict get $areas $kind]]
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "%-12s %8d %12.2f" total $total $total_area]
