set ::clock_tree_procs_only 1
source [file join [file dirname [info script]] check_clock_tree.tcl]
set limit 10.0

# the tile is timed on its routed database in OpenROAD, the array on the netlists of the top
# and its twelve tiles in OpenSTA
set level [expr {[info exists ::env(VIEWS_LEVEL)] ? $::env(VIEWS_LEVEL) : "tile"}]
if {$level ni {tile array}} {
  puts "FAIL inputs: VIEWS_LEVEL is $level, not tile or array"
  exit 1
}
set sources [dict get {tile VIEWS_DB array {FLAT_ARRAY_V FLAT_TILE_V FLAT_ARRAY_SPEF FLAT_TILE_SPEF}} $level]
foreach name [list VIEWS_DIR VIEWS_CORNER {*}$sources VIEWS_OUT] {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
# with the derates of the specification, the view that carries the block's variation; without
# them, the nominal view
set derate [expr {[info exists ::env(VIEWS_DERATE)] ? $::env(VIEWS_DERATE) : "on"}]
if {$derate ni {on off}} {
  puts "FAIL inputs: VIEWS_DERATE is $derate, not on or off"
  exit 1
}
set cell axc_$level
set view $::env(VIEWS_DIR)/${cell}_$corner[expr {$derate eq "on" ? "" : "_nominal"}].lib
set wrapper $::env(VIEWS_OUT)/${cell}_view.v
set against [dict get {tile "the tile" array "the flat array"} $level]
set run ${corner}_derate_$derate
set view_timing $::env(VIEWS_OUT)/view_timing_$run.txt
set hold_limit 1.0

# the same constraints on the extracted tile and on the view: clocks at the tile pins with no
# source latency, the project's drivers and loads, no uncertainty, and the specification's
# derates on cells and nets or none; the resets are left out, as the specification bounds them
# only by a maximum delay with no hold check
proc constrain {propagated} {
  global derate
  if {$derate eq "on"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  }
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  if {$propagated} { set_propagated_clock [all_clocks] }
  set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n}} { lappend inputs $port }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
  set_load 5 [all_outputs]
  group_path -name through -from $inputs -to [all_outputs]
  return $inputs
}

proc record {key path} {
  upvar timing timing
  dict set timing $key [get_property $path slack]
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

# slack of every boundary path, in ps: registers to outputs (latest and earliest), inputs to
# registers (setup and hold), inputs to outputs
proc boundary_timing {propagated} {
  set inputs [constrain $propagated]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  set timing {}

  # registers to outputs, before any input has an arrival
  foreach clock {clk ring_clk} {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {side kind} {max output min output_hold} {
      foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        record "$kind $name [get_name [get_property $path endpoint_clock]]" $path
      }
    }
  }

  # inputs to registers and to outputs
  foreach clock {clk ring_clk} {
    set_input_delay 0 -clock $clock -add_delay $inputs
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {side kind} {max setup min hold} {
      set through 0
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[endpoint_name $path] in $outputs} {
          set through 1
        } else {
          record "$kind $name [get_name [get_property $path endpoint_clock]]" $path
        }
      }
      # a view has no minimum delay from input to output
      if {$through && $kind eq "setup"} {
        foreach path [find_timing_paths -from $port -to [all_outputs] -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
          record "through $name [endpoint_name $path]" $path
        }
      }
    }
  }
  return $timing
}

# the view inside a wrapper with the block's ports, in an OpenSTA session of its own, as
# OpenROAD links no netlist without a technology
if {[info exists ::env(VIEWS_SIDE)]} {
  foreach file [corner_libs $corner] { read_liberty $file }
  read_liberty $view
  read_verilog $wrapper
  link_design ${cell}_view
  set timing [boundary_timing 1]
  set file [open $view_timing w]
  dict for {key slack} $timing { puts $file [list $key $slack] }
  close $file
  exit 0
}

set layout_files [expr {$level eq "tile" ? [list $::env(VIEWS_DB)] : [list $::env(FLAT_ARRAY_V) $::env(FLAT_TILE_V)]}]
foreach file [list $view {*}$layout_files] {
  if {![file exists $file]} {
    puts "FAIL inputs: no file $file"
    exit 1
  }
}
file mkdir $::env(VIEWS_OUT)

