source [file join [file dirname [info script]] load_tile.tcl]
load_tile $::env(RESULTS)/3_place.odb "" slow

# global routing as the detailed router will see it, for the congestion only
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)/congestion.rpt

# without a display only save_image's own options reach the view
save_image -width 1400 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(OUT)/axc_tile_placed.png
