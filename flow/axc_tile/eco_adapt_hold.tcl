# ADAPT_HOLD on the routed tile of the release: four scan flops, the address decode, the
# read-back and the gating of each LMS bank's clock enable. Only new cells move, and only
# the nets that gained or lost a pin are routed again.
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the global router follows the edits from here on, so that only nets that change are routed
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set vt L
set report [open $::env(ECO_OUT)/eco_cells.txt w]

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_$::vt]
  if {$found eq "NULL"} { error "no master $name" }
  return $found
}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
  return $net
}

# the new cells and nets, with every net whose pins change
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# a pin given the net "later" is connected after placement, to the nearest branch of its tree
set later {}
proc new_cell {name type args} {
  if {![string match u_* $name]} { set name u_$name }
  set inst [odb::dbInst_create $::block [master $type] $name]
  if {$inst eq "NULL"} { error "could not create $name" }
  foreach {pin net} $args {
    if {[lindex $net 0] eq "later"} {
      lappend ::later [list $inst $pin [lindex $net 1]]
      continue
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  puts $::report "cell $name [[$inst getMaster] getName]"
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "could not create net $name" }
  touch $net
  return $net
}

# existing signals, each at its register's inverted output
set flop_n(request) [pin_net [find_inst {^u_ring_core\.u_request_sync\.data_out\$}] QN]
set flop_n(ack) [pin_net [find_inst {^u_ring_core\.ack\$}] QN]
set flop_n(armed) [pin_net [find_inst {^u_ring_core\.armed\$}] QN]
set flop_n(ready) [pin_net [find_inst {^u_ring_core\.ready\$}] QN]
set flop_n(write) [pin_net [find_inst {^u_ring_node\.write\$}] QN]
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [find_inst "^u_ring_node\\.address\\\\\\\[$bit\\\\\\\]\\\$"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set data_n($bit) [pin_net [find_inst "^u_ring_node\\.write_data\\\\\\\[$bit\\\\\\\]\\\$"] QN]
}
set reset_n_inverted [pin_net [find_inst {^u_core_reset\.rst_sync_n\$_DFF_PN0_$}] QN]

# the nets of a buffer tree below a net, in the same polarity
proc tree {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list $net $inverted]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set type [[[$term getInst] getMaster] getName]
      set flip [regexp {^INV} $type]
      if {!$flip && ![regexp {^(BUF|HB)} $type]} continue
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  set same {}
  dict for {name item} $found { if {[lindex $item 1] == 0} { lappend same [lindex $item 0] } }
  return $same
}
set branches(reset) [tree $reset_n_inverted]
set branches(scan_enable) [tree [[$block findBTerm scan_en] getNet]]
set branches(clock) {}
foreach candidate [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk_regs$} [$candidate getName]]} { lappend branches(clock) $candidate }
}

# the four flops join scan chain after window[0], and the clock leaf of window[1]
set chain_from [find_inst {^u_ring_core\.window\\\[0\\\]\$}]
set chain_to [find_inst {^u_ring_core\.window\\\[1\\\]\$}]

set scan_from [pin_net $chain_from QN]
if {[[$chain_to findITerm SI] getNet] ne $scan_from} { error "window\[1\] does not follow window\[0\] in its chain" }
touch $scan_from

