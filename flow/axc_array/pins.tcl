source $::env(AXC_ROOT)/flow/axc_array/plan.tcl

set plan [::array_plan::compute]
lassign [dict get $plan die] - - die_width die_height
set tile_y [dict get $plan tile_y]
set channel [dict get $plan channel]

proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc near_taken {y taken} {
  foreach used $taken {
    if {abs($used - $y) < 0.15} { return 1 }
  }
  return 0
}

proc place_port {name layer x y} {
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  set size [expr {$layer eq "M5" ? [list $width 0.24] : [list 0.24 $width]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# ports that face a pin of a tile across the die edge
proc face_tile {port index pin edge} {
  upvar plan plan die_width die_width die_height die_height
  lassign [::array_plan::tile_origin $plan $index] x y
  set target [::array_plan::master_pin $pin]
  switch $edge {
    west  { place_port $port [dict get $target layer] 0 [expr {$y + [dict get $target y]}] }
    east  { place_port $port [dict get $target layer] $die_width [expr {$y + [dict get $target y]}] }
    south { place_port $port [dict get $target layer] [expr {$x + [dict get $target x]}] 0 }
    north { place_port $port [dict get $target layer] [expr {$x + [dict get $target x]}] $die_height }
  }
}

# samples under each tile, decisions over it
for {set port 0} {$port < $::array_plan::tile_count} {incr port} {
  for {set bit 0} {$bit < 48} {incr bit} {
    face_tile "smp_data\[[expr {48 * $port + $bit}]\]" $port "smp_data\[$bit\]" south
  }
  face_tile "smp_valid\[$port\]" $port smp_valid south
  for {set bit 0} {$bit < 16} {incr bit} {
    face_tile "dec_level\[[expr {16 * $port + $bit}]\]" $port "dec_level\[$bit\]" north
  }
  for {set bit 0} {$bit < 40} {incr bit} {
    face_tile "dec_soft\[[expr {40 * $port + $bit}]\]" $port "dec_soft\[$bit\]" north
  }
  face_tile "dec_valid\[$port\]" $port dec_valid north
}

# host bus and scan chains straight through the end tiles
for {set bit 0} {$bit < 144} {incr bit} {
  face_tile "host_in\[$bit\]" 0 "host_in\[$bit\]" west
  face_tile "host_out\[$bit\]" 11 "host_out\[$bit\]" east
}
for {set chain 0} {$chain < 9} {incr chain} {
  face_tile "scan_in\[$chain\]" 0 "scan_in\[$chain\]" west
  face_tile "scan_out\[$chain\]" 11 "scan_out\[$chain\]" east
}

# ring ports opposite the first tile's ring pins, since the master stands between them
for {set bit 0} {$bit < 17} {incr bit} {
  face_tile "ring_in\[$bit\]" 0 "ring_in\[$bit\]" west
  face_tile "ring_out\[$bit\]" 0 "ring_ret_out\[$bit\]" west
}

# ring reset on the first free M4 track above the ring inputs
set taken {}
foreach mterm [[::array_plan::tile_master] getMTerms] {
  set pin [::array_plan::master_pin [$mterm getName]]
  if {[dict get $pin x] < 0.5} { lappend taken [expr {$tile_y + [dict get $pin y]}] }
}
set ring_top 0
for {set bit 0} {$bit < 17} {incr bit} {
  set ring_top [expr {max($ring_top, [dict get [::array_plan::master_pin "ring_in\[$bit\]"] y])}]
}
set y [expr {0.012 + ceil(($tile_y + $ring_top - 0.012) / 0.048) * 0.048}]
while {[near_taken $y $taken]} {
  set y [expr {$y + 0.048}]
}
place_port ring_rst_n M4 0 $y

# training events in the channel west of their tile
for {set port 0} {$port < $::array_plan::tile_count} {incr port} {
  set x [lindex [::array_plan::tile_origin $plan $port] 0]
  place_port "trn_restart\[$port\]" M5 [on_track [expr {$x - 1.44}]] 0
  place_port "trn_done\[$port\]" M5 [on_track [expr {$x - 0.96}]] 0
}

# clocks, core reset and scan enable in the channel nearest the centre of the die
set best ""
for {set index 1} {$index < $::array_plan::tile_count} {incr index} {
  set middle [expr {[lindex [::array_plan::tile_origin $plan $index] 0] - $channel / 2}]
  if {$best eq "" || abs($middle - $die_width / 2) < abs($best - $die_width / 2)} { set best $middle }
}
foreach name {clk ring_clk rst_n scan_en} offset {-1.44 -0.48 0.48 1.44} {
  place_port $name M5 [on_track [expr {$best + $offset}]] 0
}
