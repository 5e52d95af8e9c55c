# Wires of routed nets: their raw encoding, for a signature that shows a wire unchanged, and
# their decoding and encoding, with which an ECO's routed nets come back from the route session
# (eco_route.tcl) into the ECO's database.

# RAW ENCODING
# Path, short, junction and virtual-wire opcodes carry the wire type in their top three bits.
set wire_path_opcodes {0 1 2 13}

proc wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

proc wire_signature {wire} {
  set signature {}
  foreach {opcode data} [wire_raw $wire] {
    if {($opcode & 0x1f) in $::wire_path_opcodes} { set opcode [expr {$opcode & 0x1f}] }
    lappend signature $opcode $data
  }
  return $signature
}

# DECODE AND ENCODE
proc layer_rules {block} {
  if {![info exists ::wire_layer_rules]} {
    set ::wire_layer_rules {block {} tech {}}
    foreach owner {block tech} source [list $block [[$block getDb] getTech]] {
      foreach rule [$source getNonDefaultRules] {
        foreach layer [[[$block getDb] getTech] getLayers] {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL"} { dict set ::wire_layer_rules $owner [$layer_rule getId] $layer_rule }
        }
      }
    }
  }
  return $::wire_layer_rules
}

# The decoder's getRect takes pointers that Tcl cannot pass, so a patch rectangle's four
# offsets are read from the raw encoding: its opcode and the three operands after it. The
# decoder's getRule also answers for a path without a rule, and looks a block's rule up in
# the technology, so a path takes its rule from the rule opcode that follows it in the raw
# encoding.
proc wire_decode {wire} {
  set rects {}
  set ruled {}
  set raw [wire_raw $wire]
  for {set index 0} {$index < [llength $raw]} {incr index 2} {
    set opcode [expr {[lindex $raw $index] & 0x1f}]
    if {$opcode == 14} {
      lappend rects [list [lindex $raw $index+1] [lindex $raw $index+3] [lindex $raw $index+5] [lindex $raw $index+7]]
    }
    if {$opcode in $::wire_path_opcodes} {
      set rule NULL
      if {$index + 2 < [llength $raw] && ([lindex $raw $index+2] & 0x1f) == 3} {
        set owner [expr {[lindex $raw $index+2] & 0x80 ? "block" : "tech"}]
        set rule [dict get [layer_rules [$wire getBlock]] $owner [lindex $raw $index+3]]
      }
      lappend ruled $rule
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in {0 1 2 3}} {
      set rule [lindex $ruled 0]
      set ruled [lrange $ruled 1 end]
    }
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] $rule] }
      1 { lappend ops [list junction [$decoder getJunctionValue] $rule] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] $rule] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] $rule] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { }
      default { error "wire of [[$wire getNet] getName]: opcode $op is not handled" }
    }
  }
  return $ops
}

proc rule_args {rule} {
  expr {$rule eq "NULL" || $rule eq "" ? {} : [list $rule]}
}

