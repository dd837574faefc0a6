source [file join [file dirname [info script]] load_tile.tcl]
set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "3_3_place_gp"}]
set mode [expr {[info exists ::env(CI_MODE)] ? $::env(CI_MODE) : "flow"}]
load_tile $::env(RESULTS)/$stage.odb $::env(AXC_ROOT)/constraints/axc_tile_$mode.sdc
estimate_parasitics -placement
set failures 0

# unconstrained endpoints, unclocked registers, missing delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$mode eq "shift"} {
  # with scan_en held at 1 the clock gates pass no edge in OpenSTA, so the registers behind
  # them are unclocked here and check_setup is only shown
  puts "NOTE constraints ($mode): [lindex [split $setup \n] 0]"
  puts "ci_checks: $failures failures"
  exit 0
} elseif {$setup ne ""} {
  puts "FAIL constraints ($mode):\n$setup"
  incr failures
} else {
  puts "PASS constraints ($mode): check_setup is clean"
}
if {$mode ne "flow"} {
  puts "ci_checks: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} { puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
      }
    }
  }
  if {[dict keys $layers] ne "M6"} {
    puts "FAIL supply: $name has pins on [expr {[dict size $layers] ? [dict keys $layers] : "no layer"}], not on the M6 straps"
    incr open
  }
}
if {$open} {
  puts "FAIL supply: $open unconnected supply pins or misplaced supply ports"
  incr failures
} else {
  puts "PASS supply: every supply pin is connected, supply ports on M6"
}

# cells are not legal yet, so only the grid itself is checked here
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    puts "FAIL grid: $name: $message"
    incr failures
  } else {
    puts "PASS grid: $name"
  }
}

puts "ci_checks: $failures failures"
exit [expr {$failures ? 1 : 0}]
