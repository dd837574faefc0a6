read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the hundredth flop back from scan_out[3], past port and repair buffers
set net [[$block findBTerm {scan_out[3]}] getNet]
set flops 0
while {$flops < 100} {
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
  }
  if {$inst eq ""} { error "chain 3 ends after $flops flops" }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

# its SI back on its own QN, as the swap left it before stitching
set si [$inst findITerm SI]
$si disconnect
$si connect [[$inst findITerm QN] getNet]
puts "scan cut: SI of [$inst getName] on its own QN"
write_db $::env(CASE_OUT)
