set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_db $::env(RESULTS)/6_final.odb

set block [ord::get_db_block]
set dump [open $::env(ARRAY_SHAPES) w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# tiles with their pins, top cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master getName] eq "axc_tile"} {
    puts $dump "tile [$inst getName] $corners"
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        puts $dump "pin [[$term getMTerm] getName] [$layer getName]\
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(DECAP|FILL|TAP)} [$master getName]]} {
    puts $dump "cell [$inst getName] [$master getName] $corners"
  }
}

# clock nets: typed CLOCK, or reached from the clock ports through buffers and inverters
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
foreach port {clk ring_clk} {
  set term [$block findBTerm $port]
  if {$term ne "NULL"} {
    lappend queue [$term getNet]
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] $net
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# clock wires as centre lines
set decoder [odb::dbWireDecoder]
dict for {name net} $seen {
  puts $dump "clock $name [$net getSigType]"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $point ne $last} {
        puts $dump "segment $name [[$decoder getLayer] getName] $last $point"
      }
      set last $point
    }
  }
}

# power and ground special wires
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $dump "strap [$net getName] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $dump
