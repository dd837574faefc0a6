# the flow reads the parasitics once for both corners, which leaves fast-corner hold a few ps off
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source $::env(AXC_ROOT)/flow/axc_array/clock_report.tcl
clock_report final

# slack one corner at a time
foreach {scene side} {slow max fast min slow min fast max} {
  report_checks -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 -format end
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "final: %s %s worst %.1f ps, total %.1f ps" $scene $side $slack $total]
}
