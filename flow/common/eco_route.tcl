# ECO ROUTE SESSION
# Started by route_cleared_nets (wire_types.tcl) in a session of its own, on the DEF that the
# ECO wrote with the changed nets' wires cleared. Every other routed net is held: far from the
# changed nets its wire is turned into special wiring of the same shapes, which the routers see
# as fixed obstacles and neither rip up nor check among themselves; near them it stays a regular
# wire that the router does not rip up (NEAR NETS). Only the changed nets are then routed,
# globally and in detail, and their wires are written out by name for the ECO to encode into
# its own database, where every other wire was never touched.
#
# The router keeps no corner-to-corner spacing against special wiring, so the held nets near the
# nets to route stay regular wires (NEAR NETS below), and each round's wires are checked in the
# ECO's database by the router's own check (eco_check.tcl; route_cleared_nets in
# wire_types.tcl).
set dir $::env(ECO_ROUTE_DIR)
source flow/common/wire_types.tcl
# The level's libraries, thread count, routing layers and adjustments (written by the ECO).
source $dir/setup.tcl
read_def $dir/held.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open $dir/nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set route {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: net $name of the ECO is not in the DEF" }
  if {[$net getWire] ne "NULL"} { error "eco_route: net $name still has a wire" }
  dict set route $name $net
}

# HOLD
# A wire's shapes (wire_shapes): each segment and patch as a box on its layer, each via at its
# point.
proc hold_wire {net wire} {
  set shapes [wire_shapes $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape -> layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}

# NEAR NETS
# The router's check builds corners only on regular wires. So a held net with a shape within
# 1 um of a terminal of a net to route, or named by the last round's check (visible.txt), stays
# a regular ROUTED wire here: the router sees it whole, and since it already has its wire, the
# router's first three iterations (the only ones run, -droute_end_iter 3) route only the nets
# without one and rip up no other. Nets with more than 40 terminals (clock trunks, the scan
# enable, resets) are held as special wiring even when near, since one of their many pins
# without an access point stops the router (DRT-1231); so do the nets on scan enable pins, and
# any net whose pin stopped an earlier try (special.txt), and every clock net in a round's
# second session (clocks_special.txt). Every other net is special wiring.
set units [$block getDbUnitsPerMicron]
set margin [expr {1 * $units}]
set bin [expr {4 * $margin}]
set near_bins {}
dict for {name net} $route {
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    set x0 [expr {[$b xMin] - $margin}]; set y0 [expr {[$b yMin] - $margin}]
    set x1 [expr {[$b xMax] + $margin}]; set y1 [expr {[$b yMax] + $margin}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend near_bins $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
proc near_box {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::near_bins $i,$j]} continue
      foreach r [dict get $::near_bins $i,$j] {
        lassign $r a b c d
        if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} { return 1 }
      }
    }
  }
  return 0
}
# A wire's boxes and via points, sorted: its geometry, whatever its encoding.
proc wire_geometry {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lappend boxes [list via {*}[lrange $shape 2 3]]
    } else {
      lappend boxes [list [[lindex $shape 1] getName] {*}[shape_box $shape]]
    }
  }
  return [lsort $boxes]
}
proc is_near {wire} {
  foreach shape [wire_shapes $wire] {
    if {[near_box {*}[shape_box $shape]]} { return 1 }
  }
  return 0
}
# The scan flops' SE pins have few access points, and the router found none for one of them on
# the tile with its neighbours fixed (DRT-1231): nets on SE pins stay special wiring.
proc on_scan_enable {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} { return 1 }
  }
  return 0
}
set handle [open $dir/visible.txt]
set visible {}
foreach name [split [string trim [read $handle]] \n] { dict set visible $name 1 }
close $handle
# Nets held as special wiring even when near: those with a pin that stopped an earlier try.
set handle [open $dir/special.txt]
set forced {}
foreach name [split [string trim [read $handle]] \n] { dict set forced $name 1 }
close $handle
# In a round's second session (nets at markers in two rounds running, more iterations, which
# rip up nets at markers), every clock net is special wiring, so that none can be changed.
set handle [open $dir/clocks_special.txt]
set clocks_special [string trim [read $handle]]
close $handle
if {$clocks_special ni {0 1}} { error "eco_route: clocks_special.txt reads '$clocks_special'" }

set held 0
set shapes 0
set held_clocks 0
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  set name [$net getName]
  if {[llength [$net getITerms]] <= 40 && ![dict exists $forced $name] && ![on_scan_enable $net]
      && !($clocks_special && [$net getSigType] eq "CLOCK")
      && ([dict exists $visible $name] || [is_near $wire])} {
    dict set near $name [wire_geometry $wire]
    continue
  }
  incr shapes [hold_wire $net $wire]
  incr held
  if {[$net getSigType] eq "CLOCK"} { incr held_clocks }
}
puts "eco_route: $held nets held as special wiring ($held_clocks clock nets, $shapes shapes), [dict size $near] near nets\
  held as regular wires, [dict size $route] nets to route"

# ROUTE
source $dir/route_setup.tcl
global_route -congestion_iterations 64 -verbose
set handle [open $dir/drt_args.tcl]
set drt_args [read $handle]
close $handle
detailed_route {*}$drt_args

# WIRES BY NAME
# Layers, vias, rules and terminals by name, so that the ECO's own database can encode them.
proc op_names {op} {
  set args [lassign $op kind]
  switch $kind {
    path {
      lassign $args layer rule
      return [list path [$layer getName] [rule_name $rule]]
    }
    junction {
      lassign $args junction rule
      return [list junction $junction [rule_name $rule]]
    }
    short - vwire {
      lassign $args junction layer rule
      return [list $kind $junction [$layer getName] [rule_name $rule]]
    }
    via {
      lassign $args id via
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      return [list via $id [$via getName] $boxes]
    }
    tech_via {
      lassign $args id via
      return [list tech_via $id [$via getName]]
    }
    iterm {
      set iterm [lindex $args 0]
      return [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    bterm { return [list bterm [[lindex $args 0] getName]] }
    default { return $op }
  }
}

proc rule_name {rule} {
  if {$rule eq "NULL" || $rule eq ""} { return {} }
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

# A near net whose wire the router changed all the same comes back with the routed nets, and
# the ECO names it as released (changed.txt); a changed clock net stops the ECO.
set changed {}
dict for {name signature} $near {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_geometry $wire] ne $signature} {
    if {$wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
      error "eco_route: near net $name ([$net getSigType]) was changed by the router"
    }
    lappend changed $name
    dict set route $name $net
  }
}
puts "eco_route: [expr {[dict size $near] - [llength $changed]}] of [dict size $near] near nets unchanged,\
  changed: $changed"
set handle [open $dir/changed.txt w]
puts $handle [join $changed \n]
close $handle

set handle [open $dir/wires.tcl.partial w]
set written 0
dict for {name net} $route {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $handle [list $name [lmap op [wire_decode $wire] {op_names $op}]]
  incr written
}
close $handle
file rename -force $dir/wires.tcl.partial $dir/wires.tcl
puts "eco_route: $written of [dict size $route] nets routed and written"
