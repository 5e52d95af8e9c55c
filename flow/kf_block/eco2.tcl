source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/common/wire_types.tcl
read_db $::env(BLOCK_DIR)/7_1_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(BLOCK_THREADS)
set reports $::env(BLOCK_DIR)/reports
source flow/kf_block/parasitics.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# SECOND ECO
# A round on the first ECO's routed, extracted block for what sign-off reads there and the first
# ECO does not mend:
# - a register clock pin whose slew at SS is above eco2_clock_slew gets a clock buffer of its
#   own, halfway between its leaf driver and the pin. The tree builder once hung such a register
#   on a leaf 100 um away, which broke the 60 ps limit at TT. SS slews are above TT's, so the SS
#   figure stands for the TT limit with room to spare.
# - every net that the first ECO's detailed route left in a violation is routed again. A net
#   short against an M6 obstruction (a band) keeps its route guides with M5 and M7 moved to M3
#   and M6 to M4: global route gives vertical legs to M7 without seeing that their vias need an
#   M6 pad inside the band.
# Hold is then repaired to the first ECO's 10 ps margin, and only new cells move.
set eco2_clock_slew 50
set eco2_clock_buffer BUFx8_ASAP7_75t_L
set eco2_reroute_nets {}
set eco2_hold_margin 10

foreach corner {SS FF} {
  read_spef -corner $corner $::env(BLOCK_DIR)/7_eco.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/kf_block_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 189 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}

# The register clock pins to split off, by leaf net.
set by_net [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $eco2_clock_slew} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend by_net $net $pin
  puts [format "eco2: clock pin %s %.1f ps at SS on %s" [get_full_name $pin] $slew $net]
}
puts "eco2: [dict size $by_net] clock nets with a register clock pin above $eco2_clock_slew ps"

# The first ECO's routing violations. Their nets are routed again, and a net short against an
# M6 obstruction is kept below M6.
set band_nets {}
foreach marker [read_markers $reports/eco_drc.rpt $dbu] {
  lassign $marker type layer box nets sources
  foreach name $nets {
    set name [marker_net_name $block $name]
    lappend eco2_reroute_nets $name
    if {$layer eq "M6" && [string match "*obstruction*" $sources]} { lappend band_nets $name }
  }
}
set eco2_reroute_nets [lsort -unique $eco2_reroute_nets]
set band_nets [lsort -unique $band_nets]

# EDITS
remove_fillers
global_route -start_incremental

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set index 0
dict for {net_name pins} $by_net {
  # The net by its first pin: a name with brackets is escaped in the database.
  set dbnet [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set driver NULL
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} {
    puts "eco2: ERROR clock net $net_name has no driving cell"
    exit 1
  }
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [inst_centre [[sta::sta_to_db_pin $pin] getInst]] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $pins]
  lassign [inst_centre $driver] dx dy
  set x [expr {($dx + $sx / $n) / 2}]
  set y [expr {($dy + $sy / $n) / 2}]
  set name "eco2_clock_buffer_$index"
  insert_buffer -load_pins $pins -buffer_cell $eco2_clock_buffer -buffer_name $name \
    -net_name "eco2_clock_net_$index" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "eco2: %s at (%.2f, %.2f) um drives %d clock pins of %s (driver %s)" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n $net_name [$driver getName]]
  incr index
}
report_worst_slack -min
repair_timing -hold -hold_margin $eco2_hold_margin
report_worst_slack -min

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Incremental global route takes up only the nets that the edits connect anew, so the named
# nets keep their guides and only their wires are destroyed.
set changed 0
foreach name $eco2_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco2: ERROR net $name not found"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
    puts "eco2: rerouting $name"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "eco2: $changed nets rerouted"
global_route -end_incremental

