lassign $argv source target pin raise

# every delay value of the arcs of one output pin raised by the given ps
set file [open $source]
set lines [split [read $file] \n]
close $file
set inside 0
set delay 0
set raised 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set inside [expr {$name eq $pin}] }
  if {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} { set delay 1 }
  if {$inside && $delay && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $raise}] }]
    set line "$head[join $numbers ,]$tail"
    set delay 0
    incr raised
  }
  lappend out $line
}
if {$raised == 0} { error "no delay table of pin $pin in $source" }
set file [open $target w]
puts -nonewline $file [join $out \n]
close $file
puts "views raise: $raised delay tables of $pin raised by $raise ps"
