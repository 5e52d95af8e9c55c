# ECO CHECK SESSION
# Started by eco_check_session (wire_types.tcl) in a session of its own, on the database that
# the ECO wrote with a round's routed wires encoded. Every wire is a regular wire here, so the
# router's check sees the corner spacing that it does not keep against special wiring in the
# route session. One report a box (check_boxes.txt, in database units); the design does not
# change between them.
set dir $::env(ECO_ROUTE_DIR)
source $dir/check_setup.tcl
read_db $dir/check.odb
# The level's global-route guides are not needed by the check and only take memory.
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set handle [open $dir/check_boxes.txt]
set boxes [split [string trim [read $handle]] \n]
close $handle
set index 0
foreach box $boxes {
  drt::check_drc -box $box -output_file $dir/check_$index.rpt
  if {![file exists $dir/check_$index.rpt]} { error "eco_check: no report for box $index" }
  incr index
}
puts "eco_check: $index boxes checked"
