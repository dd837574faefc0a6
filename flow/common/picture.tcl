source [file join [file dirname [info script]] load_tile.tcl]
load_tile $::env(RESULTS)/$::env(PICTURE_STAGE).odb "" slow

# small picture of the cells alone, for the records
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
