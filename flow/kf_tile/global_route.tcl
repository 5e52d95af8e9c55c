source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
set_thread_count $threads
source flow/common/libraries.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc_strict $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_dont_use $dont_use

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Without -allow_congestion the router stops the stage on any overflow that it cannot clear.
global_route -congestion_iterations $route_iterations \
  -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# REPAIR
# Wires now follow the global route. The scan enable's case is lifted for hold repair, as at
# the clock tree.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

# A second round. Legalizing the first round's hold buffers raised the wire length by 3% and
# took setup at SS from +9.8 to -21.1 ps, so setup is repaired again with the buffers in place.
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_second.rpt
global_connect
check_placement -verbose

# CHECKS
estimate_parasitics -global_routing
check_constraints grt
check_supplies grt
check_macros grt {R0}

# REPORTS
source flow/common/report.tcl
report_stage grt $build/reports [dict keys $corners]

write_guides $build/route.guide
write_db $build/5_1_grt.odb
