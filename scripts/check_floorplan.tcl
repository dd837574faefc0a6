set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {category message} {
  global failures
  incr failures
  puts "FAIL $category: $message"
}

proc pass {category message} {
  puts "PASS $category: $message"
}

# utilization is held at the floorplan, before taps and repair add cells
set utilization_target 58.0
set utilization_tolerance 2.0
set aspect_target 1.4
set aspect_tolerance 0.03

# a build's odb, or a DEF read against the kit's LEFs
proc open_layout {path} {
  global platform
  if {[file extension $path] eq ".odb"} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [$db getChip]
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} { error "$path could not be read" }
  return $chip
}

# the frozen outlines of the two levels (specification, section Floorplan), in um
set outlines {
  axc_tile  {die {0 0 69.120 95.040}  core {0.864 1.080 68.256 93.960}}
  axc_array {die {0 0 962.064 111.240} core {0.432 0.540 961.632 110.700}}
}

# the block's die and core against its frozen outline, to the database unit
proc check_outline {block what} {
  global outlines
  set name [$block getName]
  if {![dict exists $outlines $name]} {
    fail outline "$what: $name has no frozen outline"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set wrong 0
  foreach {kind rect} [list die [$block getDieArea] core [$block getCoreArea]] {
    set have [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { format %.3f [expr {double($value) / $dbu}] }]
    set want [lmap value [dict get $outlines $name $kind] { format %.3f $value }]
    if {$have ne $want} {
      fail outline "$what: $name $kind is ($have), not its frozen ($want)"
      incr wrong
    }
  }
  if {!$wrong} {
    lassign [dict get $outlines $name die] - - width height
    pass outline [format "%s: %s die %.3f x %.3f um and core as frozen" $what $name $width $height]
  }
}

# the array: its outline only, the rest of this check is the tile's
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "array"} {
  if {![info exists ::env(CHECK_LAYOUT)] || ![file exists $::env(CHECK_LAYOUT)]} {
    fail inputs "CHECK_LAYOUT is not set or names no file"
    exit 1
  }
  check_outline [[open_layout $::env(CHECK_LAYOUT)] getBlock] [file tail $::env(CHECK_LAYOUT)]
  puts "check_floorplan: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_FLOORPLAN CHECK_LAYOUT CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail inputs "$name is not set or names no file"
    exit 1
  }
}

# settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    fail layers "$key is not set"
  } elseif {[dict get $settings $key] ni {M1 M2 M3 M4 M5 M6}} {
    fail layers "$key is [dict get $settings $key], outside M1 to M6"
  }
}
set top [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
if {$top eq "M6"} {
  pass layers "signals routed on M1 to M6"
} elseif {$top ne ""} {
  fail layers "MAX_ROUTING_LAYER is $top, not M6"
}

# utilization and aspect at the floorplan
set chip [open_layout $::env(CHECK_FLOORPLAN)]
set block [$chip getBlock]
check_outline $block "floorplan"
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_width <= 0 || $core_height <= 0} {
  fail utilization "the floorplan has no core area"
} else {
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  set aspect [expr {$core_height / $core_width}]
  set text [format "%.2f%% of a %.3f x %.3f um core (%.2f um2 of cells)" $utilization $core_width $core_height $cell_area]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail utilization "$text, outside $utilization_target +/- $utilization_tolerance"
  } else {
    pass utilization $text
  }
  set text [format "height to width %.3f" $aspect]
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail aspect "$text, outside $aspect_target +/- $aspect_tolerance"
  } else {
    pass aspect $text
  }
}

