# The ECO route's check of its routed wires (eco_check_session in flow/common/wire_types.tcl)
# must find a corner-to-corner spacing fault, the fault that the route session cannot see. On a
# copy of the placed tile, two nets get an M2 wire each on neighbouring tracks in the middle of
# a row, the first ending 12 nm short of where the second begins (the rule asks 20 nm); the
# check, run on the first net as the ECO runs it, must return a corner-spacing marker that
# names it. Prints ECO_CHECK FAIL and exits 1 when it does, as the ECO then routes the net again.
source flow/common/wire_types.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  lappend nets $net
  if {[llength $nets] == 2} break
}
if {[llength $nets] != 2} { puts "eco_check: no two nets without wires"; exit 2 }
set row [lindex [$block getRows] 10]
lassign [$row getOrigin] x0 y0
set y [expr {$y0 + 117}]
set x [expr {$x0 + 5000}]
proc draw {net y x1 x2} {
  wire_encode [odb::dbWire_create $net] [list [list path $::m2 NULL] [list point 0 $x1 $y] [list point 1 $x2 $y]] ROUTED
}
# Path ends reach half the width (9 nm) beyond their points: the first wire's end is at x + 1009,
# the second begins at x + 1021, one track (36 nm) up.
draw [lindex $nets 0] $y $x [expr {$x + 1000}]
draw [lindex $nets 1] [expr {$y + 36}] [expr {$x + 1030}] [expr {$x + 2030}]
# The placed tile has no global-route grid, which the check needs; the routed levels have one.
set grid [odb::dbGCellGrid_create $block]
set step [expr {15 * [$m2 getPitch]}]
set die [$block getDieArea]
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
set dir $::env(CHECK_OUT)
file mkdir $dir
set handle [open $dir/setup.tcl w]
puts $handle "set_thread_count 2"
close $handle
set name [[lindex $nets 0] getName]
set markers [eco_check_session eco_check_test $dir $block [list $name] "set_thread_count 2"]
foreach marker $markers {
  lassign $marker type layer box names
  if {$type eq "Corner Spacing" && $name in $names} {
    puts "ECO_CHECK FAIL: corner spacing at routed net $name, $marker"
    exit 1
  }
}
puts "eco_check: the corner spacing was not found: $markers"
exit 0
