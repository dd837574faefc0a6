source $::env(AXC_ROOT)/flow/axc_tile/gate_balance.tcl

# port budgets count from the mean arrival at the registers, which only the built tree gives
set ::clock_tree_built 1
read_sdc $::env(AXC_FLOW_SDC)

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack after repair, one corner at a time
foreach {scene side} {slow max fast min} {
  report_clock_skew -scenes $scene
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "post_cts: %s %s worst %.1f ps, total %.1f ps" $scene $side $slack $total]
}
