# The ECO route's held-wire comparison (flow/common/wire_types.tcl) must see a wire that moved.
# On a copy of the placed tile in memory, two nets get a short wire each; their signatures are
# taken, one wire is encoded again one track to the east, and the comparison must name it and
# only it. Prints HELD_WIRES FAIL and exits 1 when it does, as the ECO stops on it.
source flow/common/wire_types.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  lappend nets $net
  if {[llength $nets] == 2} break
}
if {[llength $nets] != 2} { puts "held_wires: no two nets without wires"; exit 2 }
proc draw {net x} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  wire_encode [odb::dbWire_create $net] [list [list path $::m3 NULL] [list point 0 $x 1000] [list point 1 $x 3000]] ROUTED
}
draw [lindex $nets 0] 1000
draw [lindex $nets 1] 2000
set names [lmap net $nets {$net getName}]
set before [wire_signatures $block $names]
if {[llength [compare_wire_signatures $block $before]]} { puts "held_wires: unchanged wires reported as moved"; exit 2 }
draw [lindex $nets 1] 2036
set moved [compare_wire_signatures $block $before]
if {$moved eq [list [lindex $names 1]]} {
  puts "HELD_WIRES FAIL: 1 held wire changed, $moved"
  exit 1
}
puts "held_wires: the moved wire was not found ($moved)"
exit 0