# decode: a request served while address is 0x06
set high_zero [new_net eco_adapt_hold_high_zero]
new_cell eco_adapt_hold_high_zero AND5x1 A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4) E $address_n(3) Y $high_zero
set handshake [new_net eco_adapt_hold_handshake]
new_cell eco_adapt_hold_handshake NOR3x1 A $flop_n(request) B $flop_n(armed) C $flop_n(ready) Y $handshake
set served [new_net eco_adapt_hold_served]
new_cell eco_adapt_hold_served AND4x1 A $high_zero B $handshake C $address_n(0) D $flop_n(ack) Y $served
set select_n [new_net eco_adapt_hold_select_n]
set low_one [new_net eco_adapt_hold_low_one]
new_cell eco_adapt_hold_low_one NOR2x1 A $address_n(2) B $address_n(1) Y $low_one
new_cell eco_adapt_hold_select_n NAND2x1 A $served B $low_one Y $select_n
set select [new_net eco_adapt_hold_select]
new_cell eco_adapt_hold_select INVx1 A $select_n Y $select
set write_enable [new_net eco_adapt_hold_write]
new_cell eco_adapt_hold_write NOR2x1 A $select_n B $flop_n(write) Y $write_enable
set write_enable_n [new_net eco_adapt_hold_write_n]
new_cell eco_adapt_hold_write_n OR2x2 A $select_n B $flop_n(write) Y $write_enable_n
set read [new_net eco_adapt_hold_read]
new_cell eco_adapt_hold_read AND2x2 A $select B $flop_n(write) Y $read

# register bits; each flop keeps the bit and gives it inverted at QN
set previous $scan_from
for {set bit 0} {$bit < 4} {incr bit} {
  set held_n($bit) [new_net "eco_adapt_hold_q_n_$bit"]
  set kept [new_net "eco_adapt_hold_kept_$bit"]
  set next [new_net "eco_adapt_hold_next_$bit"]
  new_cell "eco_adapt_hold_kept_$bit" AO22x1 A1 $write_enable A2 $data_n($bit) B1 $write_enable_n B2 $held_n($bit) Y $kept
  new_cell "eco_adapt_hold_next_$bit" NOR2x1 A {later reset} B $kept Y $next
  set flop [new_cell "u_ring_core.adapt_hold\\\[$bit\\\]\$_SDFFE_PN0P_" SDFHx1 CLK {later clock} D $next SE {later scan_enable} SI $previous QN $held_n($bit)]
  set flops($bit) $flop
  set previous $held_n($bit)
}

# the last flop feeds window[1]
[$chain_to findITerm SI] disconnect
[$chain_to findITerm SI] connect $previous

# read-back into the holding register, bits 3:0
for {set bit 0} {$bit < 4} {incr bit} {
  set holding [find_inst "^u_ring_core\\.hold\\\\\\\[$bit\\\\\\\]\\\$"]
  set old [pin_net $holding D]
  set held [new_net "eco_adapt_hold_q_$bit"]
  set loaded [new_net "eco_adapt_hold_read_data_$bit"]
  new_cell "eco_adapt_hold_q_$bit" INVx1 A $held_n($bit) Y $held
  new_cell "eco_adapt_hold_read_data_$bit" AO21x1 A1 $read A2 $held B $old Y $loaded
  [$holding findITerm D] disconnect
  [$holding findITerm D] connect $loaded
}

# bank enables: each bank of output pair q stops while bit q is set, except in reset
for {set pair 0} {$pair < 4} {incr pair} {
  set allow [new_net "eco_adapt_hold_allow_$pair"]
  new_cell "eco_adapt_hold_allow_$pair" OR2x2 A $held_n($pair) B {later reset} Y $allow
  for {set bank 0} {$bank < 4} {incr bank} {
    set gate [find_inst "^u_datapath\\.g_bank_row\\\\\\\[$pair\\\\\\\]\\.g_bank\\\\\\\[$bank\\\\\\\]\\.u_bank\\.u_gate\\.u_icg\$"]
    set old [pin_net $gate ENA]
    set enable [new_net "eco_adapt_hold_enable_${pair}_$bank"]
    new_cell "eco_adapt_hold_enable_${pair}_$bank" AND2x2 A $old B $allow Y $enable
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $enable
  }
}

close $report
puts "eco: [llength [dict keys $touched]] nets touched before the trees are joined"

