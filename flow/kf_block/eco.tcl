source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/common/wire_types.tcl
read_db $::env(BLOCK_DIR)/6_final.odb
set block [ord::get_db_block]
set_thread_count $::env(BLOCK_THREADS)
set reports $::env(BLOCK_DIR)/reports
source flow/kf_block/parasitics.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# The ECO is the block's last stage: it times the routed block on the routed tile's views
# (the make rule names them), where the earlier stages used the tile's global-route views.

# PARASITICS
# The routed block's own extraction, one file for both corners.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BLOCK_DIR)/6_final.spef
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

# Every instance that exists now is held in place, so only the cells that the repair adds or
# resizes move when the rows are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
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

# The wires of every net that touches a new or resized cell are routed again, and so are those
# of the nets that the detailed route left in a violation.
set changed 0
set left {}
foreach marker [read_markers $reports/route_drc.rpt [$block getDbUnitsPerMicron]] {
  foreach name [lindex $marker 3] {
    lappend left [marker_net_name $block $name]
  }
}
foreach name [lsort -unique $left] {
  set net [$block findNet $name]
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
    puts "eco: rerouting $name, left in a violation by the detailed route"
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
puts "eco: $changed nets rerouted"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/kf_block/eco_setup.tcl
route_cleared_nets eco $eco_setup $eco_route_setup -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [violation_count $reports/eco_drc.rpt]
# As after the first detailed route, violations are reported and the block goes on to sign-off,
# whose routing and drc checks then fail on them.
if {$violations > 0} {
  puts "eco: WARNING $violations routing violations left, see $reports/eco_drc.rpt"
} else {
  puts "eco: no routing violations"
}

# FILL
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies eco
check_macros eco {R0 MX MY}

# The ECO's own database; the block's last one is read back from the DEF on the routed tile's
# abstract (rebind.tcl).
write_db $::env(BLOCK_DIR)/7_1_eco.odb
write_def $::env(BLOCK_DIR)/7_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(BLOCK_DIR)/7_eco.v -remove_cells $physical

# EXTRACTION AND TIMING
# As in the finish stage: the database is written first, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BLOCK_DIR)/7_eco.spef
}
read_sdc_strict constraints/kf_block_func.sdc
set_propagated_clock [all_clocks]
source flow/kf_block/check_constraints.tcl
source flow/common/report.tcl
report_stage eco $reports {SS FF}
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports/eco_latency_$corner.rpt
}
