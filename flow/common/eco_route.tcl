# ECO ROUTE SESSION
# Started by route_cleared_nets (wire_types.tcl) in a session of its own, on the DEF that the
# ECO wrote with the changed nets' wires cleared. Only the changed nets are routed; every other
# routed net is held, and the changed nets' wires are written out by name for the ECO to encode
# into its own database, where no other wire is written.
#
# Two passes. In the first, every held net is special wiring of its own shapes, which the
# routers see as fixed obstacles and neither rip up nor check among themselves: fast, but the
# router does not keep every rule against special wiring (the tile's deck found 69
# corner-to-corner spacing markers, M2.S.6 and M3.S.6, between routed and held nets). In the
# second, the held nets with a shape within neighbour_margin of a routed shape on the same
# layer become regular nets again with their wires FIXED, which the router checks against and
# does not rip up, and the routed nets are routed on from their first-pass wires.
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
# via at its point with the boxes of its layers.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set boxes [lmap box [$via getBoxes] {
          list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
            [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]
        }]
        lappend shapes [list via $via [$point getX] [$point getY] $boxes]
      } else {
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        lappend shapes [list box $layer [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
  }
  return $shapes
}

proc hold_special {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape -> layer boxes
      lassign [lindex $boxes 0] -> x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $shapes]
}

# Held nets near a changed net's terminals keep their decoded wire, to be made regular again
# in the second pass; the box round the terminals is wide enough for the first pass's route.
set candidate_margin 2000
set bin 5000
set near_bins {}
dict for {name net} $route {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set box [list [expr {int($x0) - $candidate_margin}] [expr {int($y0) - $candidate_margin}] \
             [expr {int($x1) + $candidate_margin}] [expr {int($y1) + $candidate_margin}]]
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend near_bins $i,$j $box
    }
  }
}

proc in_bins {bins coords} {
  lassign $coords x0 y0 x1 y1
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach box [dict get $bins $i,$j] {
        lassign $box a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} { return 1 }
      }
    }
  }
  return 0
}

set held 0
set shapes 0
set held_clocks 0
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  set wire_shapes [wire_shapes $wire]
  foreach shape $wire_shapes {
    if {[in_bins $near_bins [lrange [lindex $shape end 0] 1 4]]} {
      dict set candidates [$net getName] [list [wire_decode $wire] $wire_shapes]
      break
    }
  }
  incr shapes [hold_special $net $wire_shapes]
  incr held
  if {[$net getSigType] eq "CLOCK"} { incr held_clocks }
}
puts "eco_route: [dict size $route] nets to route; $held nets held as special wiring ($held_clocks clock nets,\
  $shapes shapes), [dict size $candidates] of them near the changed nets"

# The router can find no access point for some pins of a level that is already routed (DRT-1231
# on a flop's scan enable pin of the tile, with or without the ECO's changes). A held net on
# such a pin is cleared and routed with the changed nets; it is listed in reopened.txt.
set reopened {}
proc route_pass {pass} {
  global block drt_args reopened route candidates fixed_signatures
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$drt_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} { error $message }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    if {$net eq "NULL" || [dict exists $route [$net getName]] || [llength $reopened] >= 10} {
      error "eco_route: pass $pass: no access point for $inst_name/$pin_name, on a net that cannot be cleared"
    }
    set name [$net getName]
    if {[$net isSpecial]} {
      $net destroySWires
      $net clearSpecial
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset fixed_signatures $name
    dict set route $name $net
    lappend reopened $name
    puts "eco_route: pass $pass: no access point for $inst_name/$pin_name; its net $name cleared and routed too"
    global_route -congestion_iterations 64
  }
}

# FIRST PASS
source $dir/route_setup.tcl
global_route -congestion_iterations 64 -verbose
set handle [open $dir/drt_args.tcl]
set drt_args [read $handle]
close $handle
set fixed_signatures {}
route_pass 1

# SECOND PASS
# Bins of the routed shapes, by layer, grown by the margin.
set neighbour_margin 150
set routed_bins {}
dict for {name net} $route {
  if {[set wire [$net getWire]] eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    foreach box [lindex $shape end] {
      lassign $box layer x0 y0 x1 y1
      set grown [list [expr {$x0 - $neighbour_margin}] [expr {$y0 - $neighbour_margin}] \
                   [expr {$x1 + $neighbour_margin}] [expr {$y1 + $neighbour_margin}]]
      lassign $grown x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend routed_bins $layer/$i,$j $grown
        }
      }
    }
  }
}
proc in_layer_bins {bins layer x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $bins $layer/$i,$j]} continue
      foreach box [dict get $bins $layer/$i,$j] {
        lassign $box a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} { return 1 }
      }
    }
  }
  return 0
}

set neighbours 0
set neighbour_clocks 0
dict for {name entry} $candidates {
  if {[dict exists $route $name]} continue
  lassign $entry ops wire_shapes
  set near 0
  foreach shape $wire_shapes {
    foreach box [lindex $shape end] {
      if {[in_layer_bins $routed_bins {*}$box]} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {!$near} continue
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  wire_encode $wire $ops FIXED
  dict set fixed_signatures $name [wire_signature $wire]
  incr neighbours
  if {[$net getSigType] eq "CLOCK"} { incr neighbour_clocks }
}
puts "eco_route: second pass with $neighbours held nets within [expr {$neighbour_margin / 1000.0}] um of a routed\
  shape made regular with FIXED wires ($neighbour_clocks clock nets)"
global_route -congestion_iterations 64
route_pass 2

# The FIXED wires must be as they were.
set moved 0
dict for {name signature} $fixed_signatures {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_signature $wire] ne $signature} { incr moved }
}
if {$moved} { error "eco_route: $moved FIXED wires changed in the second pass" }
puts "eco_route: [dict size $fixed_signatures] FIXED wires unchanged"
set handle [open $dir/reopened.txt w]
puts -nonewline $handle [join $reopened \n]
close $handle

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
