source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
source flow/common/checks.tcl
read_db $::env(BLOCK_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(BLOCK_THREADS)
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# PARASITICS
# Clock wires are estimated on M6, whose resistance is that of the M6 and M7 that the trunk's
# long wires take.
source flow/kf_block/parasitics.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

read_sdc_strict constraints/kf_block_func.sdc

# CLOCK BUFFERS
# The builder skips a net that already drives one of its own buffers, so the trunk and the taps
# use a size that the builder is not given.
# The trunk and the tiles' reset tree are SLVT. With LVT the trunk reached the tile pins at
# 339 ps at SS and the tiles' registers at about 570 ps, which the late derate takes past 595 ps.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx8_ASAP7_75t_L
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A placed buffer on input_net, centred on x y (database units), driving a new net.
proc clock_buffer {name master x y input_net {type CLOCK}} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  [$inst findITerm A] connect $input_net
  # A netlist may not give a net and a cell one name, so the output net takes a suffix.
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType $type
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# A balanced binary tree along a row's outer strip: one buffer at the middle of every pair,
# quad and half of the row, and a leaf buffer at each tile's pin.
proc row_branch {name pins y input_net trunk leaf type} {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {pin_x $iterm}]] / double([llength $pins]))}]
  if {[llength $pins] == 1} {
    set net [clock_buffer $name $leaf $x $y $input_net $type]
    [lindex $pins 0] connect $net
    return
  }
  set net [clock_buffer $name $trunk $x $y $input_net $type]
  set half [expr {[llength $pins] / 2}]
  row_branch ${name}_0 [lrange $pins 0 [expr {$half - 1}]] $y $net $trunk $leaf $type
  row_branch ${name}_1 [lrange $pins $half end] $y $net $trunk $leaf $type
}

# CLOCK SINKS
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [sta_name $inst] $inst
}
set port_net [[$block findBTerm clk_core] getNet]
set tile_pins {}
set top_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "kf_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[llength $tile_pins] != 16} {
  error "cts: clk_core reaches [llength $tile_pins] tile clock pins, expected 16"
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return $x
}

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return $y
}

# ROWS
# Tiles by row, each row sorted west to east. The lower row has the lower origin.
set tile_rows [dict create]
foreach iterm $tile_pins {
  dict lappend tile_rows [[[$iterm getInst] getBBox] yMin] $iterm
}
if {[dict size $tile_rows] != 2} {
  error "cts: tiles stand in [dict size $tile_rows] rows, expected 2"
}
lassign [lsort -integer [dict keys $tile_rows]] lower_origin upper_origin
set rows [dict create]
foreach row {lower upper} origin [list $lower_origin $upper_origin] {
  dict set rows $row [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} [dict get $tile_rows $origin]]
}

set core [$block getCoreArea]
set lower_box [[[lindex [dict get $rows lower] 0] getInst] getBBox]
set upper_box [[[lindex [dict get $rows upper] 0] getInst] getBBox]
set rows_x0 [tcl::mathfunc::min {*}[lmap iterm $tile_pins {[[$iterm getInst] getBBox] xMin}]]
set south_y [expr {([$core yMin] + [$lower_box yMin]) / 2}]
set north_y [expr {([$upper_box yMax] + [$core yMax]) / 2}]
set middle_y [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]
set middle_x [expr {round([tcl::mathop::+ {*}[lmap iterm $tile_pins {pin_x $iterm}]] / 16.0)}]
set pin_x [expr {([[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin] + \
                  [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMax]) / 2}]
puts [format "cts: trunks at y %.2f and %.2f um, split at %.2f %.2f um, clock pin at x %.2f um" \
  [microns $south_y] [microns $north_y] [microns $middle_x] [microns $middle_y] [microns $pin_x]]

set site [[lindex [$block getRows] 0] getSite]
set step [expr {4 * [$site getWidth]}]

# TILE RESET TREE
# The core reset leaves its synchronizer in the middle channel for all 16 tiles, whose reset
# pins sit beside their clock pins on the rows' outer edges. The buffers that placement left
# on it form a chain of up to 800 ps at SS, so the tiles' pins get a tree along the clock's
# route instead: down or up to each row's strip and then balanced along it.
proc trace_source {iterm} {
  set net [$iterm getNet]
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      error "cts: [$net getName] toward a tile reset pin has no cell driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $driver $inverters]
    }
    if {[string match INV* $master]} { incr inverters }
    lappend ::reset_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "cts: no source within 64 buffers of a tile reset pin"
}

