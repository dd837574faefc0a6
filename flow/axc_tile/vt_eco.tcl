# Timing ECO on the routed tile by threshold voltage alone. Cells on the paths that miss
# setup at the slow corner, or pass it by less than 5 ps, go from LVT or RVT to the SLVT
# cell of the same footprint, which needs no new routing; the routed tile missed by 14 ps
# on 34 accumulator inputs (run t05). The result replaces the copy in 6_1_fill.odb.
set ::clock_tree_built 1
read_sdc $::env(AXC_FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, at each corner; extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the database that it reads
set spef $::env(RESULTS_DIR)/5_route.spef
set extraction [open $::env(RESULTS_DIR)/5_route_extract.tcl w]
puts $extraction "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $extraction "define_process_corner -ext_model_index 0 X"
puts $extraction "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extraction "write_spef $spef"
close $extraction
exec $::env(OPENROAD_EXE) -no_init -exit $::env(RESULTS_DIR)/5_route_extract.tcl > $::env(LOG_DIR)/5_route_extract.log 2>@1
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

proc slack_line {label} {
  puts [format "vt eco: %s, setup %.1f ps (total %.1f ps), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_line before

set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} continue
      set cell [$block findInst [get_full_name $inst]]
      if {$cell eq "NULL" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$cell getMaster] getName] -> base]} continue
      if {[string match ICG* $base]} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $cell swapMaster $faster
      incr count
    }
  }
  incr swaps $count
  slack_line "round $round, $count cells to SLVT"
  if {$count == 0} break
}
puts "vt eco: $swaps cells to SLVT in all"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
