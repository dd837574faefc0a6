source [file join [file dirname [file normalize [info script]]] .. flow common load_tile.tcl]

foreach name {SCAN_DB SCAN_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(SCAN_DB)]} { error "no database at $::env(SCAN_DB)" }
set out $::env(SCAN_OUT)
file mkdir $out

load_tile $::env(SCAN_DB) "" slow
set block [ord::get_db_block]

# netlist without taps, fill and decap
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    lappend physical [$master getName]
  }
}
# Verilator refuses an instance named like a net, as the array's clock trunk buffers are
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_cell" }
}
write_verilog -remove_cells [lsort -unique $physical] $out/[$block getName].v

# what drives a net, looking through buffers and inverters: {port name inversions},
# {pin iterm inversions} or {none "" inversions}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none "" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list none "" $inversions] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      return [list pin $driver $inversions]
    }
    if {$kind eq "INV"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# the port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [source_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

proc describe {kind driver} {
  switch $kind {
    port { return "port $driver" }
    pin { return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName])" }
    default { return "nothing" }
  }
}

# tiles of the array, west to east
set by_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend by_x [list [lindex [$inst getLocation] 0] [$inst getName]] }
}
set west_to_east {}
foreach entry [lsort -integer -index 0 $by_x] { lappend west_to_east [lindex $entry 1] }

# each chain traced back from scan_out[i] by the SI pins, and through a tile from its
# scan_out[i] to its scan_in[i]
set chained {}
set lengths {}
set inverted {}
set traced {}
set crossings {}
for {set index 0} {$index < 9} {incr index} {
  set want_clock [expr {$index < 8 ? "clk" : "ring_clk"}]
  set flops {}
  set clocks {}
  set faults {}
  set off_scan_en {}
  set tiles {}
  set where "scan_out\[$index\]"
  lassign [source_of [[$block findBTerm "scan_out\[$index\]"] getNet]] kind driver inversions
  while 1 {
    if {$kind eq "port" && $driver eq "scan_in\[$index\]"} break
    if {$kind eq "pin" && [[[$driver getInst] getMaster] isBlock]} {
      set tile [$driver getInst]
      if {[[$driver getMTerm] getName] ne "scan_out\[$index\]" || [$tile getName] in $tiles} {
        lappend faults "$where is driven by [describe $kind $driver]"
        break
      }
      set tiles [linsert $tiles 0 [$tile getName]]
      set where "scan_in\[$index\] of [$tile getName]"
      set tile_inversions $inversions
      lassign [source_of [[$tile findITerm "scan_in\[$index\]"] getNet]] kind driver inversions
      incr inversions $tile_inversions
      continue
    }
    if {$kind ne "pin" || [[$driver getMTerm] getName] ne "QN"
        || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lappend faults "$where is driven by [describe $kind $driver]"
      break
    }
    set flop [$driver getInst]
    if {[dict exists $chained $flop]} {
      lappend faults "$where is driven by [$flop getName], already on chain [dict get $chained $flop]"
      break
    }
    dict set chained $flop $index
    lappend flops $flop
    incr inversions
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
    lassign [source_of [[$flop findITerm SE] getNet]] se_kind se_driver
    if {$se_kind ne "port" || $se_driver ne "scan_en"} { lappend off_scan_en [$flop getName] }
    set where "SI of [$flop getName]"
    set si_inversions $inversions
    lassign [source_of [[$flop findITerm SI] getNet]] kind driver inversions
    incr inversions $si_inversions
  }
  if {[llength $faults] == 0 && $tiles ne $west_to_east} {
    lappend faults "runs through [expr {[llength $tiles] ? [join $tiles {, }] : "no tile"}], not every tile west to east"
  }
  if {[llength $off_scan_en] > 0} {
    lappend faults "[llength $off_scan_en] flops with SE not on scan_en, such as [lindex $off_scan_en 0]"
  }
  if {[dict size $clocks] > 0 && [dict keys $clocks] ne [list $want_clock]} {
    set counts {}
    dict for {port count} $clocks { lappend counts "$count on [expr {$port eq "" ? "no clock port" : $port}]" }
    lappend faults "mixes clocks: [join $counts {, }]"
  }
  set length [llength $flops]
  set through ""
  if {[llength $tiles] > 0} { set through " in the top and [llength $tiles] tiles" }
  set ends ""
  if {$length > 0} { set ends ", first [[lindex $flops end] getName], last [[lindex $flops 0] getName]" }
  if {[llength $faults] == 0} {
    puts "trace chain $index: $length flops on $want_clock$through$ends"
  } else {
    puts "trace chain $index: FAIL $length flops$through back from scan_out\[$index\]: [join $faults {; }]"
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  lappend traced [expr {[llength $faults] == 0}]
  lappend crossings [llength $tiles]
}

# every flop but the reset synchronizers, which are cleared from a reset port, is on a chain
set synchronizers 0
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [dict exists $chained $inst]} continue
  set clear [$inst findITerm RESETN]
  if {$clear ne "NULL"} {
    lassign [source_of [$clear getNet]] kind driver
    if {$kind eq "port" && $driver in {rst_n ring_rst_n}} {
      incr synchronizers
      continue
    }
  }
  lappend unchained [$inst getName]
}
if {[llength $unchained] == 0} {
  puts "trace unchained: none but $synchronizers reset synchronizer flops"
} else {
  puts "trace unchained: FAIL [llength $unchained] flops on no chain, such as [lindex $unchained 0]"
}

# chain 0 in the lowest bits
set file [open $out/scan_chains.vh w]
set packed {}
foreach length $lengths { set packed [linsert $packed 0 "16'd$length"] }
puts $file "localparam \[9*16-1:0\] CHAIN_LENGTHS = {[join $packed {, }]};"
set packed {}
foreach count $crossings { set packed [linsert $packed 0 "16'd$count"] }
puts $file "localparam \[9*16-1:0\] CHAIN_TILES = {[join $packed {, }]};"
puts $file "localparam \[8:0\] CHAIN_INVERTED = 9'b[join [lreverse $inverted] {}];"
puts $file "localparam \[8:0\] CHAIN_TRACED = 9'b[join [lreverse $traced] {}];"
puts $file "localparam UNCHAINED_NONE = [expr {[llength $unchained] == 0}];"
close $file
