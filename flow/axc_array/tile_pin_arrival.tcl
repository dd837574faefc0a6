source $::env(AXC_ROOT)/flow/common/load_tile.tcl
source $::env(AXC_ROOT)/flow/common/clock_arrival.tcl
set corner $::env(AXC_CORNER)
set tile_views $::env(TILE_VIEWS)
foreach file [list $::env(RESULTS)/6_final.odb $::env(ARRAY_SPEF) $tile_views/axc_tile.lef $tile_views/axc_tile_$corner.lib] {
  if {![file exists $file]} { error "arrival: no file $file" }
}

# one corner, the tile as a macro with its view of that corner
set libs [tile_libs [expr {$corner eq "fast" ? "fast" : "slow"}]]
if {$corner eq "typical"} { set libs [string map {_SS_ _TT_} $libs] }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_views/axc_tile.lef
foreach file $libs { read_liberty $file }
read_liberty $tile_views/axc_tile_$corner.lib
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(ARRAY_SPEF)

# clocks at the array pins with no source latency
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
foreach clock {clk ring_clk} {
  set times {}
  for {set index 0} {$index < 12} {incr index} {
    set pin [sta::find_pin u_tile_$index/$clock]
    set time [clock_arrival $pin $clock default]
    if {$time eq ""} { error "arrival: no $clock arrival at u_tile_$index" }
    lappend times [format %.1f $time]
  }
  puts [format "arrival %s %s: tile pins %.1f to %.1f ps, u_tile_0 to u_tile_11: %s" $corner $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $times]
}
