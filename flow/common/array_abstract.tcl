source [file join [file dirname [info script]] load_tile.tcl]
source [file join [file dirname [info script]] view_procs.tcl]
set corner $::env(AXC_CORNER)
set tile_views $::env(TILE_VIEWS)
set spef $::env(ARRAY_SPEF)
foreach file [list $::env(RESULTS)/6_final.odb $spef $tile_views/axc_tile.lef \
    $tile_views/axc_tile_$corner.lib $tile_views/axc_tile_${corner}_nominal.lib] {
  if {![file exists $file]} { error "abstract: no file $file" }
}

# the driving cell would be counted into every arc of the model, so the views go without it
set source [open $::env(AXC_ROOT)/constraints/axc_array_flow.sdc]
set views_sdc $::env(ABSTRACT)/axc_array_views.sdc
set views [open $views_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views

# The tile's two views of this corner go into two scenes of one session: the nominal scene
# holds the tile's nominal view and gives the nominal model, the derated scene holds the view
# with the tile's variation and gives the derated slacks. A model built on the derated tile
# view alone would carry the tile's moved check arcs into the array's nominal view.
set libs [tile_libs [expr {$corner eq "fast" ? "fast" : "slow"}]]
if {$corner eq "typical"} { set libs [string map {_SS_ _TT_} $libs] }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_views/axc_tile.lef
define_corners nominal derated
foreach scene {nominal derated} {
  foreach file $libs { read_liberty -corner $scene $file }
}
read_liberty -corner nominal $tile_views/axc_tile_${corner}_nominal.lib
read_liberty -corner derated $tile_views/axc_tile_$corner.lib
read_db $::env(RESULTS)/6_final.odb
source $platform/setRC.tcl

# the sdc measures the port budgets' reference on the parasitics, and the loads that it sets
# are timed wrongly until the parasitics are read again
set ::clock_tree_built 1
foreach scene {nominal derated} { read_spef -corner $scene $spef }
read_sdc $views_sdc
foreach scene {nominal derated} { read_spef -corner $scene $spef }
set_clock_latency -source 0 [all_clocks]

# the model writer sets the derates aside
set nominal $::env(ABSTRACT)/axc_array_${corner}_nominal.lib
write_timing_model -scene nominal -library_name axc_array_${corner}_nominal -cell_name axc_array $nominal

# check arcs against the slew at the pin, moved by the slack that each boundary path loses
# from no slew without the derates, as in the tile's views, with the tile's own variation in
# its derated view
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
unset_input_delay $inputs
set_load 0 [all_outputs]
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
set derated [slew_slacks $inputs $check_slews derated]
unset_timing_derate
set plain [slew_slacks $inputs $check_slews nominal]
lassign [check_moves $plain $derated $check_slews] moves worst_move
lassign [check_moves $plain $plain $check_slews] nominal_moves - worst_slew

# second, earliest clock-to-output arc per output
set latest [output_arrivals max nominal]
set earliest [output_arrivals min nominal]
lassign [earliest_moves $latest $earliest] early_moves worst_early

# output drivers' capacitance limits
set cap_limits [output_cap_limits [concat $libs [list $tile_views/axc_tile_${corner}_nominal.lib]]]

# both views
set generator "flow/common/array_abstract.tcl (make array-views)"
set view $::env(ABSTRACT)/axc_array_$corner.lib
set counts [edit_view $nominal $view axc_array_$corner $moves $check_slews $early_moves $cap_limits $generator]
edit_view $nominal $nominal axc_array_${corner}_nominal $nominal_moves $check_slews $early_moves $cap_limits $generator
lassign $worst_move move key
puts [format "abstract: %d check tables of %s, moved by the derates at no slew by at most %.1f ps (%s)" \
  [dict get $counts moved] [file tail $view] $move $key]
lassign $worst_slew move key
puts [format "abstract: check arcs at %s ps of slew, without the derates, at most %.1f ps from those at none (%s)" \
  [lindex $check_slews end] $move $key]
lassign $worst_early move key
puts [format "abstract: %d outputs' earliest arcs, at most %.1f ps before the latest (%s)" \
  [dict get $counts early] [expr {-$move}] $key]

if {$corner eq "slow"} {
  write_block_lef $::env(ABSTRACT)/axc_array.lef $generator
}
puts "abstract: $corner array view in $::env(ABSTRACT)"
