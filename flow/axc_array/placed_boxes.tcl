read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set file [open $::env(OUT)/placed_boxes.tsv w]
set die [$block getDieArea]
puts $file "DIE\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $file
