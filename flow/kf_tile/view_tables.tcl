# CHECK AND CLOCK-TO-OUTPUT TABLES
# write_timing_model gives each input a scalar setup and hold value, taken at a zero input slew
# without the derates, and each output one clock-to-output arc, the longest path's, which the block
# then also uses for hold. Flat timing sees the slew that the top's wire brings to an input, the
# derates on the tile's own capture tree and input logic, and the shortest path to an output.
# The model's arcs are therefore measured here on the routed, extracted tile and written over
# write_timing_model's:
#   - setup and hold of each input as tables of the clock pin's slew and the input's slew, from the
#     input's slacks with an input delay of zero and the sign-off derates in force (the block
#     derates a model's check arcs not at all, and its delay arcs as one cell delay);
#   - for each output, the longest path's arc and a second arc with the shortest path's delays,
#     both as tables of the clock pin's slew and the output's load, without the derates, which
#     the block applies to them as to a cell. The block's late analysis takes the larger of two
#     arcs between the same pins and its early analysis the smaller, so setup reads the longest
#     path and hold the shortest. sta keeps only one of two arcs that agree in pins, type and
#     condition, so the shortest path's arc carries an sdf_cond of its own; with none, the block
#     timed hold on the longest path's arc (a two-arc model read 250 ps early and 300 late with
#     it, 300 and 300 without).
# The clock's uncertainty is set to zero here: the block applies its own.
# Sourced from views.tcl after write_timing_model, with the tile's function-mode SDC and
# parasitics loaded and $model_file, $design and $view_corner set.
set_cmd_units -time ps -capacitance fF
set clock [get_clocks clk_core]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# Slews at the clock pin: the block's tree delivers 15 to 35 ps to the tiles' pins.
set clock_slews {5 15 30 60}
# Slews at a data input: the top's long wires deliver up to about 180 ps.
set input_slews {5 20 50 100 200 400}
set clock_port [get_ports clk_core]

# THE MODEL AS WRITTEN
# Each pin's timing types and, for an output, its load index and the first value of its first
# cell_rise table (the smallest load), which the log compares with the measured arc.
set handle [open $model_file]
set lines [split [read $handle] \n]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]
    || ![regexp {capacitive_load_unit \(1,fF\)} [join [lrange $lines 0 40] \n]]} {
  error "views: $model_file is not in picoseconds and femtofarads"
}
set pin_types {}
set pin_loads {}
set pin_first_rise {}
set pin ""
set group ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> name]} {
    set pin $name
    set type ""
  } elseif {$pin ne "" && [regexp {^\s*timing_type : (\S+);} $line -> type]} {
    dict lappend pin_types $pin $type
  } elseif {$pin ne "" && $type eq "rising_edge" && [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> group]} {
    # A table group opens: its name is kept for the values line that follows.
  } elseif {$pin ne "" && $type eq "rising_edge" && ![dict exists $pin_loads $pin]
            && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    dict set pin_loads $pin [lmap value [split $index ,] {string trim $value}]
  } elseif {$pin ne "" && $group eq "cell_rise" && ![dict exists $pin_first_rise $pin]
            && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
    dict set pin_first_rise $pin [string trim [lindex [split $values ,] 0]]
  }
}
set check_pins {}
set output_pins {}
dict for {pin types} $pin_types {
  if {$pin eq "clk_core"} continue
  foreach type $types {
    if {$type ni {setup_rising hold_rising rising_edge}} {
      error "views: $pin has a $type arc, which these tables do not cover"
    }
  }
  if {"rising_edge" in $types} {
    if {[llength $types] != 1} { error "views: output $pin has arcs [join $types {, }]" }
    if {![dict exists $pin_loads $pin] || [llength [dict get $pin_loads $pin]] < 2} {
      error "views: no load index for $pin"
    }
    lappend output_pins $pin
  } else {
    lappend check_pins $pin
  }
}
if {![llength $check_pins] || ![llength $output_pins]} {
  error "views: no check or clock-to-output arcs in $model_file"
}

