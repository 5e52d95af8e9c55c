source checks/common.tcl
set tile_lef [env_or CHECK_TILE_LEF build/handoff/kf_tile/kf_tile.lef]
set block_lef [env_or CHECK_BLOCK_LEF build/handoff/kf_block/kf_block.lef]
foreach file [list $tile_lef $block_lef] {
  if {![file isfile $file]} {
    verdict handoff_lef [file tail $file] 0 "no LEF $file"
  }
}

# The two abstracts are read as the chip reads them, on the kit's technology LEF alone.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $tile_lef
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set band_layer [$tech findLayer M6]
set pitch [$band_layer getPitch]
set wire_width [$band_layer getWidth]
set faults {}
proc fault {level text} { lappend ::faults "$level: $text" }

proc master_of {name file} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    verdict handoff_lef $name 0 "no macro $name in $file"
  }
  return $master
}

# Pin shapes by name, each as {layer xMin yMin xMax yMax}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        dict lappend shapes [$mterm getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc routing_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# The one edge that the shapes of a pin touch, or none
proc pin_edge {master shapes} {
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set touched {}
    if {$x0 == 0} { lappend touched west }
    if {$x1 == [$master getWidth]} { lappend touched east }
    if {$y0 == 0} { lappend touched south }
    if {$y1 == [$master getHeight]} { lappend touched north }
    lappend edges {*}$touched
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

proc bus {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$prefix\[$bit\]" }
  return $names
}

# Pins on an edge and layer
proc check_side {level master shapes names edge layers} {
  foreach name $names {
    if {![dict exists $shapes $name]} {
      fault $level "no pin $name"
      continue
    }
    set found [pin_edge $master [dict get $shapes $name]]
    if {$found ne $edge} {
      fault $level "$name is on edge $found, not $edge"
    }
    foreach shape [dict get $shapes $name] {
      if {[lindex $shape 0] ni $layers} {
        fault $level "$name has a shape on [lindex $shape 0], not [join $layers { or }]"
      }
    }
  }
}

# Spans of M6 across the whole macro that no pin or obstruction of the abstract touches
proc open_spans {master shapes} {
  set blocked {}
  dict for {name list} $shapes {
    foreach shape $list {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M6"} { lappend blocked [list $y0 $y1] }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::band_layer} { lappend blocked [list [$box yMin] [$box yMax]] }
  }
  set spans {}
  set from 0
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval y0 y1
    if {$y0 > $from} { lappend spans [list $from $y0] }
    set from [expr {max($from, $y1)}]
  }
  if {$from < [$master getHeight]} { lappend spans [list $from [$master getHeight]] }
  return $spans
}

# M6 tracks that fit inside a span whatever the chip's track offset
proc tracks_in {span} {
  lassign $span y0 y1
  expr {int(floor(double($y1 - $y0 - $::wire_width) / $::pitch))}
}

proc obstructed_layers {master} {
  set layers {}
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  return [dict keys $layers]
}

# TILE
set tile [master_of kf_tile $tile_lef]
set shapes [pin_shapes $tile]
set tile_height [$tile getHeight]
set west {}
set east {}
foreach name {valid last} {
  lappend west cand_in_$name res_out_$name
  lappend east cand_out_$name res_in_$name
}
lappend west {*}[bus cand_in_data 64] {*}[bus res_out_data 64]
lappend east {*}[bus cand_out_data 64] {*}[bus res_in_data 64]
set south [list clk_core rst_core_n scan_en {*}[bus scan_in 2] {*}[bus scan_out 2]]
set expected [concat $west $east $south VDD VSS]
foreach name [dict keys $shapes] {
  if {$name ni $expected} { fault kf_tile "pin $name is not in the interface" }
}

# Chain pins on M4 in the north third of the side edges, clock, reset and scan on the south
# edge on a vertical layer of the tile's own
check_side kf_tile $tile $shapes $west west M4
check_side kf_tile $tile $shapes $east east M4
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= [routing_level M6] && [$layer getDirection] eq "VERTICAL"} {
    lappend vertical [$layer getName]
  }
}
check_side kf_tile $tile $shapes $south south $vertical
foreach name [concat $west $east] {
  if {![dict exists $shapes $name]} continue
  foreach shape [dict get $shapes $name] {
    if {3 * [lindex $shape 2] < 2 * $tile_height} {
      fault kf_tile [format "%s at y = %.3f um lies below the north third" $name [um [lindex $shape 2]]]
    }
  }
}

