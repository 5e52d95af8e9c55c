source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
set_thread_count $threads
source flow/common/libraries.tcl

# THIRD ECO: THRESHOLD SWAPS ON THE EXTRACTED TILE
# The second ECO's setup repair resizes and buffers from the first ECO's extraction, but every
# net at a resized cell loses its extracted parasitics there and is timed by the wire-load
# model, with no wire (EST-0027): its own timing read +3.1 ps after the repair, and the
# extraction of its result -5.9 ps, on the path it was meant to mend (run TK: from
# u_fit.u_rz.u_predicted.g_slice[2].select[4] into the registers behind u_fit.u_rz.u_na's clock
# gate, whose clock comes about 58 ps before the launching free register's).
#
# Here each swap is a change of threshold only, LVT to the SLVT cell of the same footprint and
# pins, made in the database (swapMaster), which leaves every wire and every extracted
# parasitic in place: the timing after each swap is the extraction's. No cell moves and no net is
# routed again. On the worst setup path at SS, each LVT cell of the data path is tried in turn,
# and the swap that gives the best worst slack is kept, until the worst slack reaches
# eco3_setup_margin. A swap that takes hold at either corner below the smaller of
# eco3_hold_margin and its value before this ECO is undone and its cell left out.
set eco3_setup_margin 3
set eco3_hold_margin 10
set eco3_max_swaps 60

read_db $build/8_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/8_eco.spef
}
set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc_strict $sdc
}
report_worst_slack -max
report_worst_slack -min

proc setup_wns {} { return [sta::worst_slack -corner SS -max] }
proc hold_wns {} { return [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}] }

# The SLVT twin of an LVT cell: same name with _SL, same size.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return NULL }
  set other [$::db findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

# The LVT cells of a path's data part: after the launching register's output, sequential cells
# and clock cells left out.
proc path_candidates {path_end excluded} {
  set candidates {}
  set seen {}
  set data 0
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # Registers, latches and clock gates; the data part starts at the first register.
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      if {[regexp {^(SDF|DFF)} [$master getName]]} { set data 1 }
      continue
    }
    if {!$data || [dict exists $seen [$inst getName]] || [dict exists $excluded [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set twin [slvt_twin $master]
    if {$twin ne "NULL"} { lappend candidates [list $inst $master $twin] }
  }
  return $candidates
}

set hold_floor [expr {min($eco3_hold_margin, [hold_wns])}]
set start_setup [setup_wns]
puts [format "eco3: worst setup %.1f ps at SS, worst hold %.1f ps; hold floor %.1f ps" $start_setup [hold_wns] $hold_floor]
set swaps {}
set excluded {}
while {[llength $swaps] < $eco3_max_swaps} {
  set wns [setup_wns]
  if {$wns >= $eco3_setup_margin} break
  set ends [find_timing_paths -corner SS -path_delay max -group_path_count 1 -sort_by_slack]
  set candidates [path_candidates [lindex $ends 0] $excluded]
  if {![llength $candidates]} {
    puts [format "eco3: no LVT cell left to swap on the worst path (%.1f ps)" $wns]
    break
  }
  set best {}
  set best_wns $wns
  foreach candidate $candidates {
    lassign $candidate inst master twin
    $inst swapMaster $twin
    set trial [setup_wns]
    $inst swapMaster $master
    if {$trial > $best_wns + 0.05} {
      set best $candidate
      set best_wns $trial
    }
  }
  if {![llength $best]} {
    puts [format "eco3: no single swap on the worst path raises the worst slack (%.1f ps)" $wns]
    break
  }
  lassign $best inst master twin
  $inst swapMaster $twin
  set hold [hold_wns]
  if {$hold < $hold_floor} {
    $inst swapMaster $master
    dict set excluded [$inst getName] 1
    puts [format "eco3: %s to %s undone, hold %.1f ps below the floor" [$inst getName] [$twin getName] $hold]
    continue
  }
  lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
  puts [format "eco3: %s %s to %s, worst setup %.1f to %.1f ps, worst hold %.1f ps" [$inst getName] \
    [$master getName] [$twin getName] $wns $best_wns $hold]
}
puts [format "eco3: %d threshold swaps, worst setup %.1f to %.1f ps at SS, worst hold %.1f ps" [llength $swaps] \
  $start_setup [setup_wns] [hold_wns]]
if {[setup_wns] < 0} {
  puts "eco3: WARNING setup still below zero"
}

check_placement -verbose
check_supplies eco3
check_macros eco3 {R0}
check_band eco3

write_db $build/9_eco.odb
write_def $build/9_eco.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/9_eco.v -remove_cells $physical

# EXTRACTION
# No wire changed, so the extraction repeats the second ECO's; it is run again so that the
# stage's parasitics come from its own database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/9_eco.spef
}
source flow/common/report.tcl
report_stage eco3 $build/reports [dict keys $corners]
