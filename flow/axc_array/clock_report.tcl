source $::env(AXC_ROOT)/flow/common/clock_arrival.tcl

# latency from a tile's clock pin to its registers, as its view gives it
proc view_latency {clock {scene slow}} {
  set file [open $::env([expr {$scene eq "fast" ? "TILE_LIB_FAST" : "TILE_LIB_SLOW"}])]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path.*?values\("([0-9.]+)"} $text -> latency]} {
    return 0.0
  }
  return $latency
}

# insertion from each clock port to the tiles' pins and to the top's flops, at each corner;
# the tiles' registers come later by the latency that their views give
proc clock_report {label} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  foreach scene {slow fast} {
    foreach clock {clk ring_clk} {
      set tiles {}
      for {set index 0} {$index < 12} {incr index} {
        lappend tiles [format %.1f [clock_arrival [sta::find_pin u_tile_$index/$clock] $clock $scene]]
      }
      set flops {}
      foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq "axc_tile"} continue
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} { lappend flops $time }
      }
      set low [tcl::mathfunc::min {*}$tiles]
      set high [tcl::mathfunc::max {*}$tiles]
      puts [format "%s: %s %s tile pins %.1f to %.1f ps (spread %.1f), registers %.1f ps later by the view: %s" \
        $label $scene $clock $low $high [expr {$high - $low}] [view_latency $clock $scene] $tiles]
      set low [tcl::mathfunc::min {*}$flops]
      set high [tcl::mathfunc::max {*}$flops]
      puts [format "%s: %s %s top flops %d, %.1f to %.1f ps, mean %.1f" $label $scene $clock [llength $flops] \
        $low $high [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
    }
    report_clock_latency -scenes $scene -include_internal_latency
  }
}