proc wire_encode {wire ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path { lassign $args layer rule; $encoder newPath $layer $type {*}[rule_args $rule] }
      junction {
        lassign $args junction rule
        $encoder newPath [dict get $junctions $junction] $type {*}[rule_args $rule]
      }
      short {
        lassign $args junction layer rule
        $encoder newPathShort [dict get $junctions $junction] $layer $type {*}[rule_args $rule]
      }
      vwire {
        lassign $args junction layer rule
        $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}[rule_args $rule]
      }
      point { dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      via { dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      tech_via { dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}

# Signatures of the named nets' wires, to show after routing that they were left alone.
proc wire_signatures {block names} {
  set signatures {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
    dict set signatures $name [expr {$wire eq "NULL" ? "" : [wire_signature $wire]}]
  }
  return $signatures
}

proc compare_wire_signatures {block before} {
  set moved {}
  dict for {name signature} $before {
    set now [wire_signatures $block [list $name]]
    if {[dict get $now $name] ne $signature} { lappend moved $name }
  }
  return $moved
}

# ECO ROUTE
# Detailed route of the nets without wires, every other wire held. With the other wires FIXED in
# the same database, the router still visited every routing tile of the level (17 minutes a
# pass on the tile for 90 nets) and stalled at violations against the fixed wires. The route
# therefore runs in a session of its own (eco_route.tcl) on a DEF of this database, where every
# other wire is special wiring, and the routed nets' wires come back by name and are encoded
# here. No other wire of this database is written, and the record shows them unchanged.
#
# The router keeps no corner-to-corner spacing (M2.S.6, M3.S.6) against special wiring: its
# check builds corners only on regular wires. So in the route session the held nets near the
# nets to route stay regular wires, which the router's first three iterations, the only ones
# run, neither rip up nor route (eco_route.tcl), and each round's wires are checked here, where
# every wire is regular, by the router's own check (drt::check_drc) in a session of its own
# round the routed nets (eco_check.tcl). A routed net at a marker is routed again in the next
# round; so is a held signal net that a marker names beside it, released from the held set and
# named in the log, since with both fixed a pin's last access may be closed; a held clock net
# at a marker stays held, as a regular wire in the session (visible.txt). Up to six rounds.
#
# A routed net at a marker in two rounds running is routed in a second session of the round, on
# its own, after the other nets of the round are back: the first three iterations keep to the
# global route's guides and price fixed shapes as low as routed ones, and on the tile's first
# ECO (run TI) the same eight shorts against the supply grid's via stacks came back round after
# round. The second session runs eco_persistent_iterations iterations, which leave the guides
# and rip up nets at markers, so every clock net is special wiring there and cannot be changed;
# a signal net that it changes comes back as released, or, if routed earlier, routed again.
#
# The router's reports and the check name a net as the database does, with the escapes of the
# brackets in its name kept (u_fit.u_rz.p11\[13\]); markers are matched to the database's nets by
# that name (marker_net_name). Until this was so, markers at nets with brackets in their names
# were dropped from the count and their held neighbours never released.
#
# Earlier modes, measured on the tile's first ECO (runs/tile_clock_eco.rst): with every held net
# special wiring and the nets at markers FIXED in the next round, 162, 58, 40 and 34 markers in
# four rounds of twelve iterations (the router chased false markers between FIXED and special
# wiring); releasing held nets with all else special routed them blind (162, then 167).
#
# setup: script for the route and check sessions that reads the level's libraries and LEFs;
# route_setup: its routing layers and global-route adjustments; args: detailed_route's
# arguments, which must name -output_drc (its -droute_end_iter is replaced by eco_iterations).
# That report is written at the end with the check's markers at routed nets. Returns the
# number of nets routed.
set eco_iterations 3
set eco_persistent_iterations 10
set eco_rounds 6
proc route_cleared_nets {stage setup route_setup args} {
  set block [ord::get_db_block]
  set at [lsearch -exact $args -output_drc]
  if {$at < 0} { error "$stage: route_cleared_nets needs -output_drc" }
  set report [lindex $args $at+1]

  set names {}
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      lappend kept [$net getName]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  # With no net left to route, the router is not run and its report is left empty.
  if {![llength $names]} {
    close [open $report w]
    puts "$stage: no net to route, detailed route skipped"
    return 0
  }
  set before [wire_signatures $block $kept]
  puts "$stage: [llength $names] nets to route, [llength $kept] routed nets held\
    ([clock_net_count $block $kept] clock nets)"

  set at [lsearch -exact $args -droute_end_iter]
  set plain [expr {$at < 0 ? $args : [lreplace $args $at $at+1]}]
  set routed_all $names
  set released {}
  set visible {}
  set persistent {}
  set previous {}
  for {set round 1} {1} {incr round} {
    set routed 0
    set sessions {}
    if {[llength $names]} { lappend sessions $names 0 }
    if {[llength $persistent]} { lappend sessions $persistent 1 }
    foreach {session_nets late} $sessions {
      set dir [file rootname $report]_route$round[expr {$late ? "b" : ""}]
      if {$late} {
        foreach name $session_nets {
          odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set iterations $::eco_persistent_iterations
        puts "$stage: round $round, [llength $session_nets] nets at markers in two rounds running routed on their own,\
          $iterations iterations, every clock net special wiring: $session_nets"
      } else {
        set iterations $::eco_iterations
      }
      eco_route_session $stage $dir $session_nets $setup $route_setup [dict keys $visible] $late \
        {*}$plain -droute_end_iter $iterations
      # Nets that the router changed though not asked to come back too: held ones released from
      # the held set, ones routed in an earlier session routed again.
      set handle [open $dir/changed.txt]
      set changed [split [string trim [read $handle]] \n]
      close $handle
      set newly {}
      foreach name $changed {
        if {[dict exists $before $name]} {
          dict unset before $name
          lappend released $name
          lappend routed_all $name
          lappend newly $name
        } elseif {$name ni $routed_all} {
          error "$stage: changed net $name was neither held nor routed"
        }
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
      if {[llength $changed]} {
        puts "$stage: [llength $changed] nets changed by the router though not asked, [llength $newly] of them held\
          until now and released: $changed"
      }
      set count [encode_routed_wires $stage $block $dir]
      if {$count != [llength $session_nets] + [llength $changed]} {
        error "$stage: [expr {[llength $session_nets] + [llength $changed] - $count}] nets were not routed"
      }
      incr routed $count
    }
    set markers [eco_check_session $stage $dir $block $routed_all $setup]
    puts "$stage: round $round, [llength $names] + [llength $persistent] nets: $routed routed,\
      check [llength $markers] markers at routed nets, [dict size $visible] held clock nets at markers"
    if {![llength $markers] || $round == $::eco_rounds} break
    set again {}
    set newly {}
    foreach marker $markers {
      foreach name [lindex $marker 3] {
        if {$name in $routed_all} {
          dict set again $name 1
        } elseif {[dict exists $before $name]} {
          set net [$block findNet $name]
          if {[$net getSigType] ne "CLOCK"} {
            dict unset before $name
            dict unset visible $name
            dict set again $name 1
            lappend newly $name
          } else {
            dict set visible $name 1
          }
        }
      }
    }
    lappend released {*}$newly
    lappend routed_all {*}$newly
    # A net at a marker in this round and the last goes to the round's second session, and keeps
    # its wire through the first.
    set names {}
    set persistent {}
    foreach name [dict keys $again] {
      if {$name in $previous} { lappend persistent $name } else { lappend names $name }
    }
    set previous [dict keys $again]
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "$stage: [llength $previous] nets at the markers cleared for the next round, [llength $persistent] of them\
      at markers in the last round too, [llength $newly] of them held until now: $newly"
  }
  write_markers $report $markers

  set moved [compare_wire_signatures $block $before]
  if {[llength $moved]} {
    error "$stage: [llength $moved] held wires changed, first [lindex $moved 0]"
  }
  puts "$stage: [llength $routed_all] nets routed in $round rounds, [llength $released] of them released from the held set;\
    all [dict size $before] held wires unchanged, [clock_net_count $block [dict keys $before]] of them clock nets;\
    [llength $markers] markers left at routed nets"
  return [llength $routed_all]
}

proc clock_net_count {block names} {
  set count 0
  foreach name $names {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr count }
  }
  return $count
}

# One route session on a DEF of this database with the named nets' wires cleared, and the
# visible nets held as regular wires. When the router stops on a pin without an access point
# (DRT-1231) of a held net, that net is held as special wiring and the session is run again,
# up to five times; ::eco_forced keeps such nets for the later rounds.
set eco_forced {}
proc eco_route_session {stage dir names setup route_setup visible clocks_special args} {
  set block [ord::get_db_block]
  set report [lindex $args [lsearch -exact $args -output_drc]+1]
  for {set try 1} {1} {incr try} {
    file delete -force $dir $report
    file mkdir $dir
    foreach {file text} [list nets.txt [join $names \n] setup.tcl $setup route_setup.tcl $route_setup \
                           drt_args.tcl $args visible.txt [join $visible \n] special.txt [join $::eco_forced \n] \
                           clocks_special.txt $clocks_special] {
      set handle [open $dir/$file w]
      puts $handle $text
      close $handle
    }
    write_def $dir/held.def
    set started [clock seconds]
    if {![catch {exec env ECO_ROUTE_DIR=$dir openroad -no_init -no_splash -exit flow/common/eco_route.tcl \
                   >& $dir/route.log} message]} break
    set handle [open $dir/route.log]
    set log [read $handle]
    close $handle
    set net "NULL"
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      # The database keeps the escapes of the names' brackets; the log may or may not.
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [file dirname $pin]]] }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {$net eq "NULL" || [$net getName] in $names || [$net getName] in $::eco_forced || $try == 5} {
      set lines [split $log \n]
      error "$stage: the route session failed ($message):\n[join [lrange $lines end-20 end] \n]"
    }
    lappend ::eco_forced [$net getName]
    puts "$stage: the router stopped on pin $pin without an access point; its net [$net getName] is held as\
      special wiring and the session run again"
  }
  if {![file exists $dir/wires.tcl] || ![file exists $report]} {
    error "$stage: the route session wrote no wires or no violation report, see $dir/route.log"
  }
  file delete $dir/held.def
  puts "$stage: route session took [expr {[clock seconds] - $started}] s, log $dir/route.log"
}

