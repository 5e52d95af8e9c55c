# DERATES ON THE CHECK ARCS
# write_timing_model leaves set_timing_derate out, and the block derates each model arc as one
# cell delay. A clock-to-output arc is then derated like the launch path it stands for, but a
# setup or hold arc holds the tile's own capture tree and input logic, which flat timing derates
# early on one side and late on the other. Each input's setup and hold slacks are measured from
# an input delay of zero with the derates and without them, and the difference is added to that
# pin's check tables, so the model is as pessimistic as flat timing.
set_cmd_units -time ps
set check_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core scan_en}} { lappend check_inputs $port }
}
unset_input_delay $check_inputs
set_input_delay 0 -clock clk_core $check_inputs

proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set derated [input_slacks $check_inputs]
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set nominal [input_slacks $check_inputs]

set corrections {}
set largest {setup 0.0 hold 0.0}
dict for {pin slacks} $derated {
  lassign $slacks derated_setup derated_hold
  lassign [dict get $nominal $pin] nominal_setup nominal_hold
  foreach check {setup hold} derated_slack [list $derated_setup $derated_hold] nominal_slack [list $nominal_setup $nominal_hold] {
    if {$derated_slack eq "INF" || abs($derated_slack) > 1e20} continue
    set correction [expr {$nominal_slack - $derated_slack}]
    if {$correction < 0} {
      error "views: the derates make $check at $pin better by [expr {-$correction}] ps"
    }
    dict set corrections $pin $check $correction
    dict set largest $check [expr {max([dict get $largest $check], $correction)}]
  }
}

# LIBERTY
# Constraint values of setup_rising and hold_rising groups move by the pin's correction.
set model_file $build/$view_folder/${design}_$view_corner.lib
set handle [open $model_file]
set lines [split [read $handle] \n]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
  error "views: $model_file is not in picoseconds"
}
set pin ""
set check ""
set in_values 0
set moved 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
    set check $kind
  }
  if {[regexp {^\s*values\(} $line]} { set in_values 1 }
  if {$in_values && $check ne "" && [dict exists $corrections $pin $check]} {
    set correction [dict get $corrections $pin $check]
    set line [regsub -all {(-?[0-9]+\.[0-9]+)} $line "\[format %.5f \[expr {\\1 + $correction}\]\]"]
    set line [subst -novariables -nobackslashes $line]
    incr moved
  }
  if {$in_values && [regexp {\);\s*$} $line]} { set in_values 0 }
  lappend output $line
}
set handle [open $model_file w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "views: %s check tables of %d inputs moved by the derates, at most %.1f ps setup and %.1f ps hold" \
  $moved [dict size $corrections] [dict get $largest setup] [dict get $largest hold]]