# BAND NETS
# Wire guides on M5 and M7 go to M3, on M6 to M4, and every via guide above M4 becomes one
# from M3 to M4, in the same gcells.
set tech [ord::get_db_tech]
set lower {M5 M3 M6 M4 M7 M3}
foreach name $band_nets {
  set net [$block findNet $name]
  set guides {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    if {$layer eq $via} {
      if {[dict exists $lower $layer]} { set layer [dict get $lower $layer] }
      set via $layer
    } elseif {$via in {M5 M6 M7}} {
      if {$layer ne "M4"} continue
      set layer M3
      set via M4
    }
    set box [$guide getBox]
    lappend guides [list $layer $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [lsort -unique $guides] {
    lassign $entry layer via x0 y0 x1 y1 terminal
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm $terminal
  }
  puts "eco2: $name kept below M6, [llength [lsort -unique $guides]] guides"
}
foreach name $eco2_reroute_nets {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  puts "eco2: $name global route on [lsort -unique $layers]"
}
foreach name $band_nets {
  foreach guide [[$block findNet $name] getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      puts "eco2: ERROR $name is still given [[$guide getLayer] getName] by global route"
      exit 1
    }
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/kf_block/eco_setup.tcl
route_cleared_nets eco2 $eco_setup $eco_route_setup -output_drc $reports/eco2_drc.rpt -droute_end_iter 64 -verbose 1
set violations [violation_count $reports/eco2_drc.rpt]
if {$violations > 0} {
  puts "eco2: WARNING $violations routing violations left, see $reports/eco2_drc.rpt"
} else {
  puts "eco2: no routing violations"
}

# SHORT JOGS OF DOUBLE-WIDTH M4 AND M5
# The trunk and reset-tree nets carry the clock_trunk rule (cts.tcl), double width on M4 to M7.
# A double-width M4 wire shorter than M4's 480 nm maximum width (M4.W.2) whose two ends no other
# shape of the net covers has end edges of 48 nm, an even multiple of M4's 24 nm minimum width,
# which the deck forbids (M4.W.3, which reads the end edges of widths below 481 nm): run BN's
# sign-off read it at both ends of a 228 nm jog of rsttree_upper_1_net between two M3 risers.
# Such a jog, a path of its own between two vias, is drawn at M4's default width instead, with
# its vias' M4 pads, so that its shape stays one rectangle (M4 is RECTONLY) and its end edges
# are 24 nm. Patches that widened the ends to 72 nm broke both RECTONLY and the 72 nm spacing
# of wide M4 (run BN, c0de6ed). Nothing else of the wire changes.
set eco2_jog_span 481
# M5 the same, along its vertical direction: run BQ's trial sign-off read M5.W.3 at both ends of
# a 384 nm double-width M5 jog of rsttree_root_net between two M4 legs, whose VIA45 pads are
# M5's default width.
proc layer_rects_of_wire {wire layer} {
  set rects {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend rects [list via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[lindex $shape 1] eq $layer} {
      lappend rects [list wire {*}[shape_box $shape]]
    }
  }
  return $rects
}
# A rectangle {x0 y0 x1 y1} with its axes swapped, so that a vertical layer reads as a
# horizontal one.
proc swap_axes {rect} {
  lassign $rect x0 y0 x1 y1
  return [list $y0 $x0 $y1 $x1]
}
set narrowed 0
foreach layer_name {M4 M5} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set layer_min [$layer getWidth]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    # Rectangles along the layer's direction: x along it, y across it.
    set rects {}
    foreach rect [layer_rects_of_wire $wire $layer] {
      set box [lrange $rect 1 4]
      if {$vertical} { set box [swap_axes $box] }
      lappend rects [list [lindex $rect 0] {*}$box]
    }
    set jogs {}
    foreach rect $rects {
      lassign $rect kind x0 y0 x1 y1
      if {$kind ne "wire" || $y1 - $y0 != 2 * $layer_min || $x1 - $x0 <= $y1 - $y0 || $x1 - $x0 >= $eco2_jog_span} continue
      set bare 1
      foreach other $rects {
        if {$other eq $rect} continue
        lassign $other -> a b c d
        if {$b >= $y1 || $d <= $y0} continue
        if {($a <= $x1 && $c > $x1) || ($a < $x0 && $c >= $x0)} { set bare 0; break }
      }
      if {$bare} { lappend jogs [list $x0 $y0 $x1 $y1] }
    }
    if {![llength $jogs]} continue
    # The jog's path: a path on the layer with the rule whose only two points lie on the jog.
    set ops [wire_decode $wire]
    set changed 0
    for {set i 0} {$i < [llength $ops]} {incr i} {
      set op [lindex $ops $i]
      if {[lindex $op 0] ne "path" || [lindex $op 1] ne $layer || [lindex $op 2] in {NULL {}}} continue
      set points {}
      for {set j [expr {$i + 1}]} {$j < [llength $ops] && [lindex $ops $j 0] eq "point"} {incr j} {
        lappend points [lindex $ops $j]
      }
      if {[llength $points] != 2 || $j < [llength $ops] && [lindex $ops $j 0] ni {path junction short vwire}} continue
      lassign [lindex $points 0] -> -> px0 py0
      lassign [lindex $points 1] -> -> px1 py1
      if {$vertical} {
        lassign [list $py0 $px0 $py1 $px1] px0 py0 px1 py1
      }
      foreach jog $jogs {
        lassign $jog x0 y0 x1 y1
        if {$py0 == $py1 && $py0 == ($y0 + $y1) / 2 && min($px0, $px1) > $x0 && max($px0, $px1) < $x1} {
          lset ops $i [list path $layer NULL]
          incr changed
          set real [expr {$vertical ? [swap_axes $jog] : $jog}]
          lassign $real rx0 ry0 rx1 ry1
          puts [format "eco2: %s jog of %s at (%.3f, %.3f) to (%.3f, %.3f) um drawn at the default width" $layer_name \
            [$net getName] [expr {double($rx0) / $dbu}] [expr {double($ry0) / $dbu}] [expr {double($rx1) / $dbu}] \
            [expr {double($ry1) / $dbu}]]
        }
      }
    }
    if {$changed != [llength $jogs]} {
      puts "eco2: ERROR [llength $jogs] bare double-width $layer_name jogs on [$net getName], $changed of them found as paths of their own"
      exit 1
    }
    odb::dbWire_destroy $wire
    wire_encode [odb::dbWire_create $net] $ops ROUTED
    incr count $changed
  }
  puts "eco2: $count short double-width $layer_name jogs drawn at the default width"
  incr narrowed $count
}

# FILL
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies eco2
check_macros eco2 {R0 MX MY}

# The ECO's own database; the block's last one is read back from the DEF on the routed tile's
# abstract (rebind.tcl).
write_db $::env(BLOCK_DIR)/8_1_eco.odb
write_def $::env(BLOCK_DIR)/8_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(BLOCK_DIR)/8_eco.v -remove_cells $physical

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/8_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BLOCK_DIR)/8_eco.spef
}
read_sdc_strict constraints/kf_block_func.sdc
set_propagated_clock [all_clocks]
source flow/kf_block/check_constraints.tcl
source flow/common/report.tcl
report_stage eco2 $reports {SS FF}
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports/eco2_latency_$corner.rpt
}
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $eco2_clock_slew} {
    puts [format "eco2: clock pin still over %s ps at SS: %s %.1f ps" $eco2_clock_slew [get_full_name $pin] [get_property $pin slew_max]]
    incr over
  }
}
puts "eco2: $over register clock pins over $eco2_clock_slew ps at SS after extraction"
