source $::env(AXC_ROOT)/flow/axc_array/plan.tcl

set plan [::array_plan::compute]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

puts [format "axc_tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  [dict get $plan tile_width] [dict get $plan tile_height] [dict get $plan pitch] [dict get $plan channel]]
puts "die $::env(DIE_AREA)"
puts "core $::env(CORE_AREA)"
