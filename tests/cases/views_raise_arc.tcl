# Bad case of the views check: every delay table of one output pin's arcs (kind delay), or
# every hold constraint of one input pin (kind hold), moved by the given ps.
lassign $argv source target pin raise kind
if {$kind eq ""} { set kind delay }
if {$kind ni {delay hold}} { error "kind $kind is not delay or hold" }

set file [open $source]
set lines [split [read $file] \n]
close $file
set inside 0
set table 0
set hold 0
set raised 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set inside [expr {$name eq $pin}] }
  if {$inside && [regexp {timing_type : (\w+);} $line -> type]} { set hold [expr {$type eq "hold_rising"}] }
  if {$inside && $kind eq "delay" && [regexp {^\s*cell_(rise|fall)\(} $line]} { set table 1 }
  if {$inside && $kind eq "hold" && $hold && [regexp {^\s*(rise|fall)_constraint\(} $line]} { set table 1 }
  if {$inside && $table && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $raise}] }]
    set line "$head[join $numbers ,]$tail"
    set table 0
    incr raised
  }
  lappend out $line
}
if {$raised == 0} { error "no $kind table of pin $pin in $source" }
set file [open $target w]
puts -nonewline $file [join $out \n]
close $file
puts "views raise: $raised $kind tables of $pin moved by $raise ps"
