read_db $::env(CASE_DB)
set block [ord::get_db_block]

# chain 6 from u_tile_4 to u_tile_6, on to u_tile_5 and from there to u_tile_7
set nets {}
foreach index {5 6 7} {
  dict set nets $index [[[$block findInst u_tile_$index] findITerm {scan_in[6]}] getNet]
}
foreach {index from} {6 5 5 7 7 6} {
  set pin [[$block findInst u_tile_$index] findITerm {scan_in[6]}]
  $pin disconnect
  $pin connect [dict get $nets $from]
}
puts "scan swap: chain 6 through u_tile_6 ahead of u_tile_5"
write_db $::env(CASE_OUT)