# The router's check, in a session of its own on this database, over the squares of a 15 um
# grid that a routed net's pins or wires touch, each grown by 1 um (one box over the whole tile
# took the check session past 40 GB). Returns the markers that name a routed net and whose
# centre lies in their square: {type layer {x0 y0 x1 y1} nets}, in database units.
set eco_check_square 15
set eco_check_pad 1
proc eco_check_session {stage dir block names setup} {
  set units [$block getDbUnitsPerMicron]
  set square [expr {$::eco_check_square * $units}]
  set pad [expr {$::eco_check_pad * $units}]
  set squares {}
  foreach name $names {
    foreach rect [net_rects [$block findNet $name]] {
      lassign $rect x0 y0 x1 y1
      for {set i [expr {$x0 / $square}]} {$i <= $x1 / $square} {incr i} {
        for {set j [expr {$y0 / $square}]} {$j <= $y1 / $square} {incr j} {
          dict set squares $i,$j 1
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $squares]] {
    lassign [split $key ,] i j
    lappend boxes [list [expr {$i * $square - $pad}] [expr {$j * $square - $pad}] \
                     [expr {($i + 1) * $square + $pad}] [expr {($j + 1) * $square + $pad}]]
  }
  set handle [open $dir/check_boxes.txt w]
  puts $handle [join $boxes \n]
  close $handle
  file copy -force $dir/setup.tcl $dir/check_setup.tcl
  write_db $dir/check.odb
  set started [clock seconds]
  if {[catch {exec env ECO_ROUTE_DIR=$dir openroad -no_init -no_splash -exit flow/common/eco_check.tcl \
                >& $dir/check.log} message]} {
    error "$stage: the check session failed ($message), see $dir/check.log"
  }
  file delete $dir/check.odb
  set markers {}
  set index 0
  foreach box $boxes {
    set file $dir/check_$index.rpt
    if {![file exists $file]} { error "$stage: the check session wrote no $file, see $dir/check.log" }
    lassign $box bx0 by0 bx1 by1
    foreach marker [read_markers $file $units] {
      lassign $marker type layer mbox nets
      set nets [lmap name $nets {marker_net_name $block $name}]
      lset marker 3 $nets
      lassign $mbox x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      if {$cx < $bx0 + $pad || $cx >= $bx1 - $pad || $cy < $by0 + $pad || $cy >= $by1 - $pad} continue
      set named 0
      foreach name $nets {
        if {$name in $names} { set named 1 }
      }
      if {$named} { lappend markers $marker }
    }
    incr index
  }
  puts "$stage: check session on [llength $boxes] squares took [expr {[clock seconds] - $started}] s, log $dir/check.log"
  return [lsort -unique $markers]
}

# A marker's net by its database name. The router writes the name as the database holds it,
# escapes of brackets included; a name that the database does not hold as written is tried
# without escapes and with its brackets escaped, and stops the ECO if still not found.
proc marker_net_name {block name} {
  set plain [string map {\\ ""} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return [$net getName] }
  }
  error "marker_net_name: net $name of a marker is not in the database"
}

# WIRE SHAPES
# A wire's shapes path by path, in database units: {box LAYER x0 y0 x1 y1} for each segment
# and patch, and {via VIA x y x0 y0 x1 y1} for each via, VIA the technology's via or the
# block's, at its point x y, with its bounding box. Every reader of a wire's geometry in the
# ECOs takes it from here.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set b [$shape getBox]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$point getX] [$point getY] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  return $shapes
}

