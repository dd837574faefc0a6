# The tile's outline is frozen (specification, section Floorplan): it was derived once at RTL
# freeze from the synthesized cell area with every flop counted as SDFHx1, divided by the 58%
# starting utilization at a height 1.4 times the width, with the width snapped to 0.432 um
# (site 0.054 um, M5 pitch 0.048 um) and the height to 2.16 um (eight rows, M4 pitch 0.048 um).
# The netlist's cell area is reported against it, not used to size it.
set core_width 67.392
set core_height 92.880
# margins keep the straps and row ends clear of the edge pins
set x_margin 0.864
set y_margin 1.08
set die_width [expr {$core_width + 2 * $x_margin}]
set die_height [expr {$core_height + 2 * $y_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x_margin $y_margin \
  [expr {$x_margin + $core_width}] [expr {$y_margin + $core_height}]]

# cell area that the netlist will have once its flops are scan flops
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "floorplan: cell area %.2f um2 after scan (%d flops counted as SDFHx1)" $area $flops]
puts [format "floorplan: frozen core %.3f x %.3f um (%.2f um2), aspect %.3f, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}] \
  [expr {100.0 * $area / ($core_width * $core_height)}]]
puts [format "floorplan: frozen die %.3f x %.3f um" $die_width $die_height]
