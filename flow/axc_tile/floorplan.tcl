# core outline from the cell area that the netlist will have once its flops are scan flops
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

# width on the site and M5 grids (0.054 and 0.048 um), height on the row and M4 grids (0.27 and 0.048 um)
set x_step 0.432
set y_step 2.16
set utilization $::env(AXC_UTILIZATION)
set aspect $::env(AXC_ASPECT)
set height [expr {round(sqrt($area / $utilization * $aspect) / $y_step) * $y_step}]
set width [expr {round($area / $utilization / $height / $x_step) * $x_step}]

# margins keep the straps and row ends clear of the edge pins
set x_margin 0.864
set y_margin 1.08
set die_width [expr {$width + 2 * $x_margin}]
set die_height [expr {$height + 2 * $y_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x_margin $y_margin \
  [expr {$x_margin + $width}] [expr {$y_margin + $height}]]

puts [format "floorplan: cell area %.2f um2 after scan (%d flops counted as SDFHx1)" $area $flops]
puts [format "floorplan: core %.3f x %.3f um (%.2f um2), aspect %.3f, utilization %.2f%%" \
  $width $height [expr {$width * $height}] [expr {$height / $width}] \
  [expr {100.0 * $area / ($width * $height)}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
