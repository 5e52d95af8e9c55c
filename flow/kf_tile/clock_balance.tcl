# CLOCK BALANCE ON THE ROUTED TILE
# The tree is balanced at the clock tree stage on a placement estimate (clock wires at M5's
# resistance). Routed, the clock port's net, which feeds both the clock gates' tree at the
# tile's centre and the delay chain of the free registers' tree near the port, ran 160 um
# round congestion where the estimate has 78 um, and the gated registers came about 30 ps after
# the free ones (run TH: skew 67.2 ps at SS against 32.9 estimated). Here the two trees are
# balanced again on the extracted parasitics:
#   1. the free registers' tree is delayed at its root by whole buffers, as far as that
#      narrows the spread of all registers;
#   2. a clock gate whose branch is the latest loses its trim buffer, and one whose branch is
#      the earliest gains one, while that narrows the spread;
#   3. the earliest leaf buffers gain a trim buffer each (balance_leaves, below).
# Every change is one buffer ahead of one pin of the tree; the nets that change are listed in
# ::balance_nets for the ECO's route.

# Registers behind each clock gate, by the register's name.
proc balance_gate_of {block} {
  set gate_of {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          dict set gate_of [string map {\\ ""} [$load getName]] [$inst getName]
        } elseif {[set output [$load getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $gate_of
}

# Register clock arrivals in ps at a corner (the mean of early and late), by gate; "free" for
# the registers on no gate.
proc balance_arrivals {gate_of corner} {
  set groups {}
  dict for {inst at} [balance_register_arrivals $corner] {
    set gate [expr {[dict exists $gate_of $inst] ? [dict get $gate_of $inst] : "free"}]
    dict lappend groups $gate $at
  }
  return $groups
}

proc balance_span {groups} {
  set all [concat {*}[dict values $groups]]
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc balance_report {stage gate_of} {
  foreach corner [dict keys $::corners] {
    lassign [balance_span [balance_arrivals $gate_of $corner]] low high
    puts [format "%s: %s clock arrival %.1f to %.1f ps, skew %.1f ps" $stage $corner $low $high [expr {$high - $low}]]
  }
}

proc balance_insert {block pin cell name} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [file dirname $pin]]
  lassign [$inst getLocation] x y
  set before [llength [$block getInsts]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
  lappend ::balance_nets [$net getName]
  set driver [[$net getFirstOutput] getInst]
  lappend ::balance_nets [[[$driver findITerm A] getNet] getName]
}

# Takes a buffer out: its loads join its input net.
proc balance_remove {block buffer} {
  set inst [$block findInst $buffer]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  lappend ::balance_nets [$in getName]
}

proc clock_balance {block root_pin trim_cell tolerance {leaf_cell ""} {leaf_span 0}} {
  set ::balance_nets {}
  set gate_of [balance_gate_of $block]
  balance_report balance_before $gate_of

  # 1. Root of the free registers' tree.
  set added 0
  while 1 {
    set groups [balance_arrivals $gate_of SS]
    lassign [balance_span $groups] low high
    set free [dict get $groups free]
    set gated [concat {*}[dict values [dict remove $groups free]]]
    lassign [balance_span [dict create free $free]] free_low free_high
    lassign [balance_span [dict create gated $gated]] gated_low gated_high
    # A step of about one trim buffer is taken only if the free registers' latest then stays
    # within the tolerance of the gated registers' latest.
    if {$free_high + [expr {$added ? $step : 25.0}] > $gated_high + $tolerance} break
    balance_insert $block $root_pin $trim_cell clkroot
    incr added
    set moved [lindex [balance_span [dict create free [dict get [balance_arrivals $gate_of SS] free]]] 1]
    set step [expr {$moved - $free_high}]
    puts [format "balance: free registers' root delayed by one %s, %.1f ps at SS" $trim_cell $step]
  }

  # 2. Trim buffers ahead of the gates. The step is the first trim's, measured.
  set trims {}
  foreach inst [$block getInsts] {
    if {![string match clktrim* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set trims [[$iterm getInst] getName] [$inst getName]
      }
    }
  }
  set changes 0
  while {$changes < 40} {
    set groups [balance_arrivals $gate_of SS]
    lassign [balance_span $groups] low high
    set best {}
    set best_span [expr {$high - $low - 0.5}]
    dict for {gate times} [dict remove $groups free] {
      lassign [balance_span [dict create g $times]] gate_low gate_high
      set step 27.0
      if {$gate_high >= $high - 0.01 && [dict exists $trims $gate]} {
        set shifted [lmap t $times {expr {$t - $step}}]
      } elseif {$gate_low <= $low + 0.01 && ![dict exists $trims $gate]} {
        set shifted [lmap t $times {expr {$t + $step}}]
      } else {
        continue
      }
      lassign [balance_span [dict replace $groups $gate $shifted]] new_low new_high
      if {$new_high - $new_low < $best_span} {
        set best_span [expr {$new_high - $new_low}]
        set best $gate
      }
    }
    if {$best eq ""} break
    if {[dict exists $trims $best]} {
      balance_remove $block [dict get $trims $best]
      dict unset trims $best
      puts "balance: trim buffer ahead of $best removed"
    } else {
      balance_insert $block $best/CLK $trim_cell clkbal
      set driver [[[[$block findInst $best] findITerm CLK] getNet] getFirstOutput]
      dict set trims $best [[$driver getInst] getName]
      puts "balance: trim buffer put ahead of $best"
    }
    incr changes
  }
  # 3. Leaf trims.
  set leaves 0
  if {$leaf_cell ne ""} {
    set leaves [balance_leaves $block $leaf_cell $leaf_span]
  }
  set ::balance_nets [lsort -unique $::balance_nets]
  puts "balance: $added buffers at the free registers' root, $changes trim changes, $leaves leaf trims, [llength $::balance_nets] clock nets to route"
  balance_report balance_after $gate_of
}

# 3. Trims ahead of leaf buffers. After the gates' trims, the spread is set by the branches
# that hold no trim to take out against the earliest leaves (run TH: 75.8 ps predicted from
# steps 1 and 2 alone). The earliest leaf buffers, those whose registers all come before
# `latest - span`, each get one trim buffer at their input, in one pass, as long as the leaf's
# latest register stays within the spread after the step, and only those that start before
# every other register (the floor), since no other can lower the spread. The step is measured
# on the first leaf. If the measured spread does not narrow by 2 ps, the trims come out again.
proc balance_leaves {block cell span} {
  # Leaf buffer of each register: the buffer that drives its clock pin.
  set leaf_of {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set leaf [$driver getInst]
      if {[string match BUF* [[$leaf getMaster] getName]]} {
        dict set leaf_of [string map {\\ ""} [$inst getName]] [$leaf getName]
      }
    }
  }
  set arrivals [balance_register_arrivals SS]
  set all [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set before [expr {$high - $low}]
  set bound [expr {$high - $span}]
  # Arrivals by leaf, and one register of each leaf to measure the step on.
  set leaves {}
  set register_of {}
  dict for {reg at} $arrivals {
    set leaf [expr {[dict exists $leaf_of $reg] ? [dict get $leaf_of $reg] : ""}]
    dict lappend leaves $leaf $at
    dict set register_of $leaf $reg
  }
  # Leaves early enough: every register of the leaf before the bound.
  set early {}
  dict for {leaf times} $leaves {
    if {$leaf eq ""} continue
    if {[tcl::mathfunc::max {*}$times] < $bound} {
      lappend early [list $leaf [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  # Only leaves that start before every register not on such a leaf can lower the spread.
  set floor $high
  dict for {leaf times} $leaves {
    if {$leaf ne "" && [lsearch -index 0 $early $leaf] >= 0} continue
    set floor [expr {min($floor, [tcl::mathfunc::min {*}$times])}]
  }
  set early [lsort -real -index 1 [lmap entry $early {expr {[lindex $entry 1] < $floor ? $entry : [continue]}}]]
  if {![llength $early]} {
    puts "balance: no leaf buffer before [format %.1f $bound] ps, no leaf trims"
    return 0
  }
  set nets_before $::balance_nets
  # The step, measured on the earliest leaf.
  lassign [lindex $early 0] first first_low first_high
  balance_insert $block $first/A $cell clkleaf
  set added [list [balance_driver $block $first]]
  set reg [dict get $register_of $first]
  set step [expr {[dict get [balance_register_arrivals SS] $reg] - [dict get $arrivals $reg]}]
  puts [format "balance: leaf trim %s, %.1f ps at SS" $cell $step]
  foreach entry [lrange $early 1 end] {
    lassign $entry leaf leaf_low leaf_high
    if {$leaf_high + $step + 1.0 > $high} continue
    balance_insert $block $leaf/A $cell clkleaf
    lappend added [balance_driver $block $leaf]
  }
  set all [dict values [balance_register_arrivals SS]]
  set after [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  if {$after > $before - 2.0} {
    foreach trim $added {
      balance_remove $block $trim
    }
    # The leaves' input nets are as they were, and keep their wires.
    set ::balance_nets $nets_before
    puts [format "balance: %d leaf trims gave %.1f ps against %.1f ps, taken out" [llength $added] $after $before]
    return 0
  }
  puts [format "balance: %d leaf trims, spread at SS %.1f to %.1f ps" [llength $added] $before $after]
  return [llength $added]
}

# The buffer that drives a pin's instance's input A.
proc balance_driver {block inst_name} {
  return [[[[[[$block findInst $inst_name] findITerm A] getNet] getFirstOutput] getInst] getName]
}

# Register clock arrivals (mean of early and late) in ps at a corner, by register name.
proc balance_register_arrivals {corner} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}