# Each east pin at the offset, size and layer of its west twin, so the order matches too
set twins 0
foreach name $west {
  set twin [string map {cand_in_ cand_out_ res_out_ res_in_} $name]
  if {![dict exists $shapes $name] || ![dict exists $shapes $twin]} continue
  set ours [lmap shape [dict get $shapes $name] {list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4] [expr {[lindex $shape 3] - [lindex $shape 1]}]}]
  set theirs [lmap shape [dict get $shapes $twin] {list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4] [expr {[lindex $shape 3] - [lindex $shape 1]}]}]
  if {[lsort $ours] ne [lsort $theirs]} {
    fault kf_tile "$twin ($theirs) does not match $name ($ours)"
  } else {
    incr twins
  }
}
set order {}
foreach side [list $west $east] {
  set placed [lmap name $side {expr {[dict exists $shapes $name] ? [list [lindex [dict get $shapes $name] 0 2] $name] : [continue]}}]
  lappend order [lmap entry [lsort -integer -index 0 $placed] {string map {cand_out_ cand_in_ res_in_ res_out_} [lindex $entry 1]}]
}
if {[lindex $order 0] ne [lindex $order 1]} {
  fault kf_tile "east pins are not in the order of their west twins"
}

# Supply on M6, the tile's top layer, and nothing above it
foreach name {VDD VSS} {
  if {![dict exists $shapes $name]} { fault kf_tile "no supply pin $name"; continue }
  set layers [lsort -unique [lmap shape [dict get $shapes $name] {lindex $shape 0}]]
  if {$layers ne "M6"} { fault kf_tile "$name is on $layers, not M6" }
}
foreach layer [obstructed_layers $tile] {
  if {[routing_level $layer] > [routing_level M6]} { fault kf_tile "obstruction on $layer above M6" }
}
dict for {name list} $shapes {
  foreach shape $list {
    if {[routing_level [lindex $shape 0]] > [routing_level M6]} { fault kf_tile "$name on [lindex $shape 0] above M6" }
  }
}

# M6 BAND
# The widest open span holds a third of the tile's M6 tracks and covers the middle third of
# its height.
set band {0 0}
foreach span [open_spans $tile $shapes] {
  if {[lindex $span 1] - [lindex $span 0] > [lindex $band 1] - [lindex $band 0]} { set band $span }
}
set band_tracks [tracks_in $band]
set tile_tracks [expr {int(floor(double($tile_height - $wire_width) / $pitch)) + 1}]
if {3 * $band_tracks < $tile_tracks} {
  fault kf_tile "the M6 band holds $band_tracks of $tile_tracks tracks, less than a third"
}
if {3 * [lindex $band 0] > $tile_height || 3 * [lindex $band 1] < 2 * $tile_height} {
  fault kf_tile [format "the M6 band (%.3f to %.3f um) does not cover the middle third" {*}[lmap y $band {um $y}]]
}
set tile_figure [format "kf_tile %.3f x %.3f um, %d twin pins matched, M6 open %.3f to %.3f um (%d of %d tracks, %.1f%%)" \
  [um [$tile getWidth]] [um $tile_height] $twins {*}[lmap y $band {um $y}] $band_tracks $tile_tracks [expr {100.0 * $band_tracks / $tile_tracks}]]

