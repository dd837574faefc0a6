read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the seventeenth of the top's flops back from u_tile_0's scan_in[5], past repair buffers
set net [[[$block findInst u_tile_0] findITerm {scan_in[5]}] getNet]
set flops 0
while {$flops < 17} {
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
  }
  if {$inst eq ""} { error "chain 5 has $flops flops in the top" }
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
