# sta -no_init -exit handoff_load.tcl, run in a folder that holds the hand-off alone
set level $::env(LOAD_LEVEL)
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

suppress_msg 1212
foreach lib $::env(LOAD_LIBS) { read_liberty $lib }
if {$level eq "axc_array"} { read_liberty axc_tile/axc_tile_$view.lib }
read_verilog $level/$level.v
link_design $level
read_spef $level/$level.spef

# every message that reading the constraints gives is a failure
sta::redirect_string_begin
read_sdc $level/${level}_${mode}_$corner.sdc
set messages [sta::redirect_string_end]
set failures 0
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# unconstrained endpoints, unclocked registers, missing delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  puts "FAIL constraints:\n$setup"
  incr failures
}

foreach side {max min} {
  set slack [expr {[sta::time_ui_sta [worst_slack -$side]] * 1e9}]
  puts [format "slack %s %s %s %s %.6f" $level $mode $corner $side $slack]
}
puts "load $level $mode $corner: $failures failures"
exit [expr {$failures ? 1 : 0}]
