source [file join [file dirname [info script]] load_tile.tcl]
load_tile $::env(RESULTS)/3_place.odb $::env(AXC_ROOT)/constraints/axc_tile_flow.sdc
estimate_parasitics -placement

puts "== check_setup"
check_setup -verbose

foreach {corner side} {slow max fast min} {
  puts "== $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
  set scene [sta::find_scene $corner]
  puts "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] ps"
  puts "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]] ps"
  report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -format end
}

# a crossing outside the path delay group is one that no exception bounds
puts "== crossings"
foreach {from to} {clk ring_clk ring_clk clk} {
  report_checks -path_delay max -scenes slow -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1000 -endpoint_path_count 1 -format end
}

puts "== worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -path_group clk \
  -fields {slew cap fanout} -digits 1

puts "== worst hold path at the fast corner"
report_checks -path_delay min -scenes fast -digits 1

puts "== cells"
report_design_area
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_.*} $name {} name
  regsub {x[0-9p]+$} $name {} family
  dict incr kinds $family
}
foreach {family count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
  if {$count >= 200} { puts [format "%-12s %6d" $family $count] }
}
