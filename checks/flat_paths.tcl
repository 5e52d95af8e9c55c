source checks/common.tcl
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set block_out $::env(FLAT_BLOCK_OUT)
set tile_out $::env(FLAT_TILE_OUT)

# LINK
# Flat: both levels' netlists, each tile instance with the tile's own parasitics. Model: the
# block's netlist with the tiles as their Liberty.
read_corner $corner {LVT RVT SLVT} [expr {$view eq "model" ? $::env(FLAT_TILE_LIB) : ""}]
set_cmd_units -time ps
if {$view eq "flat"} {
  read_verilog $tile_out/layout/final.v
}
read_verilog $block_out/layout/final.v
link_design kf_block
set tiles [get_cells -filter "ref_name == kf_tile" *]
if {![llength $tiles]} { error "no kf_tile instances in $block_out/layout/final.v" }
read_spef $block_out/parasitics/$corner.spef
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_out/parasitics/$corner.spef
  }
}
# Port budgets count from the mean clock arrival only once the tree is declared built, as in
# sign-off's sessions; before it they count from the ideal edge.
set ::clock_tree_built 1
# The port budgets count from the register nearest the mean clock arrival of the registers that
# sta lists. Sign-off's sessions leave hardened blocks out of that mean; in this session sta
# lists the tiles' clock pins in the model view and every register inside the tiles in the flat
# view, and the two views then count the ports' budgets from different registers (11.6 ps
# apart at the chain heads' scan inputs, shift mode at SS, run BN). While the SDC is read, the
# registers in and of the tiles are left out in both views, as in sign-off.
rename sta::all_registers sta::all_registers_listed
proc sta::all_registers {args} {
  set prefixes [lmap tile $::tiles {string cat [get_full_name $tile] /}]
  set kept {}
  foreach object [sta::all_registers_listed {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set inside 1; break }
    }
    if {!$inside} { lappend kept $object }
  }
  return $kept
}
read_sdc $::env(FLAT_SDC)
rename sta::all_registers {}
rename sta::all_registers_listed sta::all_registers
set_propagated_clock [all_clocks]
# The shift SDC holds scan_en at 1, and a clock gate whose enable is held at 1 passes no clock
# edge in sta: every register behind one is then unclocked, and the chains' pins through such
# registers untimed in the flat view (runs BN and TK: every scan pin of every tile). Sign-off
# times them with the gates open. In shift mode the case is therefore taken off again, in both
# views, so that the gates pass the clock; this mode reads only the chains' pins, which reach
# scan inputs and outputs alone.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# CLOCK RECONVERGENCE PESSIMISM
# Both views are compared without it. sta removes it per path, at the endpoint, but a pin's
# slack is the endpoint's required time carried back, so where paths from launch clocks of
# different common paths meet, the pin takes the largest credit: in the flat view of run BN,
# g_tile[0].u_tile/hold13439/A (the tile's cand_in_valid) read 565.8 ps against 525.2 ps on its
# worst path, whose credit is 16.2 ps. A path search through each of 8,000 pins took over ten
# minutes a pin in the flat view. A model also cannot remove the pessimism of the tile's own
# tree: on a chain that leaves a tile and comes back into it, the flat view removes about 24 ps
# more (shift mode, g_tile[2] scan_out[0] to scan_in[1]). Without the credit, a pin's slack is
# its worst path's in both views, and the two differ only in the models' arcs.
set sta_crpr_enabled 0

# SLACK THROUGH EVERY TILE PIN
# In the flat view a tile pin is hierarchical. The paths through an input are those through
# its loads inside the tile, and those through an output are those through its loads outside.
proc split_pin {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}

proc slack_through {pin} {
  lassign [split_pin $pin] tile port
  if {![get_property $pin is_hierarchical]} {
    set pins [list $pin]
  } elseif {[get_property $pin direction] eq "input"} {
    set pins [leaf_loads [get_nets $tile/$port]]
  } else {
    set pins {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_full_name $other] eq [get_full_name $pin]} continue
      if {[get_property $other is_hierarchical]} {
        lassign [split_pin $other] other_tile other_port
        set pins [concat $pins [leaf_loads [get_nets $other_tile/$other_port]]]
      } elseif {[get_property $other direction] eq "input"} {
        lappend pins $other
      }
    }
  }
  set setup 1e30
  set hold 1e30
  foreach leaf $pins {
    set setup [expr {min($setup, [get_property $leaf slack_max])}]
    set hold [expr {min($hold, [get_property $leaf slack_min])}]
  }
  list $setup $hold
}

# The far side of a pin's net is another tile or the top.
proc far_side {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_full_name $other] eq [get_full_name $pin]} continue
    lassign [split_pin $other] cell
    if {[get_property [get_cells $cell] ref_name] eq "kf_tile"} { return tile }
  }
  return top
}

set result [open $::env(FLAT_RESULT) w]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    lassign [split_pin $pin] -> port
    if {$port in {clk_core scan_en VDD VSS} || [llength [get_nets -quiet -of_objects $pin]] == 0} continue
    if {[string match scan_* $port] != ($::env(FLAT_MODE) eq "shift")} continue
    set direction [get_property $pin direction]
    set class [expr {$direction eq "input" ? "[far_side $pin]-tile" : "tile-[far_side $pin]"}]
    puts $result "[get_full_name $pin]\t$class\t[join [slack_through $pin] \t]"
  }
}
puts $result "complete"
close $result
