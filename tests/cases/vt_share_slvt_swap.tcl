read_db $::env(CASE_DB)
set db [ord::get_db]

# every second LVT or RVT cell to its SLVT twin
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "vt swap: $swapped cells to SLVT"
write_db $::env(CASE_OUT)
