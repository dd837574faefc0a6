# the ECO stage's reading of the router's marker report (make test-eco-markers): a report excerpt
# with two markers on a routed net and one on a kept clock net, and a report whose first marker
# has lost its box, which must stop the reading
source [lindex $argv 0]
set cases [lindex $argv 1]
set ::touched [dict create _00435_ 1 eco_adapt_hold_high_zero 1]
set found [routed_markers $cases/eco_route_markers.rpt]
foreach marker $found { puts "found $marker" }
if {[llength $found] != 2} { puts "FAIL markers: [llength $found] on routed nets, expected 2"; exit 1 }
set ::touched [dict create eco_adapt_hold_high_zero 1]
if {[llength [routed_markers $cases/eco_route_markers.rpt]]} { puts "FAIL markers: a kept net's marker counted"; exit 1 }
if {![catch {routed_markers $cases/eco_route_markers_cut.rpt} message]} { puts "FAIL markers: a cut report was read"; exit 1 }
puts "refused the cut report: $message"
puts "PASS markers"
