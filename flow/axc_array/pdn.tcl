source $::env(AXC_ROOT)/flow/axc_array/plan.tcl

set plan [::array_plan::compute]
lassign [dict get $plan core] core_left core_bottom core_right core_top

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps where the top's cells stand
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 pitch is phased so that one pair lands in the north strip, whose rows
# have no other way up to M7.
set north_middle [expr {([dict get $plan tile_y] + [dict get $plan tile_height] + $::env(MACRO_ROWS_HALO_Y) + $core_top) / 2}]
set offset [expr {fmod($north_middle - 0.336 - $core_bottom, 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $offset

# upper mesh over the whole array
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0

# M9 is thin, so each rail has pairs of straps 6.4 um apart, VSS and VDD pairs alternating
# every 25 um, and a bump on a 50 um pitch for each rail covers a pair of its own net. With
# single straps the array's drop was 3.0% (run a03). A third strap in the middle of each
# pair was not built by pdngen (run a04).
foreach shift {-3.2 3.2} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50 -offset [expr {24.2 + $shift - $core_left}] -nets VSS
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50 -offset [expr {49.2 + $shift - $core_left}] -nets VDD
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at pdngen's default pitch break the via spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from their M6 pins; the halo keeps the lower core layers out of the channels
define_pdn_grid -name tile -macro -cells axc_tile -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