# placement: each new cell replaces the fill nearest to the cells that it connects to, and
# fill closes the gaps; no other cell moves
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend spacers $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y list} $spacers { dict set spacers $y [lsort -integer -index 0 $list] }
set fill_masters [lsort -unique [lmap item [concat {*}[dict values $spacers]] { [[lindex $item 2] getMaster] getName }]]

# the mean place of the cells on the same nets, those on wide nets only where nothing else is placed
proc target {inst {fanout 12}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0 && $fanout < 100} { return [target $inst 100] }
  if {$count == 0} { error "[$inst getName] has no placed neighbour" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# wiring that stays: the access vias to M1 and the M2 shapes, by row, so that a new cell goes
# where no via lands and few M2 wires cross, and the router has no kept wire to move
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_bottom [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] { set core_bottom [expr {min($core_bottom, [lindex [$row getOrigin] 1])}] }
set kept {}
proc keep_shape {kind x1 y1 x2 y2} {
  set first [expr {($y1 - $::core_bottom) / $::row_height}]
  set last [expr {($y2 - $::core_bottom) / $::row_height}]
  for {set row $first} {$row <= $last} {incr row} { dict lappend ::kept $row [list $kind [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] }
}
set decoder [odb::dbWireDecoder]
foreach wired [$block getNets] {
  if {[dict exists $touched [$wired getName]] || [set wire [$wired getWire]] eq "NULL"} continue
  $decoder begin $wire
  set last {}
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2" && $last ne {} && $point ne $last} {
        lassign $last x1 y1
        lassign $point x2 y2
        keep_shape M2 [expr {min($x1, $x2) - 9}] [expr {min($y1, $y2) - 9}] [expr {max($x1, $x2) + 9}] [expr {max($y1, $y2) + 9}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M1" && $last ne {}} {
        lassign $last x y
        keep_shape V1 [expr {$x - 40}] $y [expr {$x + 40}] $y
      }
      set layer [[$decoder getLayer] getName]
    }
  }
}

# M2 wires over a spot, or -1 where an access via lands on it or beside it
proc crossings {x y width} {
  set row [expr {($y - $::core_bottom) / $::row_height}]
  set count 0
  if {![dict exists $::kept $row]} { return 0 }
  foreach item [dict get $::kept $row] {
    lassign $item kind left right
    if {$right < $x - 60 || $left > $x + $width + 60} continue
    if {$kind eq "V1"} { return -1 }
    if {$right >= $x && $left <= $x + $width} { incr count }
  }
  return $count
}

proc place_on_fill {inst} {
  lassign [target $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  # a flop's five pins need free M2 above them
  set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  set best {}
  dict for {y list} $::spacers {
    if {abs($y - $target_y) > 8000} continue
    for {set first 0} {$first < [llength $list]} {incr first} {
      set start [lindex $list $first 0]
      set end $start
      set last $first
      while {$last < [llength $list] && [lindex $list $last 0] == $end && $end - $start < $width} {
        set end [expr {$end + [lindex $list $last 1]}]
        incr last
      }
      if {$end - $start < $width} continue
      set crossing [crossings $start $y $width]
      if {$crossing < 0 || ($crossing > 0 && $flop)} continue
      set cost [expr {abs($start - $target_x) + abs($y - $target_y) + 6000 * $crossing}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $y $first $last $start] }
    }
  }
  if {$best eq {}} { error "no fill wide enough near [$inst getName]" }
  lassign $best cost y first last start
  set list [dict get $::spacers $y]
  foreach item [lrange $list $first [expr {$last - 1}]] {
    puts $::report "removed [[lindex $item 2] getName] [[[lindex $item 2] getMaster] getName]"
    odb::dbInst_destroy [lindex $item 2]
  }
  dict set ::spacers $y [lreplace $list $first [expr {$last - 1}]]
  set row_orient R0
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set row_orient [$row getOrient] }
  }
  $inst setOrient $row_orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  puts $::report "placed [$inst getName] $start $y, [crossings $start $y $width] M2 wires over it"
}

