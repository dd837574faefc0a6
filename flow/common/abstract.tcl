source [file join [file dirname [info script]] load_tile.tcl]
set corner $::env(AXC_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]

# the driving cell would be counted into every arc of the model, so the views go without it
set source [open $::env(AXC_ROOT)/constraints/axc_tile_flow.sdc]
set views_sdc $::env(ABSTRACT)/axc_tile_views.sdc
set views [open $views_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views

# one corner; the typical libraries differ from the slow ones only in their tag
set libs [tile_libs [expr {$corner eq "fast" ? "fast" : "slow"}]]
if {$corner eq "typical"} { set libs [string map {_SS_ _TT_} $libs] }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $libs { read_liberty $file }
read_db $::env(RESULTS)/$stage.odb
source $platform/setRC.tcl

# extracted parasitics once routed, estimated before
set spef $::env(RESULTS)/$stage.spef
proc annotate {} {
  global spef
  if {[file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
}

# after the tree the sdc measures the port budgets' reference on the parasitics, and the
# loads that it sets are timed wrongly until the parasitics are read again
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
annotate
read_sdc $views_sdc
annotate
set_clock_latency -source 0 [all_clocks]

# The model writer sets the derates aside, so its check arcs hold the tile's nominal delays.
# That view is kept as the nominal view, for timing without derates.
set nominal $::env(ABSTRACT)/axc_tile_${corner}_nominal.lib
write_timing_model -library_name axc_tile_${corner}_nominal -cell_name axc_tile $nominal

# The view for timing at the specification's derates carries the tile's own variation in its
# check arcs: a top's derates scale the view's delay arcs as they scale the tile's own paths,
# but not its setup and hold arcs, which lump the tile's clock tree (late on hold, early on
# setup) with its data paths (early on hold, late on setup). Each check arc is moved by the
# slack that the tile's boundary path loses when the derates of the flow SDC are applied, with
# the inputs at zero delay from their clock's port, per input, capture clock, check and data
# edge. The slack only grows without the derates, so a move is never negative.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
unset_input_delay $inputs
set_load 0 [all_outputs]
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay $inputs
}

# worst slack per input, capture clock, check and data edge
proc boundary_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if {$clock eq ""} continue
          dict set slacks [list $name [get_name $clock] $check $edge] [get_property $path slack]
        }
      }
    }
  }
  return $slacks
}
set derated [boundary_slacks $inputs]
unset_timing_derate
set plain [boundary_slacks $inputs]

set moves {}
set worst_move {0 {}}
dict for {key slack} $plain {
  if {![dict exists $derated $key]} continue
  set move [expr {max(0.0, $slack - [dict get $derated $key])}]
  dict set moves $key $move
  if {$move > [lindex $worst_move 0]} { set worst_move [list $move $key] }
}

# The model writer gives each output one clock-to-output arc, from the latest path, which a
# top also takes for the earliest: without derates, the earliest path of the same register
# was up to 20 ps shorter at SS, from the smaller slews that the early analysis propagates.
# Each output therefore gets a second arc from the same clock, the first moved by the
# earliest arrival less the latest, per clock and output edge, which a top takes for the
# earliest arrival (parallel arcs: the latest of them late, the earliest early). The copy
# carries an SDF condition only so that the reader keeps it apart from the first.
proc output_arrivals {side} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1] {
        # the arc's related pin is the launching clock's
        set clock [get_property $path startpoint_clock]
        if {$clock eq ""} continue
        set key [list $name [get_name $clock] $edge]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {[dict exists $arrivals $key]} {
          set arrival [expr {$side eq "max" ? max($arrival, [dict get $arrivals $key]) : min($arrival, [dict get $arrivals $key])}]
        }
        dict set arrivals $key $arrival
      }
    }
  }
  return $arrivals
}
set latest [output_arrivals max]
set earliest [output_arrivals min]
set early_moves {}
set worst_early {0 {}}
dict for {key arrival} $latest {
  if {![dict exists $earliest $key]} { error "abstract: no earliest path for $key" }
  set move [expr {min(0.0, [dict get $earliest $key] - $arrival)}]
  dict set early_moves $key $move
  if {$move < [lindex $worst_early 0]} { set worst_early [list $move $key] }
}