set reset_buffers {}
set reset_rows [dict create]
set reset_source ""
foreach row {lower upper} {
  foreach clock_pin [dict get $rows $row] {
    set pin [[$clock_pin getInst] findITerm rst_core_n]
    lassign [trace_source $pin] source inverters
    if {$reset_source eq ""} {
      set reset_source $source
      set reset_inverters [expr {$inverters % 2}]
    } elseif {$source ne $reset_source || $inverters % 2 != $reset_inverters} {
      error "cts: tile reset pins trace to different sources or polarities"
    }
    dict lappend reset_rows $row $pin
    $pin disconnect
  }
}

# Buffers left with no load go.
set removed 0
set pending [lsort -unique $reset_buffers]
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend next $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
  if {[llength $next] == [llength $pending]} break
  set pending $next
}

set source_inst [$reset_source getInst]
set source_x [[$source_inst getBBox] xMin]
# The tree's nets are typed as clock nets, so that global route keeps them on M4 and above
# with the clock trunk. As signal nets they took M2 over 150 um a level, about 100 ps each at
# SS, and the reset missed the tiles' registers by 130 ps.
set reset_root [expr {$reset_inverters ? "INVx8_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
set reset_net [clock_buffer rsttree_root $reset_root $source_x $middle_y [$reset_source getNet] CLOCK]
foreach row {lower upper} y [list $south_y $north_y] side {-1 1} {
  set row_net [clock_buffer rsttree_split_$row BUFx12f_ASAP7_75t_SL [expr {$middle_x + $side * 2 * $step}] $middle_y $reset_net CLOCK]
  set pins [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} [dict get $reset_rows $row]]
  row_branch rsttree_$row $pins [expr {$y + ($row eq "lower" ? 1 : -1) * 540}] $row_net BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL CLOCK
}
puts "cts: tile resets rebuilt from [$source_inst getName], $removed old buffers removed"

foreach iterm [concat $tile_pins $top_pins] {
  $iterm disconnect
}

# RISER
# The root buffer sits at the pin on the south edge and drives the riser up the channel between
# the middle tiles to the middle channel, where one buffer for each row takes it back out to
# that row's trunk. Both rows then see the same wire and the same buffers.
set riser [clock_buffer clktrunk_root $trunk_buffer $pin_x $south_y $port_net]
set split(lower) [clock_buffer clktrunk_split_lower $trunk_buffer [expr {$middle_x - $step}] $middle_y $riser]
set split(upper) [clock_buffer clktrunk_split_upper $trunk_buffer [expr {$middle_x + $step}] $middle_y $riser]

# ROW TRUNKS
foreach row {lower upper} y [list $south_y $north_y] {
  row_branch clktrunk_$row [dict get $rows $row] $y $split($row) $trunk_buffer $leaf_buffer CLOCK
}

# TRUNK WIRES
# On the first trees the riser, the splits and the row's top levels each took about 70 ps at SS
# over their 150 um wires, and the tile pins sat at 327 ps. Double width halves the wires'
# resistance, and double spacing keeps their coupling down.
# The leaf nets stay on the default rule: a double-width wire ending on a tile's single-width
# pin left non-rectangular shapes on M4 and M5 that the router could not clear.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
proc drives_tile {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "kf_tile"} { return 1 }
  }
  return 0
}
set trunk_nets 0
foreach net [$block getNets] {
  if {([string match clktrunk_* [$net getName]] || [string match rsttree_* [$net getName]]) && ![drives_tile $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk and tile reset nets on the double width rule"

# TOP GROUPS
# The dispatcher's and collector's chain flops of a row hang on that row's trunk, beside the
# leaf of the row's first tile. Every other top register joins the group of its half of the
# west region, and registers out in the rows' channels get a tap of their own at the split.
set tile_cells [get_cells -filter "ref_name == kf_tile" *]
set group_of [dict create]
foreach row {lower upper} {
  set head [lindex [dict get $rows $row] 0]
  foreach cell $tile_cells {
    if {[get_full_name $cell] eq [sta_name [$head getInst]]} { set head_cell $cell }
  }
  set inputs [get_pins -of_objects $head_cell -filter "direction == input && lib_pin_name != clk_core"]
  set outputs [get_pins -of_objects $head_cell -filter "direction == output"]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || [get_property $cell ref_name] eq "kf_tile"} continue
    set inst [dict get $inst_by_name [get_full_name $cell]]
    # A chain flop that placement put in the other row's half joins the group of its own half.
    # In the last build one such register hung on the upper trunk's leaf 100 um away, and its
    # clock pin slew broke the limit.
    set box [$inst getBBox]
    set in_half [expr {$row eq "lower" ? [$box yMin] < $middle_y : [$box yMin] >= $middle_y}]
    if {[$box xMin] < $rows_x0 && $in_half} {
      dict set group_of [get_full_name $cell] $row
    }
  }
}
set chain_flops [dict size $group_of]

# Registers behind each clock gate, by the gate's name.
set gated [dict create]
foreach iterm $top_pins {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend gated [sta_name $inst] [sta_name [$load getInst]]
    }
  }
}

