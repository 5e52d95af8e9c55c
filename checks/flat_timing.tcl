source checks/common.tcl

set corner [lindex $argv 0]
if {$corner ni {SS FF}} {
  puts "usage: tclsh checks/flat_timing.tcl SS|FF"
  exit 2
}
set block_out [env_or CHECK_BLOCK_OUT build/signoff/kf_block]
set tile_out [env_or CHECK_TILE_OUT build/signoff/kf_tile]
set tile_lib [env_or CHECK_TILE_LIB build/kf_tile/views/kf_tile_$corner.lib]
# The chains' scan pins are timed in shift mode, where sign-off counts them, and every other
# tile pin in function mode.
set sdc_func [env_or CHECK_SDC constraints/kf_block_func.sdc]
set sdc_shift [env_or CHECK_SDC_SHIFT constraints/kf_block_shift.sdc]
set work [env_or CHECK_WORK build/checks/flat]/$corner

# INPUTS
# Each level's routed netlist and parasitics as sign-off writes them, and the tile's model.
set missing {}
foreach file [list $block_out/layout/final.v $block_out/parasitics/$corner.spef \
                $tile_out/layout/final.v $tile_out/parasitics/$corner.spef $tile_lib $sdc_func $sdc_shift] {
  if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} {
  verdict flat_timing $corner 0 "missing [join $missing {, }]"
}
if {[auto_execok sta] eq ""} {
  verdict flat_timing $corner 0 "tool sta not found"
}

# TWO VIEWS
# Both sessions of a mode run at once, two threads each.
file delete -force $work
file mkdir $work
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
  set sessions {}
  foreach view {flat model} {
    set ::env(FLAT_VIEW) $view
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_BLOCK_OUT) $block_out
    set ::env(FLAT_TILE_OUT) $tile_out
    set ::env(FLAT_TILE_LIB) $tile_lib
    set ::env(FLAT_SDC) $sdc
    set ::env(FLAT_RESULT) $work/${mode}_$view.tsv
    lappend sessions $view [exec sta -no_init -no_splash -exit -threads 2 checks/flat_paths.tcl \
      > $work/${mode}_$view.log 2>@1 &]
  }
  foreach {view process} $sessions {
    while {![catch {exec kill -0 $process}]} { after 2000 }
    if {![file isfile $work/${mode}_$view.tsv] || [regexp -line {^Error} [exec cat $work/${mode}_$view.log]]} {
      verdict flat_timing $corner 0 "the $mode $view session failed, see $work/${mode}_$view.log"
    }
  }
}

# COMPARISON
# Pins are compared one by one. A slack of 1e30 means that no path runs through the pin.
# A session that ends early leaves no last line "complete".
proc read_slacks {file} {
  set slacks {}
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines end] ne "complete"} { error "$file is incomplete" }
  foreach line [lrange $lines 0 end-1] {
    if {[llength [split $line \t]] != 4} { error "unparsed line '$line' in $file" }
    lassign [split $line \t] pin class setup hold
    dict set slacks $pin [list $class $setup $hold]
  }
  return $slacks
}
if {[catch {
  set flat [dict merge [read_slacks $work/func_flat.tsv] [read_slacks $work/shift_flat.tsv]]
  set model [dict merge [read_slacks $work/func_model.tsv] [read_slacks $work/shift_model.tsv]]
} message]} {
  verdict flat_timing $corner 0 $message
}
if {![dict size $model]} {
  verdict flat_timing $corner 0 "no tile pins timed"
}

set faults {}
set compared 0
set largest 0.0
set largest_at ""
set worst {}
dict for {pin figures} $model {
  lassign $figures class model_setup model_hold
  if {![dict exists $flat $pin]} {
    lappend faults "$pin is missing from the flat view"
    continue
  }
  lassign [dict get $flat $pin] -> flat_setup flat_hold
  foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
    set model_timed [expr {$model_slack < 1e29}]
    set flat_timed [expr {$flat_slack < 1e29}]
    if {!$model_timed && !$flat_timed} continue
    if {$model_timed != $flat_timed} {
      lappend faults "$pin $check is timed in the [expr {$flat_timed ? "flat" : "model"}] view only"
      continue
    }
    incr compared
    set difference [expr {abs($flat_slack - $model_slack)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_at "$pin $check"
    }
    foreach view {flat model} slack [list $flat_slack $model_slack] {
      set key "$class $check $view"
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
  }
}
foreach class {tile-tile tile-top top-tile} {
  foreach check {setup hold} {
    if {![dict exists $worst "$class $check flat"]} continue
    puts [format "flat_timing: %-9s %-5s worst slack %8.1f ps flat, %8.1f ps on the models" $class $check \
      [dict get $worst "$class $check flat"] [dict get $worst "$class $check model"]]
  }
}
if {$largest > $model_agreement_max} {
  lappend faults [format "flat and model differ by %.1f ps at %s" $largest $largest_at]
}
if {[llength $faults] > 5} {
  set faults [concat [lrange $faults 0 4] [list "[expr {[llength $faults] - 5}] more"]]
}
verdict flat_timing $corner [expr {![llength $faults] && $compared > 0}] [format \
  "%d slacks on %d tile pins compared, largest difference %.1f ps (limit %d)%s" \
  $compared [dict size $model] $largest $model_agreement_max \
  [expr {[llength $faults] ? ": [join $faults {; }]" : ""}]]
