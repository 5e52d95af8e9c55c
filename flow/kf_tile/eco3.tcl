source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
source flow/common/wire_types.tcl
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
# parasitic in place: the timing after each swap is the extraction's. A swap moves no cell and
# routes no net. On the worst setup path at SS, each LVT cell of the data path is tried in turn,
# and the swap that gives the best worst slack is kept, until the worst slack reaches
# eco3_setup_margin. A swap that takes hold at either corner below the smaller of
# eco3_hold_margin and its value before this ECO is undone and its cell left out.
set eco3_setup_margin 3
set eco3_hold_margin 10
set eco3_max_swaps 60

read_db $build/8_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# THE SECOND ECO'S LEFTOVER MARKERS
# The second ECO's route stops after its last round with that round's markers left. Run TN: six
# at the slew buffer's net eco2_slew_net_213917 on M3, five of them inside its own wire (a 33 nm
# M3 jog between a V2 and a V3 that stand 33 nm apart, under the end-of-line rule) and one
# corner spacing against the held net _02729_, on which sign-off's routing check failed.
#
# Of each marker between two signal nets, the net with the smaller bounding box is routed again
# here, in the rounds of route_cleared_nets (flow/common/wire_types.tcl) with every other wire
# held, and the other net of the marker is held as a regular wire in every session of this
# stage, so that the router sees its corners (held special wiring has no corner spacing in the
# router's check). Routing both again did not converge on TN: the slew net's new wire met
# other held nets' corners in each round (6, 8, 6 and 7 markers at routed nets after rounds one
# to four, the same jog among them each time; stopped in the fifth). A marker inside one net's
# own wire is not routed again, since the router drew the same jog in every round; it is named
# in the log. A clock net is never routed again here, since its wire sets the tree's balance.
set leftover {}
set eco3_visible {}
foreach marker [read_markers $build/reports/eco2_drc.rpt $dbu] {
  set nets {}
  foreach name [lindex $marker 3] {
    set net [$block findNet [marker_net_name $block $name]]
    if {$net eq "NULL"} { error "eco3: net $name of a marker in the second ECO's report is not in the database" }
    if {[$net isSpecial] || $net in $nets} continue
    lappend nets $net
  }
  set where "[lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]"
  if {[llength $nets] < 2} {
    puts "eco3: WARNING marker inside one net's wire kept as it is ($where, [lindex $marker 4])"
    continue
  }
  set signal [lmap net $nets {expr {[$net getSigType] eq "CLOCK" ? [continue] : $net}}]
  if {![llength $signal]} {
    puts "eco3: WARNING marker between clock nets kept as it is ($where, [lindex $marker 4])"
    continue
  }
  set smallest {}
  set smallest_area {}
  foreach net $signal {
    if {[$net getWire] eq "NULL"} { error "eco3: net [$net getName] at a marker has no wire" }
    set rects [net_rects $net]
    set xs [concat [lmap r $rects {lindex $r 0}] [lmap r $rects {lindex $r 2}]]
    set ys [concat [lmap r $rects {lindex $r 1}] [lmap r $rects {lindex $r 3}]]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                      * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$smallest eq "" || $area < $smallest_area} {
      set smallest $net
      set smallest_area $area
    }
  }
  foreach net $nets {
    if {$net ne $smallest && [$net getName] ni $eco3_visible} { lappend eco3_visible [$net getName] }
  }
  if {[$smallest getName] ni $leftover} {
    lappend leftover [$smallest getName]
    puts "eco3: net [$smallest getName] at a marker the second ECO left ($where) routed again,\
      [join [lmap net $nets {expr {$net eq $smallest ? [continue] : [$net getName]}}] " "] held as a regular wire"
  }
}
set eco3_visible [lmap name $eco3_visible {expr {$name in $leftover ? [continue] : $name}}]
# Every route session of this stage holds those nets as regular wires, beside the ones that
# route_cleared_nets names itself, and so every held net with a wire shape inside the box of a
# net to route's pins, grown by eco3_near_pad, since the route session's own test (within 1 um
# of a terminal, flow/common/eco_route.tcl) leaves the wires that a long net passes as special
# wiring: on TN, with only that test, the rerouted _02729_ pulled in _05573_, whose new M3 wire
# met the corners of three special-wired neighbours (_31531_, net6760, net7436) in each round.
# The route session still holds as special wiring the nets that it always does (over 40 pins,
# scan enable, clock nets in a round's second session).
set eco3_near_pad 2.0
rename eco_route_session eco_route_session_base
proc eco_route_session {stage dir names setup route_setup visible clocks_special args} {
  set block [ord::get_db_block]
  set pad [expr {round($::eco3_near_pad * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set pins {}
    set net [$block findNet $name]
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    if {![llength $pins]} continue
    set xs [concat [lmap b $pins {$b xMin}] [lmap b $pins {$b xMax}]]
    set ys [concat [lmap b $pins {$b yMin}] [lmap b $pins {$b yMax}]]
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $pad}] [expr {[tcl::mathfunc::min {*}$ys] - $pad}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $pad}] [expr {[tcl::mathfunc::max {*}$ys] + $pad}]]
  }
  set all $visible
  foreach name $::eco3_visible {
    if {$name ni $all && $name ni $names} { lappend all $name }
  }
  set inside 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set name [$net getName]
    if {$name in $names || $name in $all} continue
    set found 0
    foreach shape [wire_shapes $wire] {
      lassign [shape_box $shape] x0 y0 x1 y1
      foreach box $boxes {
        lassign $box a b c d
        if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} { set found 1; break }
      }
      if {$found} break
    }
    if {$found} {
      lappend all $name
      incr inside
    }
  }
  puts "eco3: $inside held nets with a wire inside the grown pin boxes of the [llength $names] nets to route,\
    [llength $all] held as regular wires in all"
  eco_route_session_base $stage $dir $names $setup $route_setup $all $clocks_special {*}$args
}
define_process_corner -ext_model_index 0 X
if {[llength $leftover]} {
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $leftover {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  source flow/kf_tile/eco_setup.tcl
  route_cleared_nets eco3 $eco_setup $eco_route_setup -output_drc $build/reports/eco3_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  set violations [violation_count $build/reports/eco3_drc.rpt]
  if {$violations > 0} {
    puts "eco3: WARNING $violations routing violations left, see $build/reports/eco3_drc.rpt"
  } else {
    puts "eco3: no routing violations"
  }
  filler_placement [concat $fillers {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}]
  global_connect
  # The swaps are timed on an extraction of this database made in a session of its own: the
  # extractor re-encodes every wire of the database it runs in, and a database written after it
  # (a first try of this stage on TN) lost the router's M2 patches in the DEF and so in the GDS
  # (sign-off's lvs: 5 wires, vias or pins of the database missing from the GDS).
  write_db $build/9_eco_reroute.odb
  set handle [open $build/9_eco_reroute_rcx.tcl w]
  puts $handle "read_db $build/9_eco_reroute.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco_reroute.spef"
  close $handle
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $build/9_eco_reroute_rcx.tcl \
                >& $build/logs/eco3_reroute_rcx.log} message]} {
    error "eco3: the extraction session failed ($message), see $build/logs/eco3_reroute_rcx.log"
  }
  set swap_spef $build/9_eco_reroute.spef
} else {
  close [open $build/reports/eco3_drc.rpt w]
  puts "eco3: the second ECO left no markers, no net routed again"
  set swap_spef $build/8_eco.spef
}
puts "eco3: [llength $leftover] nets at the second ECO's leftover markers routed again"
foreach corner [dict keys $corners] {
  read_spef -corner $corner $swap_spef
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
# The swaps change no wire, so this extraction repeats the one the swaps were timed on; it is
# run again so that the stage's parasitics come from its own database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/9_eco.spef
}
source flow/common/report.tcl
report_stage eco3 $build/reports [dict keys $corners]