if {$level eq "tile"} {
  # the extracted tile
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file [corner_libs $corner] { read_liberty $file }
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    puts "FAIL inputs: $::env(VIEWS_DB) holds no design"
    exit 1
  }
  source $platform/setRC.tcl
  set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "[file rootname $::env(VIEWS_DB)].spef"}]
  if {[file exists $spef]} {
    read_spef $spef
    puts "views: tile [file tail $::env(VIEWS_DB)] at $corner with [file tail $spef], derates $derate, view [file tail $view]"
  } else {
    estimate_parasitics -placement
    fail "inputs: no SPEF $spef, the tile is timed on estimated parasitics"
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
} else {
  # the flat array, the tile's netlist linked under each of its twelve instances
  foreach file [corner_libs $corner] { read_liberty $file }
  read_verilog $::env(FLAT_TILE_V)
  read_verilog $::env(FLAT_ARRAY_V)
  if {[catch {link_design axc_array} message] || !$message} {
    puts "FAIL inputs: axc_array does not link"
    exit 1
  }
  set tiles {}
  for {set index 0} {$index < 12} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {$tile eq "" || [get_property $tile ref_name] ne "axc_tile"} {
      fail "inputs: no axc_tile instance u_tile_$index"
    } else {
      lappend tiles u_tile_$index
    }
  }
  foreach file [list $::env(FLAT_ARRAY_SPEF) $::env(FLAT_TILE_SPEF)] {
    if {![file exists $file]} { fail "inputs: no SPEF $file" }
  }
  if {[file exists $::env(FLAT_ARRAY_SPEF)]} { read_spef $::env(FLAT_ARRAY_SPEF) }
  if {[file exists $::env(FLAT_TILE_SPEF)]} {
    foreach tile $tiles { read_spef -path $tile $::env(FLAT_TILE_SPEF) }
  }
  set netlists "[file tail $::env(FLAT_ARRAY_V)] and [llength $tiles] of [file tail $::env(FLAT_TILE_V)]"
  puts "views: array $netlists at $corner with their SPEF, derates $derate, view [file tail $view]"
  set ports {}
  foreach port [all_inputs] { lappend ports [get_full_name $port] input }
  foreach port [all_outputs] { lappend ports [get_full_name $port] output }
}

# wrapper with the block's ports
set buses {}
foreach {name direction} $ports {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set file [open $wrapper w]
puts $file "module ${cell}_view ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  puts $file "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
}
set connections {}
foreach name [dict keys $buses] { lappend connections ".$name\($name\)" }
puts $file "  $cell u_$level ([join $connections {, }]);"
puts $file "endmodule"
close $file

set block_timing [boundary_timing 1]
set file [open $::env(VIEWS_OUT)/${level}_timing_$run.txt w]
dict for {key slack} $block_timing { puts $file [list $key $slack] }
close $file
file delete $view_timing
set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
if {[catch {exec env VIEWS_SIDE=view $sta -no_init -exit [info script] 2>@1} log]
    || ![file exists $view_timing]} {
  puts $log
  puts "FAIL inputs: the view $view could not be timed"
  exit 1
}
set view_timing_values {}
set file [open $view_timing]
while {[gets $file line] >= 0} {
  dict set view_timing_values {*}$line
}
close $file
if {[dict size $view_timing_values] == 0 || [dict size $block_timing] == 0} {
  puts "FAIL inputs: no boundary path in $against or the view"
  exit 1
}

# the view against the layout, path by path; a slack difference is the error of the arc
set worst {}
set compared 0
set errors [open $::env(VIEWS_OUT)/errors_$run.txt w]
foreach key [lsort -unique [concat [dict keys $block_timing] [dict keys $view_timing_values]]] {
  if {![dict exists $view_timing_values $key]} {
    fail "arc $corner $key: timed on $against, missing from the view"
    continue
  }
  if {![dict exists $block_timing $key]} {
    fail "arc $corner $key: in the view, no such path on $against"
    continue
  }
  set layout [dict get $block_timing $key]
  set model [dict get $view_timing_values $key]
  if {![string is double -strict $layout] || ![string is double -strict $model]} {
    fail "arc $corner $key: slack $layout on $against and $model in the view"
    continue
  }
  incr compared
  set kind [lindex $key 0]
  # a positive error is a view more pessimistic than the layout, a negative one more optimistic
  set error [expr {$layout - $model}]
  puts $errors [format "%s %.3f" [join $key :] $error]
  foreach {bound test} {high {$error > [lindex [dict get $worst $kind high] 0]} low {$error < [lindex [dict get $worst $kind low] 0]}} {
    if {![dict exists $worst $kind $bound] || [expr $test]} {
      dict set worst $kind $bound [list $error [lindex $key 1] [lindex $key 2]]
    }
  }
  if {abs($error) > $limit} {
    fail [format "arc %s %s: view %.1f ps %s than %s" $run $key [expr {abs($error)}] \
      [expr {$error > 0 ? "more pessimistic" : "more optimistic"}] $against]
  } elseif {$kind in {hold output_hold} && $error < -$hold_limit} {
    fail [format "hold %s %s: view %.1f ps more optimistic than %s, over %.1f ps" $run $key \
      [expr {-$error}] $against $hold_limit]
  }
}
close $errors
foreach kind {setup hold output output_hold through} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind high] high high_port high_other
    lassign [dict get $worst $kind low] low low_port low_other
    puts [format "views %s %s: error %+.1f ps (%s %s) to %+.1f ps (%s %s)%s" $run $kind \
      $low $low_port $low_other $high $high_port $high_other \
      [expr {$kind in {hold output_hold} ? ($low < 0 ? ", optimistic at worst" : ", never optimistic") : ""}]]
  } else {
    puts "views $run $kind: no such path"
  }
}
if {[info exists ::failures]} {
  puts "VIEWS FAIL: $::failures arcs or inputs of [file tail $view], derates $derate, $compared compared"
  exit 1
}
puts "VIEWS PASS: $compared arcs of [file tail $view] within $limit ps of $against, derates $derate, hold never more than $hold_limit ps optimistic"
