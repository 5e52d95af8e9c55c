source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
source flow/common/wire_types.tcl
set_thread_count $threads
source flow/common/libraries.tcl

# SECOND ECO
# A slew, setup and hold round on the first ECO's routed, extracted tile. Sign-off read four D pins over the
# cells' 320 ps transition limit there: three on one input's net, whose port buffer by the west
# edge drives four load registers up to 70 um away, and one on an AND2 that drives two select
# registers 45 um above and below it. Both are wire resistance, which the first ECO's
# repair_design, working from estimated parasitics, did not see.
#
# Every input pin whose slew, on the first ECO's extraction at any corner, lies within
# eco_slew_guard of the limit is taken from its net and given a buffer of its own, placed
# halfway between the net's driver and the centroid of those pins. The wire before the buffer
# and the one after it are each about half as long, so each has about a quarter of the old
# wire delay. Only new and resized cells move; only their nets, and those of removed cells,
# are routed again.
set eco_slew_limit 320
set eco_slew_guard 20
set eco_buffer_cell BUFx4_ASAP7_75t_L
set eco_setup_margin 3
set eco_hold_margin 10

read_db $build/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/7_eco.spef
}
set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc_strict $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use $dont_use
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# The pins to split off, by net.
set threshold [expr {$eco_slew_limit - $eco_slew_guard}]
set by_net [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $threshold} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend by_net $net $pin
  puts [format "eco2: %s %.1f ps on %s" [get_full_name $pin] $slew $net]
}
if {[dict size $by_net] == 0} {
  puts "eco2: no pin above $threshold ps, no buffer added"
}

remove_fillers
set before [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
  dict set nets_of [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
  }]
}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
    puts "eco2: ERROR net $net_name has no driving cell"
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
  set buffer_name "eco2_slew_buffer_$index"
  insert_buffer -load_pins $pins -buffer_cell $eco_buffer_cell -buffer_name $buffer_name \
    -net_name "eco2_slew_net_$index" -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "eco2: %s at (%.2f, %.2f) um drives %d pins of %s (driver %s)" $buffer_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n $net_name [$driver getName]]
  incr index
}

# SETUP AND HOLD
# The first ECO's clock balance delayed the free registers' tree by 23.6 ps at SS, and paths
# from free to gated registers that carry hold buffers from the earlier rounds then missed setup
# by up to 5.1 ps on its extraction (three BUFx2 hold buffers, 70 ps, on the worst). Setup is
# repaired by sizing, threshold swaps, the removal of buffers, which can take such hold
# buffers out, and buffering; hold is repaired again after it. With sizing alone (run TJ) no
# size helped the worst path, from u_fit.u_rz.u_predicted.g_slice[2].select[4] into the
# registers behind u_fit.u_rz.u_na's clock gate (-3.9 ps at SS in sign-off): the launching free
# register's clock arrives about 58 ps after the gated capture's, and the path's fanout stages
# (a BUFx3 driving 14 loads, an OR4x1 driving 13) are where a buffer tree can take time out.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_gate_cloning -skip_pin_swap
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Every instance that was there before and keeps its master is held in place, so only the new
# and resized cells move when the rows are legalized.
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
check_placement -verbose

# The nets of removed cells, of new and of resized cells are routed again.
set changed 0
set removed 0
dict for {name nets} $nets_of {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr changed
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} continue
  incr new_cells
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
puts "eco2: $new_cells new or resized cells, $removed removed, $changed nets rerouted"

# The first ECO's leftover markers (its report holds only markers at the nets it routed). Such a
# net is routed again here, so that this ECO's rounds and checks see it: run TJ's first ECO left
# three M3 shorts of _02808_ against the supply's via stacks after its six rounds, and its second
# ECO, which routed only the nets it changed, never looked at that net again (sign-off routing
# and lvs failed on them). A clock net at such a marker is not routed again here, since its wire
# sets the tree's balance; it is named in the log.
set leftover 0
foreach marker [read_markers $build/reports/eco_drc.rpt $dbu] {
  foreach name [lindex $marker 3] {
    set net [$block findNet [marker_net_name $block $name]]
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco2: WARNING clock net [$net getName] at a marker the first ECO left is kept as it is"
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr changed
    incr leftover
    puts "eco2: net [$net getName] at a marker the first ECO left ([lindex $marker 0] on [lindex $marker 1]) routed again"
  }
}
puts "eco2: $leftover nets at the first ECO's leftover markers routed again"
global_route -end_incremental
# Only the cleared nets are routed, in a session of its own where every other wire is held as
# special wiring; the others are checked unchanged after it (flow/common/wire_types.tcl).
source flow/kf_tile/eco_setup.tcl
route_cleared_nets eco2 $eco_setup $eco_route_setup -output_drc $build/reports/eco2_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [violation_count $build/reports/eco2_drc.rpt]
if {$violations > 0} {
  puts "eco2: WARNING $violations routing violations left, see $build/reports/eco2_drc.rpt"
} else {
  puts "eco2: no routing violations"
}

# FILL AND CHECKS
filler_placement [concat $fillers {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}]
check_placement -verbose
global_connect
check_supplies eco2
check_macros eco2 {R0}
check_band eco2

write_db $build/8_eco.odb
write_def $build/8_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/8_eco.v -remove_cells $physical

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/8_eco.spef
}

# REPORTS
source flow/common/report.tcl
report_stage eco2 $build/reports [dict keys $corners]
report_check_types -max_slew -violators
set over 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $eco_slew_limit} {
    puts [format "eco2: still over the limit: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    incr over
  }
}
puts "eco2: $over input pins over $eco_slew_limit ps after extraction"