set group_pins [dict create]
foreach iterm $top_pins {
  set name [sta_name [$iterm getInst]]
  set group ""
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } elseif {[dict exists $gated $name]} {
    foreach flop [dict get $gated $name] {
      if {[dict exists $group_of $flop]} { set group [dict get $group_of $flop] }
    }
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set group srams
  } elseif {$group eq ""} {
    if {[pin_x $iterm] >= $rows_x0} {
      set group middle
    } elseif {[pin_y $iterm] < $middle_y} {
      set group lower
    } else {
      set group upper
    }
  }
  # Clock gates of a group take a tap of their own, so that their registers can be balanced
  # against the group's free registers. The SRAMs' clock pins, with their large load, share a
  # tap too, since the tree builder clocks them well apart from registers on the same net.
  if {[dict exists $gated $name]} {
    set group ${group}_gates
    foreach flop [dict get $gated $name] { dict set group_of $flop $group }
  }
  dict set group_of $name $group
  dict lappend group_pins $group $iterm
}
puts "cts: $chain_flops chain flops on their rows' trunks"

# TAPS
# Every group's tap stands at a split in the middle channel, the row groups at their own row's
# split and the others shared out so that both splits carry three taps. Its delay chain then
# runs west along the middle channel.
set tap_nets {}
set split_of {lower lower lower_gates lower srams lower upper upper upper_gates upper middle upper}
foreach group [lsort [dict keys $group_pins]] {
  set pins [dict get $group_pins $group]
  puts "cts: group $group has [llength $pins] clock pins"
  set feed $split([dict get $split_of $group])
  set x [expr {$middle_x - (6 + 2 * [llength $tap_nets]) * $step}]
  set tap_location($group) [list $x $middle_y]
  set net [clock_buffer clktap_$group $trunk_buffer $x $middle_y $feed]
  set tap($group) $net
  if {$group eq "srams"} continue
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}

# SRAM CLOCKS
# The tree builder left the SRAMs' clock pins 260 ps apart, so each pin gets its own buffer
# beside it, fed from one buffer at the middle of the SRAMs.
if {[info exists tap(srams)]} {
  set pins [dict get $group_pins srams]
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {pin_x $iterm}]] / double([llength $pins]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {pin_y $iterm}]] / double([llength $pins]))}]
  set hub [clock_buffer clksram_hub $trunk_buffer $x $y $tap(srams)]
  set index 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set side [expr {[pin_x $iterm] > ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? 1 : -1}]
    set net [clock_buffer clksram_$index $leaf_buffer [expr {[pin_x $iterm] + $side * 6000}] [pin_y $iterm] $hub]
    $iterm connect $net
    incr index
  }
}