# BLOCK
set block [master_of kf_block $block_lef]
set shapes [pin_shapes $block]
set cand [list cand_valid cand_ready cand_last {*}[bus cand_data 64]]
set res [list res_valid res_ready res_last {*}[bus res_data 64]]
set south [list clk_core clk_apb rst_core_n rst_apb_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32] scan_en {*}[bus scan_in 9] {*}[bus scan_out 9]]
set expected [concat $cand $res $south VDD VSS]
foreach name [dict keys $shapes] {
  if {$name ni $expected} { fault kf_block "pin $name is not in the interface" }
}
check_side kf_block $block $shapes $cand west M4
check_side kf_block $block $shapes $res west M4
check_side kf_block $block $shapes $south south M5

# Supply pins on M8 and M9 and nothing else above M7
set supply_figure {}
foreach name {VDD VSS} type {POWER GROUND} {
  if {![dict exists $shapes $name]} { fault kf_block "no supply pin $name"; continue }
  set mterm [$block findMTerm $name]
  if {[$mterm getSigType] ne $type} { fault kf_block "$name is [$mterm getSigType], not $type" }
  set count {}
  foreach shape [dict get $shapes $name] { dict incr count [lindex $shape 0] }
  foreach layer {M8 M9} {
    if {![dict exists $count $layer]} { fault kf_block "$name has no shape on $layer" }
  }
  foreach layer [dict keys $count] {
    if {$layer ni {M8 M9}} { fault kf_block "$name has [dict get $count $layer] shapes on $layer" }
  }
  lappend supply_figure "$name [join [lmap {layer number} $count {format "%d on %s" $number $layer}] { and }]"
}
dict for {name list} $shapes {
  if {$name in {VDD VSS}} continue
  foreach shape $list {
    if {[routing_level [lindex $shape 0]] > [routing_level M7]} { fault kf_block "$name on [lindex $shape 0] above M7" }
  }
}
set top ""
foreach layer [obstructed_layers $block] {
  set level [routing_level $layer]
  if {$level > [routing_level M7]} { fault kf_block "obstruction on $layer above M7" }
  if {$level > 0 && ($top eq "" || $level > [routing_level $top])} { set top $layer }
}
if {$top ne "M7"} { fault kf_block "the highest obstructed layer is $top, not M7" }

# M6 BANDS
# Two open spans cross the block, each at least a third of a tile high, with the candidate
# pins level with the lower and the result pins level with the upper.
set bands [lmap span [open_spans $block $shapes] {expr {3 * ([lindex $span 1] - [lindex $span 0]) >= $tile_height ? $span : [continue]}}]
if {[llength $bands] != 2} {
  fault kf_block "[llength $bands] open M6 bands of a third of the tile's height, 2 expected"
} else {
  foreach names [list $cand $res] span $bands port {cand res} {
    foreach name $names {
      if {![dict exists $shapes $name]} continue
      foreach shape [dict get $shapes $name] {
        if {[lindex $shape 2] < [lindex $span 0] || [lindex $shape 4] > [lindex $span 1]} {
          fault kf_block [format "%s at y = %.3f um is not level with the %s band" $name [um [lindex $shape 2]] \
            [expr {$port eq "cand" ? "lower" : "upper"}]]
        }
      }
    }
  }
}
set block_figure [format "kf_block %.3f x %.3f um, top obstruction %s, %s, M6 open %s" \
  [um [$block getWidth]] [um [$block getHeight]] $top [join $supply_figure ", "] \
  [join [lmap span $bands {format "%.3f to %.3f um (%d tracks)" [um [lindex $span 0]] [um [lindex $span 1]] [tracks_in $span]}] " and "]]

foreach line $faults {
  puts "handoff_lef: $line"
}
verdict handoff_lef "kf_tile, kf_block" [expr {![llength $faults]}] [format "%s; %s%s" $tile_figure $block_figure \
  [expr {[llength $faults] ? "; [llength $faults] faults, first: [lindex $faults 0]" : ""}]]