# INPUTS
# Setup is the period less the slack, hold the negated hold slack, with the input launched at
# the clock port's edge.
set check_ports [get_ports $check_pins]
unset_input_delay $check_ports
set_input_delay 0 -clock $clock $check_ports
proc finite {value what} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { error "views: no path for $what" }
  return $value
}
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach input_slew $input_slews {
    set_input_transition $input_slew $check_ports
    foreach pin $check_pins {
      set port [get_ports $pin]
      foreach edge {rise fall} {
        if {"setup_rising" in [dict get $pin_types $pin]} {
          set slack [finite [get_property $port slack_max_$edge] "setup at $pin $edge"]
          dict set checks $pin setup_rising $edge $clock_slew $input_slew [expr {$period - $slack}]
        }
        if {"hold_rising" in [dict get $pin_types $pin]} {
          set slack [finite [get_property $port slack_min_$edge] "hold at $pin $edge"]
          dict set checks $pin hold_rising $edge $clock_slew $input_slew [expr {-$slack}]
        }
      }
    }
  }
}
set_input_transition 0 $check_ports

# OUTPUTS
# Arrivals from the clock port's rising edge, without the derates. With an output delay of zero
# against that edge, the longest arrival is the period less the setup slack and the shortest the
# hold slack.
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set arcs {}
set output_ports [get_ports $output_pins]
unset_output_delay $output_ports
set_output_delay 0 -clock $clock $output_ports
set steps [llength [dict get $pin_loads [lindex $output_pins 0]]]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  for {set step 0} {$step < $steps} {incr step} {
    foreach pin $output_pins {
      set loads [dict get $pin_loads $pin]
      if {[llength $loads] != $steps} { error "views: $pin has [llength $loads] loads, not $steps" }
      sta::set_load [lindex $loads $step] [get_ports $pin]
    }
    foreach pin $output_pins {
      set port [get_ports $pin]
      foreach side {max min} {
        foreach edge {rise fall} {
          set slack [finite [get_property $port slack_${side}_$edge] "$side $edge arrival at $pin"]
          set arrival [expr {$side eq "max" ? $period - $slack : $slack}]
          set slew [finite [get_property $port slew_${side}_$edge] "$side $edge slew at $pin"]
          dict set arcs $pin $side cell_$edge $clock_slew $step $arrival
          dict set arcs $pin $side ${edge}_transition $clock_slew $step $slew
        }
      }
    }
  }
}
set_input_transition 0 $clock_port

# AGREEMENT WITH write_timing_model
# At the smallest slews and with the derates taken out again, the measured longest arcs should
# stand close to write_timing_model's own; the figures go to the log.
set largest_arc 0.0
foreach pin $output_pins {
  if {![dict exists $pin_first_rise $pin]} { error "views: no cell_rise table for $pin" }
  set measured [dict get $arcs $pin max cell_rise [lindex $clock_slews 0] 0]
  set largest_arc [expr {max($largest_arc, abs([dict get $pin_first_rise $pin] - $measured))}]
}

