# ECO ROUTE SESSION
# Started by route_cleared_nets (wire_types.tcl) in a session of its own, on the DEF that the
# ECO wrote with the changed nets' wires cleared. Every other routed net is held: its wire is
# turned into special wiring of the same shapes, which the routers see as fixed obstacles and
# neither rip up nor check among themselves. Only the changed nets are then routed, globally and
# in detail, and their wires are written out by name for the ECO to encode into its own
# database, where every other wire was never touched.
#
# The router keeps no corner-to-corner spacing against the held special wiring, so each round's
# wires are checked in the ECO's database by the router's own check (eco_check.tcl), and a net
# at a marker comes back here in the next round with the nets that the marker named held as
# FIXED regular wires (visible.txt; route_cleared_nets in wire_types.tcl).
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
# A wire's shapes are read path by path: each segment and patch as a box on its layer, each
# via at its point.
proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
set held_clocks 0
# The nets that the last round's check named beside the routed ones stay regular wires, FIXED,
# which the router neither rips up nor routes but checks corner spacing against.
set handle [open $dir/visible.txt]
set visible {}
foreach name [split [string trim [read $handle]] \n] { dict set visible $name 1 }
close $handle
set fixed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  if {[dict exists $visible [$net getName]]} {
    $net setWireType FIXED
    incr fixed
    continue
  }
  incr shapes [hold_wire $net $wire]
  incr held
  if {[$net getSigType] eq "CLOCK"} { incr held_clocks }
}
puts "eco_route: $held nets held as special wiring ($held_clocks clock nets, $shapes shapes), $fixed held as FIXED wires, [dict size $route] nets to route"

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
