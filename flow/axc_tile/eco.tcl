# Timing ECO on the routed tile, as the flow's last step before the final report. The
# routed database is extracted, repaired for setup and hold at both corners with every
# placed cell locked, and only the nets whose pins were added or changed are routed again.
# The result replaces 6_1_fill.odb.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(AXC_FLOW_SDC)

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_before.spef
}
foreach {scene side} {slow max fast min} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "eco: before, %s %s worst %.1f ps, total %.1f ps" $scene $side $slack $total]
}

# lock what is placed, and remember each cell's master
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose

# new and resized cells are the only ones free to move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# their nets lose their wires, and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(AXC_FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
