# nine chains stitched by location: eight on clk in bands from south to north, one on ring_clk
namespace eval stitch {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {10 * $dbu}]
  set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

  # the clock port behind a clock pin, through gates and buffers
  proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set iterm [$driver findITerm $input]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
      set net [$iterm getNet]
    }
    return ""
  }

  # columns from west to east, up and down in turn
  proc order {flops} {
    variable column
    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set index [expr {$x / $column}]
      lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $flop]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend sorted [lindex $entry 2] }
    return $sorted
  }

  # a synchronizer's first stage must not end a chain, since scan_out would carry a metastable value
  proc keep_from_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![string match {*stage1$*} [[lindex $chain $index] getName]]} break
    }
    set moved [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $moved]]
  }

  # a port buffer goes just inside the core next to its pin
  proc add_buffer {name bterm} {
    variable block
    variable port_buffer
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  proc stitch {index chain} {
    variable block
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]

    # scan_in through a port buffer to the first SI
    set head [odb::dbNet_create $block "scan_head_$index"]
    set buffer [add_buffer "scan_in_buffer_$index" $in_term]
    [$buffer findITerm A] connect [$in_term getNet]
    [$buffer findITerm Y] connect $head
    set previous $head
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the tie that held scan_out low gives way to a port buffer on the last QN
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [add_buffer "scan_out_buffer_$index" $out_term]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  set domains {clk {} ring_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
  }

  # clk flops in eight bands of equal count from south to north
  set by_y {}
  foreach flop [dict get $domains clk] { lappend by_y [list [lindex [$flop getLocation] 1] $flop] }
  set by_y [lsort -integer -index 0 $by_y]
  set count [llength $by_y]
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set flops {}
    foreach entry [lrange $by_y $first $last] { lappend flops [lindex $entry 1] }
    set flops [keep_from_end [order $flops]]
    stitch $chain $flops
    puts "scan: chain $chain on clk, [llength $flops] flops, ends on [[lindex $flops end] getName]"
  }
  set flops [keep_from_end [order [dict get $domains ring_clk]]]
  stitch 8 $flops
  puts "scan: chain 8 on ring_clk, [llength $flops] flops, ends on [[lindex $flops end] getName]"

  # port buffers from global placement and the scan port buffers need their supplies
  global_connect
}
