# the top's scan flops head the array's chains: scan_in[i], the top's flops of chain i, u_tile_0
namespace eval stitch {
  set block [ord::get_db_block]
  set tile [$block findInst u_tile_0]

  # out on every other flop from west to east and back on the rest, so that a chain
  # ends near u_tile_0 where it began
  proc order {flops} {
    set by_x {}
    foreach flop $flops { lappend by_x [list [lindex [$flop getLocation] 0] $flop] }
    set out {}
    set back {}
    set index 0
    foreach entry [lsort -integer -index 0 $by_x] {
      if {$index % 2} { set back [linsert $back 0 [lindex $entry 1]] } else { lappend out [lindex $entry 1] }
      incr index
    }
    return [concat $out $back]
  }

  proc stitch {index chain} {
    variable tile
    set tile_in [$tile findITerm "scan_in\[$index\]"]
    # scan_in's port buffer from global placement drives the tile pin
    set previous [$tile_in getNet]
    $tile_in disconnect
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tile_in connect $previous
  }

  set domains {clk {} ring_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set bterms [[[$inst findITerm CLK] getNet] getBTerms]
    set port [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
  }

  # Each chain takes every eighth clk flop from west to east, so that all start and end by
  # the west edge: the port budgets of scan_in and u_tile_0's scan_in leave no time for a
  # wire along the array.
  set by_x {}
  foreach flop [dict get $domains clk] { lappend by_x [list [lindex [$flop getLocation] 0] $flop] }
  set by_x [lsort -integer -index 0 $by_x]
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops {}
    for {set index $chain} {$index < [llength $by_x]} {incr index 8} { lappend flops [lindex $by_x $index 1] }
    stitch $chain [order $flops]
    puts "scan: chain $chain on clk, [llength $flops] top flops ahead of u_tile_0"
  }
  set flops [order [dict get $domains ring_clk]]
  stitch 8 $flops
  puts "scan: chain 8 on ring_clk, [llength $flops] top flops ahead of u_tile_0"
}
