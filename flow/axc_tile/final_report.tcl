# the flow reads the parasitics once for both corners, which leaves fast-corner hold a few ps off
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# slack and tree, one corner at a time
foreach {scene side} {slow max fast min} {
  report_clock_skew -scenes $scene
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts [format "final: %s %s worst %.1f ps, total %.1f ps" $scene $side $slack $total]
}

# cells by threshold voltage, without fill, decap and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
foreach vt {L R SL} {
  puts [format "final: %sVT %d cells (%.1f%%), %.1f um2 (%.1f%%)" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}
puts [format "final: %d cells, %.1f um2" $cells $area]
