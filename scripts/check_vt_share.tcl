set limit 32.0

if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "FAIL inputs: VT_DB is not set or names no file"
  exit 1
}
read_db $::env(VT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL inputs: $::env(VT_DB) holds no design"
  exit 1
}

# standard cells by the flavour at the end of the master name, without taps, fill and decap
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

set total 0
dict for {vt count} $counts { incr total $count }
if {[llength $unknown] > 0} {
  puts "FAIL flavour: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL cells: no standard cell in $::env(VT_DB)"
  exit 1
}

foreach {vt name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "%-5s %6d cells %6.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL slvt: %.2f%% of %d cells, over %.0f%%" $share $total $limit]
  exit 1
}
puts [format "PASS slvt: %.2f%% of %d cells, at most %.0f%%" $share $total $limit]
