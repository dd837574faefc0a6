source [file join [file dirname [info script]] straps.tcl]

namespace eval pins {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]

  # tracks: offset and pitch of each pin layer across its own direction
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
  set widths {M4 0.024 M5 0.024 M6 0.032}
  set pin_length 0.192
  set taken {}

  # a pin track must keep clear of a strap on its own layer
  proc under_strap {layer position} {
    variable core_x
    variable core_y
    set straps $::axc_straps
    if {![dict exists $straps $layer]} { return 0 }
    dict with straps $layer {}
    set origin [expr {$layer eq "M5" ? $core_x : $core_y}]
    set start [expr {$position - $origin - $offset}]
    set phase [expr {$start - floor($start / $pitch) * $pitch}]
    set clearance 0.1
    return [expr {$phase > $pitch - $clearance || $phase < 2 * $width + $spacing + $clearance}]
  }

  # the free track nearest to a position, taken for good
  proc track_near {layer position} {
    variable tracks
    variable taken
    lassign [dict get $tracks $layer] offset pitch
    set index [expr {round(($position - $offset) / $pitch)}]
    for {set step 0} {$step < 64} {incr step} {
      foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
        set track [format %.3f [expr {$offset + $candidate * $pitch}]]
        if {[dict exists $taken $layer $track] || [under_strap $layer $track]} continue
        dict set taken $layer $track 1
        return $track
      }
    }
    error "no free $layer track near $position"
  }

  proc put_pin {name layer x y} {
    variable widths
    variable pin_length
    set width [dict get $widths $layer]
    if {$layer eq "M5"} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }

  # west and east pins in pairs, spread over a band and alternating M4 and M6
  proc place_pairs {pairs low high} {
    variable die_width
    set count [llength $pairs]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach pair $pairs {
      lassign $pair west east
      set layer [expr {$index % 2 ? "M6" : "M4"}]
      set y [track_near $layer [expr {$high - ($index + 0.5) * $step}]]
      put_pin $west $layer 0 $y
      put_pin $east $layer $die_width $y
      incr index
    }
    puts [format "pins: %d pairs between y %.2f and %.2f, %.3f um apart" $count $low $high $step]
  }

  # south and north pins on M5, spread over a span of the edge
  proc place_row {names edge low high} {
    variable die_height
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set y [expr {$edge eq "south" ? 0 : $die_height}]
    set index 0
    foreach name $names {
      put_pin $name M5 [track_near M5 [expr {$low + ($index + 0.5) * $step}]] $y
      incr index
    }
  }

  proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
  }

  proc bus_pairs {west east width} {
    set pairs {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend pairs [list "$west\[$bit\]" "$east\[$bit\]"] }
    return $pairs
  }

  # chained buses, host bus in the northern sixth
  set corner 1.0
  set top [expr {$die_height - $corner}]
  set host_low [expr {$die_height * 5 / 6}]
  place_pairs [bus_pairs host_in host_out 144] [expr {$host_low + 0.25}] $top
  set chained [concat [bus_pairs ctl_in ctl_out 96] [bus_pairs ring_in ring_out 17] \
    [bus_pairs ring_ret_out ring_ret_in 17] [bus_pairs scan_in scan_out 9]]
  place_pairs $chained [expr {$die_height / 2}] [expr {$host_low - 0.5}]

  # south: samples either side of the clocks, resets and scan enable at the middle
  set middle [expr {$die_width / 2}]
  set centre {rst_n clk ring_clk ring_rst_n scan_en smp_valid}
  place_row $centre south [expr {$middle - 1.5}] [expr {$middle + 1.5}]
  set samples [bus smp_data 48]
  place_row [lrange $samples 0 23] south $corner [expr {$middle - 2.0}]
  place_row [lrange $samples 24 47] south [expr {$middle + 2.0}] [expr {$die_width - $corner}]

  # north: decisions by pair, the valid bit at the middle
  set decisions {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set group [concat [lrange [bus dec_level 16] [expr {4 * $pair}] [expr {4 * $pair + 3}]] \
      [lrange [bus dec_soft 40] [expr {10 * $pair}] [expr {10 * $pair + 9}]]]
    lappend decisions $group
  }
  place_row [concat [lindex $decisions 0] [lindex $decisions 1]] north $corner [expr {$middle - 0.5}]
  place_row {dec_valid} north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
  place_row [concat [lindex $decisions 2] [lindex $decisions 3]] north [expr {$middle + 0.5}] [expr {$die_width - $corner}]

  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
      puts "pins: [$bterm getName] is not placed"
      incr unplaced
    }
  }
  if {$unplaced} { error "pins: $unplaced ports left unplaced" }
}