set report [open $::env(ECO_OUT)/eco_cells.txt a]
set order {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  set name [$inst getName]
  set rank [expr {[string match u_eco_adapt_hold_enable_* $name] ? 0 : ([string match u_eco_adapt_hold_allow_* $name] ? 2 : 1)}]
  lappend order [list $rank $name $inst]
}
foreach item [lsort -integer -index 0 $order] { place_on_fill [lindex $item 2] }
close $report

# reset, scan enable and clock from the nearest branch of their trees, so that no long wire
# hangs on one branch and no far tree changes its load
foreach item $later {
  lassign $item inst pin kind
  lassign [$inst getLocation] x y
  set best {}
  foreach candidate $branches($kind) {
    foreach term [$candidate getITerms] {
      if {![$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
  }
  if {$best eq {}} { error "no $kind branch for [$inst getName]" }
  set chosen [lindex $best 1]
  [$inst findITerm $pin] connect $chosen
  touch $chosen
  puts "eco: [$inst getName]/$pin on $kind branch [$chosen getName], [expr {[lindex $best 0] / 1000.0}] um from its driver"
}
set listing [open $::env(ECO_OUT)/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $listing $name }
close $listing

global_connect
check_placement -verbose

# Fill leaves the rows while the router works and comes back unchanged afterwards. The flow
# fills after detailed routing, and the router reads a decap under a kept clock wire as a
# spacing violation, which it would mend by routing that clock net again.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}

# routing: the touched nets lose their wires and are routed again, every other net keeps its own
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The first three iterations (0 to 2) route only nets without wires. The release's routing already
# reads about 100 spacing markers between the clock roots' wider wires and the rails, which
# sign-off's rule deck passes, and later iterations would route those clock nets again.
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt

# The clock tree's roots carry non-default rules of the default width and double spacing, and the
# release's routing reads about 90 markers between those wires and the rails or cells beside them,
# which the kit's rules and sign-off's deck pass. The router would mend them by routing those clock
# nets again, so each rule's spacing is set to its layer's own while the router works and put back
# after it. With the rule taken off the nets instead, the router wrote their wires again as wires
# of the default rule, the same shapes but 38 more nets with other wiring (run e1). Without those
# markers the router may run its later passes, which mend what its first passes leave on the nets
# that it routes. A marker left on a net that the ECO routed stops the stage (make
# test-eco-markers reads a report).
set spacings {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend spacings [list $layer_rule [$layer_rule getSpacing]]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
puts "eco: [llength $spacings] layer rules of [llength [$block getNonDefaultRules]] non-default rules at their layers' spacing while routing"
# The router writes the wires of the nets with a rule again, with the same shapes but other flags
# on their pin vias (38 nets more with other wiring in sign-off's count, run e1), so a copy of each
# such wire, held apart from its net, takes its place again after routing.
set kept_wires {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} { error "[$net getName] has a non-default rule and is routed again" }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend kept_wires [list $net $copy]
}
source [file join [file dirname [info script]] eco_markers.tcl]
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(ECO_OUT)/eco_route_drc.rpt
foreach item $spacings {
  lassign $item layer_rule spacing
  $layer_rule setSpacing $spacing
}
foreach item $kept_wires {
  lassign $item net copy
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
puts "eco: the wires of [llength $kept_wires] nets with a non-default rule put back as they were"
set markers [routed_markers $::env(ECO_OUT)/eco_route_drc.rpt]
puts "eco: [llength $markers] markers on routed nets"
if {[llength $markers]} {
  foreach marker $markers { puts "eco: marker on $marker" }
  error "markers on nets that the ECO routed"
}

foreach item $fill {
  lassign $item name master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose
puts "eco: [llength $fill] fill cells put back"

write_db $::env(ECO_OUT)/eco_routed.odb
write_def $::env(ECO_OUT)/eco_routed.def
