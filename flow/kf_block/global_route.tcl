source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
read_db $::env(BLOCK_DIR)/4_cts.odb
set block [ord::get_db_block]
set_thread_count $::env(BLOCK_THREADS)
set reports $::env(BLOCK_DIR)/reports

# PARASITICS
source flow/kf_block/parasitics.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# CONSTRAINTS
# The scan enable is left free for repair, as at the clock tree.
set ::clock_tree_built 1
read_sdc_strict constraints/kf_block_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 189 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# GLOBAL ROUTE
# M2 carries the cells' pin access. The tile's first detailed route showed that M2 and M3
# filled to 58% with 0.5 and 0.3 left the router thousands of shorts there, so both are
# derated further and the wires move up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
pin_access
global_route -congestion_iterations 64 -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# Legalising the hold buffers and routing them again cost a scan path 12.8 ps at FF on the
# trial block (+10.1 ps at repair, -2.8 ps after). With a 20 ps margin the next trial read
# +6.4 ps at FF after global route and -7.0 ps after extraction (res_ready into the collector),
# since the global-route estimate sets the wires' delay higher than extraction does (setup at
# SS went from +2.1 to +66.1 ps). Hold is therefore repaired to 35 ps here.
repair_timing -hold -hold_margin 35
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
global_connect
check_placement -verbose

# OVERFLOW
# The router writes what it could not clear into the congestion report of each pass.
foreach pass {congestion congestion_repair} {
  set report $reports/grt_$pass.rpt
  if {[file exists $report] && [file size $report] > 0} {
    error "global route: congestion left, see $report"
  }
}

# CHECKS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
source flow/kf_block/check_constraints.tcl
check_supplies grt
check_macros grt {R0 MX MY}

# REPORTS
source flow/common/report.tcl
report_stage grt $reports {SS FF}
report_clock_skew
write_guides $::env(BLOCK_DIR)/route.guide
write_db $::env(BLOCK_DIR)/5_1_grt.odb
