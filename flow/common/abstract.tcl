source [file join [file dirname [info script]] load_tile.tcl]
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

load_tile $::env(RESULTS)/$stage.odb $views_sdc $corner
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name axc_tile_$corner -cell_name axc_tile $::env(ABSTRACT)/axc_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/axc_tile.lef
}
puts "abstract: $corner view from $stage in $::env(ABSTRACT)"