# TOP TREES
# The builder makes the leaf trees under each tap and under each clock gate, and the clk_apb tree.
set gate_nets {}
foreach gate [dict keys $gated] {
  lappend gate_nets [[[[dict get $inst_by_name $gate] findITerm GCLK] getNet] getName]
}
set apb_net [[[$block findBTerm clk_apb] getNet] getName]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gate_nets [list $apb_net]] " "] \
  -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable -no_insertion_delay
set_propagated_clock [all_clocks]

# The builder moves each tap onto its own root buffer. The taps go back to the splits, so that
# the delay chains carry the wire to the west region and the splits' long wires stay there.
foreach group [array names tap] {
  set inst [$block findInst clktap_$group]
  set master [$inst getMaster]
  lassign $tap_location($group) x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
estimate_parasitics -placement

# SRAM clock pins as timer pins, for their arrivals.
set sram_clock_pins {}
if {[info exists tap(srams)]} {
  foreach iterm [dict get $group_pins srams] {
    foreach cell [get_cells -filter "ref_name == [[[$iterm getInst] getMaster] getName]" *] {
      if {[get_full_name $cell] eq [sta_name [$iterm getInst]]} {
        lappend sram_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
      }
    }
  }
}

# ARRIVALS
# The tile's own tree, from its Liberty's clock tree paths: the mean of the earliest and the
# latest register at the tile's clock pin.
proc tile_tree {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set means {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${kind}_clock_tree_path on the clock pin in $file"
    }
    lappend means $value
  }
  return [expr {([lindex $means 0] + [lindex $means 1]) / 2.0}]
}
set tile_tree_delay [dict create SS [tile_tree $::env(TILE_LIB_SLOW)] FF [tile_tree $::env(TILE_LIB_FAST)]]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrivals in ps by group, and at the tile pins.
proc arrivals {corner} {
  set found [dict create tiles {}]
  foreach group [array names ::tap] { dict set found $group {} }
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $::group_of $name]} continue
    dict lappend found [dict get $::group_of $name] [expr {[dict get $corners $corner] * 1e12}]
  }
  foreach pin [get_pins -of_objects $::tile_cells -filter "lib_pin_name == clk_core"] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict lappend found tiles [expr {[dict get $at clk_core $corner] * 1e12}]
  }
  foreach pin $::sram_clock_pins {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict lappend found srams [expr {[dict get $at clk_core $corner] * 1e12}]
  }
  return $found
}

proc report_arrivals {stage} {
  foreach corner {SS FF} {
    set found [arrivals $corner]
    set tile_pin [mean [dict get $found tiles]]
    set tree [dict get $::tile_tree_delay $corner]
    puts [format "%s: %s tile clock pins %.1f to %.1f ps, mean %.1f ps, tile registers at about %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}[dict get $found tiles]] [tcl::mathfunc::max {*}[dict get $found tiles]] $tile_pin \
      [expr {$tile_pin + $tree}]]
    foreach group [lsort [array names ::tap]] {
      set times [dict get $found $group]
      if {![llength $times]} continue
      puts [format "%s: %s group %s %.1f to %.1f ps, mean %.1f ps over %d registers" $stage $corner $group \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [llength $times]]
    }
  }
}
report_arrivals tree

# Arrival at SS along the lower row's trunk to its first tile.
foreach name {clktrunk_root clktrunk_split_lower clktrunk_lower clktrunk_lower_0 clktrunk_lower_0_0 clktrunk_lower_0_0_0} {
  set at [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise]
  puts [format "tree: %s output at %.1f ps" $name [expr {[dict get $at clk_core SS] * 1e12}]]
}

# DELAY TO THE TILES' REGISTERS
# Each group is delayed by a chain of clock buffers after its tap until its mean arrival at SS
# meets the tiles' registers. The chain is spread from the tap toward the group, so that it
# carries wire as the tile's own tree does.
# The SRAMs' chain runs 350 um from the middle channel to the west edge. One routed block had
# their clock pins about 65 ps ahead of this estimate, the next had them where estimated, so the
# chain aims at the tiles' registers with no lead.
set sram_lead 0.0
proc group_gap {group} {
  set found [arrivals SS]
  set target [expr {[mean [dict get $found tiles]] + [dict get $::tile_tree_delay SS]}]
  if {$group eq "srams"} { set target [expr {$target + $::sram_lead}] }
  return [expr {$target - [mean [dict get $found $group]]}]
}

proc tap_load_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
}