# pins of the placed tile
set chip [open_layout $::env(CHECK_LAYOUT)]
set block [$chip getBlock]
check_outline $block [file tail $::env(CHECK_LAYOUT)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# side, layer and centre of each pin
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {[llength $boxes] != 1} {
    fail pins "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pins $name [list $side $layer $x $y]
}

# sides and layers by port
set rules {
  {clk ring_clk rst_n ring_rst_n scan_en smp_data* smp_valid} south {M5}
  {dec_level* dec_soft* dec_valid} north {M5}
  {host_in* ctl_in* ring_in* ring_ret_out* scan_in*} west {M4 M6}
  {host_out* ctl_out* ring_out* ring_ret_in* scan_out*} east {M4 M6}
}
set wrong 0
dict for {name pin} $pins {
  lassign $pin side layer
  set matched 0
  foreach {patterns want_side want_layers} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1; break }
    }
    if {!$matched} continue
    if {$side ne $want_side || $layer ni $want_layers} {
      fail sides "$name is on the $side edge on $layer, not $want_side on [join $want_layers { or }]"
      incr wrong
    }
    break
  }
  if {!$matched} {
    fail sides "$name is no port of axc_tile"
    incr wrong
  }
}
set expected 0
foreach {name width} {clk 1 ring_clk 1 rst_n 1 ring_rst_n 1 scan_en 1 smp_data 48 smp_valid 1
    dec_level 16 dec_soft 40 dec_valid 1 host_in 144 host_out 144 ctl_in 96 ctl_out 96
    ring_in 17 ring_out 17 ring_ret_in 17 ring_ret_out 17 scan_in 9 scan_out 9} {
  incr expected $width
}
if {[dict size $pins] != $expected} {
  fail sides "[dict size $pins] signal pins, axc_tile has $expected"
} elseif {!$wrong} {
  pass sides "$expected pins on their edges and layers"
}

# each east pin on the track and layer of its west partner
set pairs {host_in host_out 144 ctl_in ctl_out 96 ring_in ring_out 17 ring_ret_out ring_ret_in 17 scan_in scan_out 9}
set aligned 0
set misaligned 0
foreach {west east width} $pairs {
  for {set bit 0} {$bit < $width} {incr bit} {
    set west_name "$west\[$bit\]"
    set east_name "$east\[$bit\]"
    if {![dict exists $pins $west_name] || ![dict exists $pins $east_name]} continue
    lassign [dict get $pins $west_name] - west_layer - west_y
    lassign [dict get $pins $east_name] - east_layer - east_y
    if {$west_layer ne $east_layer || $west_y != $east_y} {
      fail alignment [format "%s at y %.3f on %s, %s at y %.3f on %s" $west_name \
        [expr {double($west_y) / $dbu}] $west_layer $east_name [expr {double($east_y) / $dbu}] $east_layer]
      incr misaligned
    } else {
      incr aligned
    }
  }
}
if {!$misaligned} { pass alignment "$aligned chained pairs on one track and layer" }

# host bus in the northern sixth, the other chained buses below it
set height [$die dy]
set host_floor [expr {[$die yMin] + $height * 5 / 6}]
set lowest_host $height
dict for {name pin} $pins {
  lassign $pin side - - y
  if {[string match host_* $name]} {
    if {$y < $host_floor} { fail order "$name lies below the northern sixth" }
    set lowest_host [expr {min($lowest_host, $y)}]
  }
}
dict for {name pin} $pins {
  lassign $pin side - - y
  if {$side in {west east} && ![string match host_* $name] && $y >= $lowest_host} {
    fail order "$name lies among the host bus"
  }
}

# clock pins at the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk ring_clk} {
  if {![dict exists $pins $name]} continue
  set x [lindex [dict get $pins $name] 2]
  if {abs($x - $middle) > 0.05 * [$die dx]} {
    fail order [format "%s at x %.3f, away from the middle %.3f" $name [expr {double($x) / $dbu}] [expr {double($middle) / $dbu}]]
  }
}

# scan flops: all but the two reset synchronizers' flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend plain [list [$inst getName] $master]
  }
}
set synchronizers 0
foreach entry $plain {
  lassign $entry name master
  if {[string match DFFASRHQN* $master] && [incr synchronizers] <= 4} continue
  fail scan "$name is a $master"
}
if {!$scan} {
  fail scan "no scan flops"
} else {
  pass scan "$scan SDFH flops, $synchronizers reset synchronizer flops"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
