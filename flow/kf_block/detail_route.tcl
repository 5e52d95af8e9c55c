source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
read_db $::env(BLOCK_DIR)/5_1_grt.odb
set_thread_count $::env(BLOCK_THREADS)
set reports $::env(BLOCK_DIR)/reports
if {![grt::have_routes]} {
  error "detail route: $::env(BLOCK_DIR)/5_1_grt.odb holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $::env(BLOCK_DIR)/route_maze.log \
  -droute_end_iter 64 -verbose 1

# CHECKS
# The router writes one entry for each violation it could not clear.
set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
# A routed block with violations still goes on to fill and GDS, so that the sign-off run sees
# it; the sign-off's routing and drc checks then fail on them.
if {$violations > 0} {
  puts "detail route: WARNING $violations violations left, see $reports/route_drc.rpt"
} else {
  puts "detail route: no violations"
}
write_db $::env(BLOCK_DIR)/5_route.odb
