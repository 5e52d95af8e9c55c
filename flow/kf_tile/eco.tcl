source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
source flow/common/wire_types.tcl
set_thread_count $threads
source flow/common/libraries.tcl

# ECO
# A repair round on the routed, filled tile for what its extraction shows and the flow's
# earlier stages do not see: the balance of the clock's two trees (clock_balance.tcl), slews
# over the SDC's limit on wires that detailed routing made longer, the two scan outputs, which
# stitching joined straight to a flop, and hold, which is raised to a margin that covers the tile's clock pin being driven by the block's tree instead
# of the model's ideal edge. Only new and resized cells move, and only their nets are routed
# again.
#
# The scan outputs get the same buffer as the block puts on its own ports. The hold margin
# covers the 4 to 6 ps by which hold inside a hardened block reads worse in flat timing, where
# the block's tree drives the tile's clock pin, than on the tile alone.
set port_buffer_cell BUFx2_ASAP7_75t_L
set eco_hold_margin 10
set eco_setup_margin 3

read_db $build/6_final.odb
set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}
remove_fillers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CLOCK BALANCE
# The two trees below the clock port are balanced again on the extraction, ahead of the
# repairs, which then see the clock as it will stand (clock_balance.tcl).
source flow/kf_tile/clock_balance.tcl
# Leaf trims (BUFx2, the smallest step) go ahead of leaf buffers whose registers all come more
# than 25 ps (the balance's mean of early and late) before the latest register. The check's
# measure, earliest early to latest late, reads about 44 ps more than that spread at SS: run
# TI's first ECO ended steps 1 and 2 at a 38.1 ps spread, and the check read 81.9 ps on TH
# after the same steps. A 40 ps span found no leaf to trim.
clock_balance $block clkbuf_regs_0_clk_core/A $trim_buffer $trim_tolerance BUFx2_ASAP7_75t_L 25

# SCAN OUTPUTS
# Each chain's last flop also drives logic from its QN, so a buffer is put between that net
# and the port alone, at the port's foot; legalization moves it into a row. The port keeps its
# net, which shares the port's name, and the flop and its loads move to a net of their own:
# a net named like the port but not on it reads in the written netlist as the port itself
# (sign-off's structure check found two loops and two nets with fighting drivers through it).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}]
  set y [$core yMin]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set tail [odb::dbNet_create $block "scan_out_tail_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tail
  }
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: scan_out\[$chain\] buffered by [$port_buffer getName] from [$tail getName]"
}

# REPAIR
# Setup is mended by threshold swaps and sizing only, so that no net gains a buffer: global
# route ended at -1.2 ps at SS. The scan enable's case is lifted for hold repair, as at the
# clock tree and global route.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Every instance that was there before and keeps its master is held in place, so only the
# cells that the repair adds or resizes move when the rows are legalized.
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

# The wires of every net that touches a new or resized cell are routed again, and those of the
# clock nets that the balance changed.
set changed 0
foreach name $::balance_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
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
puts "eco: $new_cells new or resized cells, $changed nets rerouted"
global_route -end_incremental
# Only the cleared nets are routed, in a session of its own where every other wire is held as
# special wiring; the others are checked unchanged after it (flow/common/wire_types.tcl).
source flow/kf_tile/eco_setup.tcl
route_cleared_nets eco $eco_setup $eco_route_setup -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [violation_count $build/reports/eco_drc.rpt]
# As after the first detailed route, violations are reported and the tile goes on to its views
# and sign-off, whose routing and drc checks then fail on them.
if {$violations > 0} {
  puts "eco: WARNING $violations routing violations left, see $build/reports/eco_drc.rpt"
} else {
  puts "eco: no routing violations"
}

# FILL AND CHECKS
filler_placement [concat $fillers {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}]
check_placement -verbose
global_connect
check_supplies eco
check_macros eco {R0}
check_band eco

write_db $build/7_eco.odb
write_def $build/7_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/7_eco.v -remove_cells $physical

# EXTRACTION
# The database and DEF are written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/7_eco.spef
}

# REPORTS
source flow/common/report.tcl
report_stage eco $build/reports [dict keys $corners]
report_check_types -max_slew -violators
