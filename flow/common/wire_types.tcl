# The detailed router neither rips up nor rewrites a net whose wire is FIXED. An ECO therefore
# marks every wire that it keeps FIXED before detailed_route, so that only the nets it cleared
# are routed, and marks them ROUTED again afterwards. A wire is encoded anew with the same
# points, vias and terminals, and the raw encoding is compared afterwards: only the wire-type
# bits of its path opcodes may differ.

# RAW ENCODING
# Path, short, junction and virtual-wire opcodes carry the wire type in their top three bits.
set wire_path_opcodes {0 1 2 13}
set wire_type_bits {FIXED 0x40 ROUTED 0x60}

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

# Returns the names of the nets whose type changed; stops on any difference but the type.
proc set_wire_types {block from to {nets {}}} {
  if {![llength $nets]} { set nets [$block getNets] }
  set changed {}
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set first [$wire getOpcode 0]
    if {($first & 0xe0) != [dict get $::wire_type_bits $from]} continue
    set before [wire_signature $wire]
    wire_encode $wire [wire_decode $wire] $to
    set raw [wire_raw $wire]
    if {[wire_signature $wire] ne $before} {
      error "wire of [$net getName] changed while its type was set to $to"
    }
    foreach {opcode data} $raw {
      if {($opcode & 0x1f) in $::wire_path_opcodes && ($opcode & 0xe0) != [dict get $::wire_type_bits $to]} {
        error "wire of [$net getName] keeps a path that is not $to"
      }
    }
    lappend changed [$net getName]
  }
  return $changed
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
# Bins of a grid of the given pitch that a wire's segments and vias pass through.
proc wire_bins {wire bin} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set at {}
  set last {}
  set bins {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 2 - 3 { set last {} }
      1 { set last [dict get $at [$decoder getJunctionValue]] }
      4 - 5 - 6 - 7 {
        if {$op in {4 5}} {
          set point [$decoder getPoint]
        } else {
          set point $last
          if {![llength $point]} continue
        }
        dict set at [$decoder getJunctionId] $point
        lassign $point x y
        if {[llength $last]} { lassign $last xa ya } else { lassign $point xa ya }
        for {set i [expr {min($x, $xa) / $bin}]} {$i <= max($x, $xa) / $bin} {incr i} {
          for {set j [expr {min($y, $ya) / $bin}]} {$j <= max($y, $ya) / $bin} {incr j} {
            dict set bins $i,$j 1
          }
        }
        set last $point
      }
    }
  }
  return [dict keys $bins]
}

# Nets named by a router report's violations, and nets whose wires pass within a micron of one.
proc nets_at_violations {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  set bins {}
  foreach {-> sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] { dict set names [string map {\\ ""} $name] 1 }
    for {set i [expr {int(floor($x0)) - 1}]} {$i <= int(ceil($x1)) + 1} {incr i} {
      for {set j [expr {int(floor($y0)) - 1}]} {$j <= int(ceil($y1)) + 1} {incr j} {
        dict set bins $i,$j 1
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set hit [expr {[dict exists $names [$net getName]] || [dict exists $names [string map {\\ ""} [$net getName]]]}]
    if {!$hit} {
      foreach key [wire_bins $wire $dbu] {
        if {[dict exists $bins $key]} { set hit 1; break }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# On a routed level the router can find no access point for a pin whose net is already
# routed (DRT-1231 on a flop's scan enable pin of the tile, with or without fixed wires, and on
# the bare routed tile). That net's wire is cleared and the route started again. Returns the
# cleared nets.
proc route_with_access {stage block args} {
  set reopened {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} { return $reopened }
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength $reopened] >= 10} {
      error "$stage: no access point for $inst_name/$pin_name, and its net cannot be cleared"
    }
    lappend reopened [$net getName]
    odb::dbWire_destroy [$net getWire]
    puts "$stage: no access point for $inst_name/$pin_name, its net [$net getName] cleared and the route started again"
  }
}

# Detailed route of the nets without wires, with every other wire fixed, in two passes. The
# first has fixed_passes iterations. Where violations remain, which fixed neighbours can cause,
# the nets at them are set free and the route goes on to the caller's iteration count. Then a
# check that no wire still fixed moved. Returns the number of nets kept fixed.
set fixed_passes 12
proc route_cleared_nets {stage args} {
  set block [ord::get_db_block]
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]

  # With no net left to route, the router is not run and its report is left empty.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr cleared }
  }
  if {!$cleared} {
    close [open $report w]
    puts "$stage: no net to route, detailed route skipped"
    return 0
  }
  puts "$stage: $cleared nets to route"

  set kept [set_wire_types $block ROUTED FIXED]
  set before [wire_signatures $block $kept]
  set clocks 0
  foreach name $kept {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr clocks }
  }
  puts "$stage: [llength $kept] routed nets fixed for the detailed route, $clocks of them clock nets"

  set first $args
  set at [lsearch -exact $first -droute_end_iter]
  if {$at >= 0} {
    set first [lreplace $first [expr {$at + 1}] [expr {$at + 1}] [expr {min($::fixed_passes, [lindex $first $at+1])}]]
  } else {
    lappend first -droute_end_iter $::fixed_passes
  }
  set reopened [route_with_access $stage $block {*}$first]
  set freed {}
  set violations [violation_count $report]
  if {$violations > 0} {
    set freed [nets_at_violations $block $report]
    set_wire_types $block FIXED ROUTED $freed
    set freed_clocks [llength [lsearch -all -exact [lmap net $freed {$net getSigType}] CLOCK]]
    puts "$stage: $violations violations with the wires fixed; [llength $freed] nets at them set free ($freed_clocks clock nets), the route goes on"
    lappend reopened {*}[route_with_access $stage $block {*}$args]
  }
  set released {}
  foreach name [concat $reopened [lmap net $freed {$net getName}]] {
    dict set released $name 1
    dict unset before $name
  }
  set kept [lmap name $kept {expr {[dict exists $released $name] ? [continue] : $name}}]

  set nets [lmap name $kept {$block findNet $name}]
  set restored [set_wire_types $block FIXED ROUTED $nets]
  if {[llength $restored] != [llength $kept]} {
    error "$stage: [llength $restored] of [llength $kept] fixed wires found again after the detailed route"
  }
  set moved [compare_wire_signatures $block $before]
  if {[llength $moved]} {
    error "$stage: the detailed route changed [llength $moved] fixed wires, first [lindex $moved 0]"
  }
  set kept_clocks 0
  foreach name $kept {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr kept_clocks }
  }
  puts "$stage: all [llength $kept] wires that stayed fixed are unchanged, $kept_clocks of them clock nets;\
    [llength $reopened] nets cleared for access points ($reopened), [llength $freed] set free at violations"
  return [llength $kept]
}