# the output drivers' capacitance limits, from the libraries of this corner
proc pin_limits {files cells} {
  set limits {}
  foreach file $files {
    set channel [open "|gzip -dcf $file"]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [dict exists $cells $cell]
                && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        dict set limits $cell/$pin $limit
      }
    }
    close $channel
  }
  return $limits
}
set drivers {}
set cells {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
  if {$driver eq ""} { error "abstract: output $name has no driving cell" }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  dict set drivers $name [list $cell [get_property $driver lib_pin_name] [get_full_name $driver]]
  dict set cells $cell 1
}
set cell_limits [pin_limits $libs $cells]
set cap_limits {}
dict for {name driver} $drivers {
  lassign $driver cell lib_pin pin
  if {![dict exists $cell_limits $cell/$lib_pin]} { error "abstract: $cell/$lib_pin has no max_capacitance" }
  # wire and pins of the tile's own net, in fF, with no load on the port
  set load [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
  dict set cap_limits $name [expr {[dict get $cell_limits $cell/$lib_pin] - $load}]
}

# both views: the inputs' slew limit of the specification, each output's capacitance limit and
# its earliest clock-to-output arcs; the specification's view also with its check arcs moved
proc shift_values {line move} {
  if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
  set numbers [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $move}] }]
  return "$head[join $numbers ,]$tail"
}

proc edit_view {source target library moves early_moves cap_limits} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set direction ""
  set related ""
  set check ""
  set edge ""
  set group {}
  set depth 0
  set counts {moved 0 early 0}
  foreach line $lines {
    # an output's clock-to-output group, kept whole and followed by its earliest copy
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} continue
      lappend out {*}$group
      set text [join $group \n]
      if {[regexp {timing_type : rising_edge;} $text] && [regexp {related_pin : "([^"]+)"} $text -> related]} {
        set table ""
        foreach copy $group {
          if {[regexp {^\s*cell_(rise|fall)\(} $copy -> table]} {
          } elseif {[regexp {^\s*(rise|fall)_transition\(} $copy]} {
            set table ""
          } elseif {$table ne "" && ![regexp {index_} $copy] && [regexp {"} $copy]} {
            set key [list $pin $related $table]
            if {![dict exists $early_moves $key]} { error "abstract: no earliest arrival for $key" }
            set copy [shift_values $copy [dict get $early_moves $key]]
          }
          lappend out $copy
          # OpenSTA merges two arcs of one pin, clock and kind unless a condition tells them apart
          if {[regexp {^(\s*)timing\(\)} $copy -> indent]} { lappend out "$indent  sdf_cond : \"earliest\";" }
        }
        dict incr counts early
      }
      set group {}
      continue
    }
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
      set direction ""
      set related ""
      set check ""
    } elseif {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      lappend out $line
      if {$direction eq "input"} {
        set line "${indent}max_transition : 320;"
      } elseif {[dict exists $cap_limits $pin]} {
        set line [format "%smax_capacitance : %.4f;" $indent [dict get $cap_limits $pin]]
      } else {
        error "abstract: output $pin has no capacitance limit"
      }
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && $check ne "" && $moves ne "" && [regexp {^\s*values\("} $line]} {
      set key [list $pin $related $check $edge]
      if {![dict exists $moves $key]} { error "abstract: no derated slack for $key" }
      set line [shift_values $line [dict get $moves $key]]
      set edge ""
      dict incr counts moved
    }
    lappend out $line
  }
  if {$depth != 0} { error "abstract: $source ends inside a timing group" }
  set file [open $target w]
  puts $file "/* generated by flow/common/abstract.tcl (make tile-views) */"
  puts -nonewline $file [join $out \n]
  close $file
  return $counts
}
set view $::env(ABSTRACT)/axc_tile_$corner.lib
set counts [edit_view $nominal $view axc_tile_$corner $moves $early_moves $cap_limits]
edit_view $nominal $nominal axc_tile_${corner}_nominal {} $early_moves $cap_limits
lassign $worst_move move key
puts [format "abstract: %d check tables of %s moved by the derates, at most %.1f ps (%s)" \
  [dict get $counts moved] [file tail $view] $move $key]
lassign $worst_early move key
puts [format "abstract: %d outputs' earliest arcs, at most %.1f ps before the latest (%s)" \
  [dict get $counts early] [expr {-$move}] $key]

if {$corner eq "slow"} {
  set lef $::env(ABSTRACT)/axc_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts $file "# generated by flow/common/abstract.tcl (make tile-views)"
  puts -nonewline $file $text
  close $file
}
puts "abstract: $corner view from $stage in $::env(ABSTRACT)"