# A shape's bounding box, {x0 y0 x1 y1}.
proc shape_box {shape} {
  return [lrange $shape end-3 end]
}

# A net's pins and wire shapes, {x0 y0 x1 y1} each, in database units.
proc net_rects {net} {
  set rects {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    lappend rects [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend rects [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lappend rects [shape_box $shape]
    }
  }
  return $rects
}

# A router report's markers: {type layer {x0 y0 x1 y1} nets sources}, the box in database
# units, nets as the report writes them, and sources the report's whole list of sources
# (obstructions too). A marker that cannot be read stops the ECO.
proc read_markers {file units} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  set parts [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox[^\n]*} $text]
  if {[llength $parts] != [regexp -all -line {^\s*violation type:} $text]} {
    error "read_markers: [llength $parts] of [regexp -all -line {^\s*violation type:} $text] markers in $file could be read"
  }
  foreach part $parts {
    if {![regexp {violation type:\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $part -> type sources x0 y0 x1 y1 layer]} {
      error "read_markers: marker not read in $file: $part"
    }
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    lappend markers [list [string trim $type] $layer \
      [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}] $nets [string trim $sources]]
  }
  return $markers
}

# The markers in the router's report format, so that the ECO and its log count them as before.
proc write_markers {file markers} {
  set handle [open $file w]
  foreach marker $markers {
    lassign $marker type layer box nets
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: [join [lmap name $nets {string cat net: $name}] { }]"
    puts $handle "\tbbox = ([join [lrange $box 0 1] {, }]) - ([join [lrange $box 2 3] {, }]) on Layer $layer (database units)"
  }
  close $handle
}