# The point at a fraction of the length of a path of straight segments, in microns.
proc along {points fraction} {
  set length 0.0
  set segments {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] xa ya xb yb
    set piece [expr {abs($xb - $xa) + abs($yb - $ya)}]
    lappend segments [list $xa $ya $xb $yb $piece]
    set length [expr {$length + $piece}]
  }
  set left [expr {$fraction * $length}]
  foreach segment $segments {
    lassign $segment xa ya xb yb piece
    if {$left <= $piece || $piece == 0} {
      set t [expr {$piece > 0 ? $left / $piece : 0.0}]
      return [list [microns [expr {$xa + $t * ($xb - $xa)}]] [microns [expr {$ya + $t * ($yb - $ya)}]]]
    }
    set left [expr {$left - $piece}]
  }
  return [list [microns $xb] [microns $yb]]
}

set delay_count 0
foreach group [lsort [array names tap]] {
  set net $tap($group)
  set tap_inst [$block findInst clktap_$group]
  set x0 [[$tap_inst getBBox] xMin]
  set y0 [[$tap_inst getBBox] yMin]
  lassign [tap_load_location $net] x1 y1
  set corner_x [expr {$x1 < $rows_x0 ? $rows_x0 - 4000 : $x1}]
  # Each new buffer goes in just ahead of the group's tree, so the chain runs in order from the tap.
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ends "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  set end_pins [get_pins $ends]
  set gap [group_gap $group]
  # A first batch takes less than half the gap at a nominal 15 ps a buffer. Single buffers then
  # close the rest, each judged by the delay that the last one added, since the first buffers
  # mostly split the long wire and add little.
  set stage_delay 15.0
  set spacing [expr {1.0 / max(2.0, $gap / $stage_delay + 1.0)}]
  set placed 0
  for {set round 0} {$round < 30 && $gap > $stage_delay / 2} {incr round} {
    set count [expr {$round == 0 ? max(1, int(0.4 * $gap / $stage_delay)) : 1}]
    set before $gap
    for {set i 0} {$i < $count} {incr i} {
      lassign [along [list $x0 $y0 $corner_x $y0 $x1 $y1] [expr {min(0.95, $spacing * ($placed + 1))}]] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins $end_pins -location [list $x $y] \
        -buffer_name clkdelay_${group}_$placed -net_name clkdelay_${group}_$placed
      incr placed
      incr delay_count
    }
    estimate_parasitics -placement
    set gap [group_gap $group]
    if {$round > 0 && $before - $gap > 3.0} {
      set stage_delay [expr {$before - $gap}]
    }
  }
  puts [format "cts: group %s delayed by %d %s, %.1f ps short of the tiles' registers at SS" \
    $group $placed $delay_buffer $gap]
}
foreach net [$block getNets] {
  if {[string match clkdelay_* [$net getName]]} { $net setSigType CLOCK }
}
detailed_placement
estimate_parasitics -placement
report_arrivals delay

# TIMING REPAIR
# Port budgets now follow the mean clock arrival, so the constraints are read again. The
# scan enable is left free for repair, as at placement, so shift paths get hold buffers too.
set ::clock_tree_built 1
read_sdc_strict constraints/kf_block_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 189 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# CHECKS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_arrivals repair
source flow/kf_block/check_constraints.tcl
check_supplies cts
check_macros cts {R0 MX MY}

# REPORTS
source flow/common/report.tcl
report_stage cts $reports {SS FF}
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports/cts_latency_$corner.rpt
}
puts "cts: $delay_count delay buffers"

write_db $::env(BLOCK_DIR)/4_cts.odb
