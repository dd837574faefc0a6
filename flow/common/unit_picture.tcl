set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_db $::env(RESULTS)/6_final.odb

set block [ord::get_db_block]
set dump [open $::env(UNIT_CELLS) w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ports with their first shape
foreach term [$block getBTerms] {
  set net [$term getNet]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $dump "port [$term getName] [$term getIoType] $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# cells and their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $dump "cell [$inst getName] [$master getName] [$master getType]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "pin [[$term getMTerm] getName] [$term getIoType] [$net getName]"
  }
}
close $dump
