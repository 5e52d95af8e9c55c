source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
source flow/kf_tile/band_check.tcl
set_thread_count $threads
source flow/common/libraries.tcl

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "detail route: $build/5_1_grt.odb holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1
# The routing takes hours, so it is kept before any check can stop the stage.
write_db $build/5_route.unchecked.odb

# CHECKS
# The router writes one entry for each violation it could not clear.
set handle [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
# A routed tile with violations still goes on to fill, GDS and its views, so that the whole
# flow and the sign-off run see it; the sign-off's routing and drc checks then fail on them.
if {$violations > 0} {
  puts "detail route: WARNING $violations violations left, see $build/reports/route_drc.rpt"
} else {
  puts "detail route: no violations"
}

# ANTENNAS
# The kit's technology LEF states no antenna rule, so this check has nothing to find here; it
# stays so that a LEF with rules is judged.
check_antennas -report_file $build/reports/route_antennas.rpt
check_band route

file rename -force $build/5_route.unchecked.odb $build/5_route.odb
