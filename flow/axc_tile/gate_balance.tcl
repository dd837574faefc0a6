# The tree builder hangs the LMS banks' clock gates on a branch of their own. With placement
# parasitics their registers look balanced, but with global-route parasitics they were
# clocked about 40 ps before the other registers (run t04), and the misses were on paths into
# them. A delay stage goes ahead of each gate's clock pin until its registers' mean arrival
# at the slow corner is within 10 ps of 25 ps after the ungated registers' mean. The
# accumulators' own loop had +77 ps of setup and +46 ps of hold to spare there.
source $::env(AXC_ROOT)/flow/common/clock_arrival.tcl

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin clk slow]}] }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a net, through the tree's buffers
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $pins
}

proc add_gate_delay {gate stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$gate findITerm CLK]
  set name "[$gate getName]_delay_$stage"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set gates {}
set gated {}
set behind_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  dict set gated [$inst getName] $pins
  foreach pin $pins { dict set behind_gates [get_full_name $pin] 1 }
}
set free {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[dict exists $behind_gates [get_full_name $pin]]} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  lappend free $pin
}
set target [expr {[mean_arrival $free] + 25.0}]
puts [format "gate balance: %d gates, %d ungated clk registers, target %.1f ps" [llength $gates] [llength $free] $target]

foreach gate $gates {
  set pins [dict get $gated [$gate getName]]
  set stages 0
  set step 0.0
  while {$stages < 8} {
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap < max(10.0, $step / 2)} break
    if {$stages == 1} { set step [expr {$previous - $gap}] }
    set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
    for {set added 0} {$added < $count} {incr added} {
      add_gate_delay $gate $stages
      incr stages
    }
    set previous $gap
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "gate balance: %s, %d registers, %d stages, %.1f ps before the target" \
    [$gate getName] [llength $pins] $stages $gap]
}