# LIBERTY
proc row {values} { join [lmap value $values {format %.5f $value}] ", " }
proc table {indent group index_1 index_2 rows} {
  set text [list "$indent$group {" \
                 "$indent  index_1(\"[row $index_1]\");" \
                 "$indent  index_2(\"[row $index_2]\");"]
  set quoted [lmap values $rows {string cat \" [row $values] \"}]
  lappend text "$indent  values([join $quoted ", \\\n$indent         "]);" "$indent}"
  join $text \n
}
proc check_groups {pin} {
  global checks clock_slews input_slews
  set text {}
  foreach type {hold_rising setup_rising} {
    if {![dict exists $checks $pin $type]} continue
    lappend text "      timing() {" "        related_pin : \"clk_core\";" "        timing_type : $type;"
    foreach edge {rise fall} {
      set rows [lmap clock_slew $clock_slews {
        lmap input_slew $input_slews { dict get $checks $pin $type $edge $clock_slew $input_slew }
      }]
      lappend text [table "        " "${edge}_constraint(kf_check)" $clock_slews $input_slews $rows]
    }
    lappend text "      }"
  }
  return $text
}
proc output_groups {pin} {
  global arcs clock_slews pin_loads steps
  set text {}
  foreach side {max min} {
    lappend text "      timing() {" "        related_pin : \"clk_core\";" "        timing_type : rising_edge;"
    if {$side eq "min"} { lappend text "        sdf_cond : \"shortest_path\";" }
    foreach group {cell_rise rise_transition cell_fall fall_transition} {
      set rows [lmap clock_slew $clock_slews {
        set row {}
        for {set step 0} {$step < $steps} {incr step} { lappend row [dict get $arcs $pin $side $group $clock_slew $step] }
        set row
      }]
      lappend text [table "        " "$group\(kf_delay\)" $clock_slews [dict get $pin_loads $pin] $rows]
    }
    lappend text "      }"
  }
  return $text
}

# Each covered pin's timing groups are replaced; the pin's other attributes stay.
set output {}
set pin ""
set depth 0
set skipping 0
set templates [list \
  "  lu_table_template(kf_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"[row $clock_slews]\");" \
  "    index_2(\"[row $input_slews]\");" \
  "  \}" \
  "  lu_table_template(kf_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1(\"[row $clock_slews]\");" \
  "    index_2(\"[row [dict get $pin_loads [lindex $output_pins 0]]]\");" \
  "  \}"]
set replaced 0
foreach line $lines {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend output {*}$templates
    set templates {}
  }
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> name]} {
    set pin [expr {$name in $check_pins || $name in $output_pins ? $name : ""}]
  }
  if {$pin ne "" && !$skipping && [regexp {^\s*timing\(\)\s*\{} $line]} {
    # The first timing group of a covered pin: all of the pin's groups are written in its place.
    if {![info exists rewritten($pin)]} {
      lappend output {*}[expr {$pin in $check_pins ? [check_groups $pin] : [output_groups $pin]}]
      set rewritten($pin) 1
      incr replaced
    }
    set skipping 1
    set depth 0
  }
  if {$skipping} {
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 0} { set skipping 0 }
    continue
  }
  lappend output $line
}
if {[llength $templates]} { error "views: no template_1 in $model_file" }
if {$replaced != [llength $check_pins] + [llength $output_pins]} {
  error "views: $replaced pins rewritten of [expr {[llength $check_pins] + [llength $output_pins]}]"
}
set handle [open $model_file w]
puts -nonewline $handle [join $output \n]
close $handle

# FIGURES FOR THE LOG
set spread {setup_rising {0 ""} hold_rising {0 ""}}
dict for {pin types} $checks {
  dict for {type edges} $types {
    dict for {edge table} $edges {
      set values [concat {*}[lmap {key row} $table {dict values $row}]]
      set range [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      if {$range > [lindex [dict get $spread $type] 0]} { dict set spread $type [list $range "$pin $edge"] }
    }
  }
}
set hold_gap {0 ""}
foreach pin $output_pins {
  foreach edge {rise fall} {
    set gap [expr {[dict get $arcs $pin max cell_$edge [lindex $clock_slews 0] 0] - [dict get $arcs $pin min cell_$edge [lindex $clock_slews 0] 0]}]
    if {$gap > [lindex $hold_gap 0]} { set hold_gap [list $gap "$pin $edge"] }
  }
}
puts [format "views: %s tables for %d inputs and %d outputs; setup spans up to %.1f ps over the slews (%s), hold %.1f ps (%s)" \
  $view_corner [llength $check_pins] [llength $output_pins] {*}[dict get $spread setup_rising] {*}[dict get $spread hold_rising]]
puts [format "views: %s shortest clock-to-output up to %.1f ps below the longest (%s); longest arcs within %.1f ps of write_timing_model's" \
  $view_corner {*}$hold_gap $largest_arc]
