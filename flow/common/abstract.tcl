source [file join [file dirname [info script]] load_tile.tcl]
source [file join [file dirname [info script]] view_procs.tcl]
set corner $::env(AXC_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]

# the driving cell would be counted into every arc of the model, so the views go without it
set source [open $::env(AXC_ROOT)/constraints/axc_tile_flow.sdc]
set views_sdc $::env(ABSTRACT)/axc_tile_views.sdc
set views [open $views_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views

# one corner; the typical libraries differ from the slow ones only in their tag
set libs [tile_libs [expr {$corner eq "fast" ? "fast" : "slow"}]]
if {$corner eq "typical"} { set libs [string map {_SS_ _TT_} $libs] }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $libs { read_liberty $file }
read_db $::env(RESULTS)/$stage.odb
source $platform/setRC.tcl

# extracted parasitics once routed, estimated before
set spef $::env(RESULTS)/$stage.spef
proc annotate {} {
  global spef
  if {[file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
}

# after the tree the sdc measures the port budgets' reference on the parasitics, and the
# loads that it sets are timed wrongly until the parasitics are read again
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
annotate
read_sdc $views_sdc
annotate
set_clock_latency -source 0 [all_clocks]

# The model writer sets the derates aside, so its check arcs hold the tile's nominal delays.
# That view is kept as the nominal view, for timing without derates.
set nominal $::env(ABSTRACT)/axc_tile_${corner}_nominal.lib
write_timing_model -library_name axc_tile_${corner}_nominal -cell_name axc_tile $nominal

# The view for timing at the specification's derates carries the tile's own variation in its
# check arcs: a top's derates scale the view's delay arcs as they scale the tile's own paths,
# but not its setup and hold arcs, which lump the tile's clock tree (late on hold, early on
# setup) with its data paths (early on hold, late on setup). Both views also give each check
# arc against the slew at the pin, which the model writer takes at none. Each arc is moved by
# the slack that the tile's boundary path loses from no slew without the derates to each of
# the check slews without the derates (nominal view) and with the derates of the flow SDC
# (the specification's view), with the inputs at zero delay from their clock's port, per
# input, capture clock, check and data edge.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
unset_input_delay $inputs
set_load 0 [all_outputs]
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
# The views are written with no slew at the clock pins, where the array's trunks deliver about
# 18 ps at SS. The tile's first clock buffers are then slower in the array, and its registers
# clocked later, which the hold arcs must allow for as well: on host_in[95] of the first tile
# at SS the array timed on the views was 4.7 ps optimistic on hold against flat timing of the
# routed array, before any guard, so the tile's hold arcs carry 5 ps in all.
set hold_guard 5.0

set derated [slew_slacks $inputs $check_slews]
unset_timing_derate
set plain [slew_slacks $inputs $check_slews]
lassign [check_moves $plain $derated $check_slews] moves worst_move
lassign [check_moves $plain $plain $check_slews] nominal_moves - worst_slew

# The model writer gives each output one clock-to-output arc, from the latest path, which a
# top also takes for the earliest: without derates, the earliest path of the same register
# was up to 20 ps shorter at SS, from the smaller slews that the early analysis propagates.
# Each output therefore gets a second arc from the same clock, the first moved by the
# earliest arrival less the latest, per clock and output edge, which a top takes for the
# earliest arrival (parallel arcs: the latest of them late, the earliest early). The copy
# carries an SDF condition only so that the reader keeps it apart from the first.
set latest [output_arrivals max]
set earliest [output_arrivals min]
lassign [earliest_moves $latest $earliest] early_moves worst_early

# the output drivers' capacitance limits, from the libraries of this corner
set cap_limits [output_cap_limits $libs]

# both views: the inputs' slew limit of the specification, each output's capacitance limit and
# its earliest clock-to-output arcs; the specification's view also with its check arcs moved
set generator "flow/common/abstract.tcl (make tile-views)"
set view $::env(ABSTRACT)/axc_tile_$corner.lib
set counts [edit_view $nominal $view axc_tile_$corner $moves $check_slews $early_moves $cap_limits $generator]
edit_view $nominal $nominal axc_tile_${corner}_nominal $nominal_moves $check_slews $early_moves $cap_limits $generator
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
  write_block_lef $::env(ABSTRACT)/axc_tile.lef $generator
}
puts "abstract: $corner view from $stage in $::env(ABSTRACT)"
