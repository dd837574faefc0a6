set stage [expr {[info exists ::env(BOXES_STAGE)] ? $::env(BOXES_STAGE) : "3_place"}]
read_db $::env(RESULTS)/$stage.odb
set block [ord::get_db_block]
set file [open $::env(OUT)/${stage}_boxes.tsv w]
set die [$block getDieArea]
puts $file "DIE\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\tdie"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
}
close $file
