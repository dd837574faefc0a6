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

write_timing_model -library_name axc_tile_$corner -cell_name axc_tile $::env(ABSTRACT)/axc_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/axc_tile.lef
}
puts "abstract: $corner view from $stage in $::env(ABSTRACT)"