# Encoding by name. A block via that this database lacks is made from its boxes.
proc encode_routed_wires {stage block dir} {
  set tech [[$block getDb] getTech]
  set handle [open $dir/wires.tcl]
  set routed 0
  while {[gets $handle line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "$stage: routed net $name is missing here or already has a wire"
    }
    set objects {}
    foreach op $ops {
      set rest [lassign $op kind]
      switch $kind {
        path {
          lassign $rest layer rule
          lappend objects [list path [$tech findLayer $layer] [find_layer_rule $block $rule]]
        }
        junction {
          lassign $rest junction rule
          lappend objects [list junction $junction [find_layer_rule $block $rule]]
        }
        short - vwire {
          lassign $rest junction layer rule
          lappend objects [list $kind $junction [$tech findLayer $layer] [find_layer_rule $block $rule]]
        }
        via {
          lassign $rest id via_name boxes
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $via_name]
            foreach box $boxes {
              lassign $box layer x0 y0 x1 y1
              odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
          }
          lappend objects [list via $id $via]
        }
        tech_via {
          lassign $rest id via_name
          lappend objects [list tech_via $id [$tech findVia $via_name]]
        }
        iterm {
          lassign $rest inst mterm
          lappend objects [list iterm [[$block findInst $inst] findITerm $mterm]]
        }
        bterm { lappend objects [list bterm [$block findBTerm [lindex $rest 0]]] }
        default { lappend objects $op }
      }
    }
    wire_encode [odb::dbWire_create $net] $objects ROUTED
    incr routed
  }
  close $handle
  return $routed
}

# A layer rule by its non-default rule's name and its layer's, from the block's rules or the
# technology's.
proc find_layer_rule {block spec} {
  if {![llength $spec]} { return NULL }
  lassign $spec name layer
  set layer [[[$block getDb] getTech] findLayer $layer]
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} { set rule [[[$block getDb] getTech] findNonDefaultRule $name] }
  if {$rule eq "NULL"} { error "non-default rule $name not found" }
  return [$rule getLayerRule $layer]
}

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
