read_db $::env(CASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      foreach input {A CLK} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# the first scan flop on clk
set flop ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] eq "clk"} { set flop $inst; break }
}
if {$flop eq ""} { error "no scan flop on clk" }

# five buffers between its clock net and its clock pin, placed on the flop
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < 5} {incr index} {
  set inst [odb::dbInst_create $block $buffer case_clock_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_net_$index]
  [$inst findITerm Y] connect $net
}
$pin connect $net
puts "clock delay: [$flop getName] behind 5 buffers"
write_db $::env(CASE_OUT)
