set platform $::env(PLATFORM_DIR)
set vts {L R SL}

proc tile_libs {corner} {
  global platform vts
  set files {}
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $vts {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  return $files
}

# corners to load, one or both
proc load_tile {db sdc {corners {slow fast}}} {
  global platform vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [tile_libs $corner] { read_liberty -corner $corner $file }
    }
  } else {
    foreach file [tile_libs $corners] { read_liberty $file }
  }
  read_db $db
  if {$sdc ne ""} { read_sdc $sdc }
  source $platform/setRC.tcl
}
