source flow/kf_block/corners.tcl
read_db $::env(BLOCK_DIR)/8_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_BLOCK)
file mkdir $out

set band_layer [$tech findLayer M6]
set top_layer [$tech findLayer M7]
set supply_layers [lmap name {M8 M9} {$tech findLayer $name}]

proc um {value} { expr {double($value) / $::dbu} }

# M6 BANDS
# The floorplan's M6 blockages mark the stub bus bands. Where a tile's own M6 cover reaches
# into a band by a few nanometres, the band is narrowed to the part that both leave open.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] != 2} {
  error "handoff: [llength $bands] M6 blockages, 2 expected"
}
set bands [lsort -integer -index 0 $bands]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "kf_tile"} continue
  set base [[$inst getBBox] yMin]
  set height [$master getHeight]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  if {!$mirrored && [$inst getOrient] ni {R0 MY}} {
    error "handoff: [$inst getName] is [$inst getOrient]"
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $band_layer} continue
    if {$mirrored} {
      set y0 [expr {$base + $height - [$box yMax]}]
      set y1 [expr {$base + $height - [$box yMin]}]
    } else {
      set y0 [expr {$base + [$box yMin]}]
      set y1 [expr {$base + [$box yMax]}]
    }
    set bands [lmap band $bands {
      lassign $band bottom top
      if {$y1 > $bottom && $y0 < $top} {
        if {$y0 + $y1 < $bottom + $top} {
          set bottom $y1
        } else {
          set top $y0
        }
      }
      list $bottom $top
    }]
  }
}

# The abstract leaves M6 open in the bands and carries nothing above M7 but the supply, so
# the routed block must agree. Every M6 shape outside the bands and every shape above M7 on
# the supply nets is checked here.
proc in_band {y0 y1} {
  foreach band $::bands {
    if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} { return 1 }
  }
  return 0
}
set faults {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {$layer eq $band_layer && [in_band [$shape yMin] [$shape yMax]]} {
          lappend faults "[$net getName] on M6 in a band"
        } elseif {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          lappend faults "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $band_layer && [in_band [$box yMin] [$box yMax]]} {
        lappend faults "[$net getName] strap on M6 in a band"
      }
      if {$layer in $supply_layers} {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend faults "[$net getName] on [$layer getName]"
        }
        dict lappend supply_shapes [$net getName] $box
      }
    }
  }
}
if {[llength $faults]} {
  error "handoff: [llength [lsort -unique $faults]] shapes break the abstract, first: [lrange [lsort -unique $faults] 0 9]"
}

# NETLISTS
# One for simulation and timing without fill, taps and supplies, one for LVS with every cell
# and the supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/kf_block.v
write_verilog -include_pwr_gnd $out/kf_block_pg.v

# PARASITICS
# The kit has one extraction rule set, so the three corners get the same extraction.
source flow/kf_block/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/kf_block_SS.spef
foreach corner {TT FF} {
  file copy -force $out/kf_block_SS.spef $out/kf_block_$corner.spef
}

# ABSTRACT
# The M8 straps join the M9 pins through the block's own vias, so they are given as part of
# each supply pin. The chip then sees every shape above M7 as supply and needs no cover there.
dict for {name boxes} $supply_shapes {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "handoff: no supply pin $name"
  }
  set bpin [lindex [$bterm getBPins] 0]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getName] ne "M8"} continue
    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set lef $out/kf_block.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# The writer covers each used layer over the whole block. The cover is cut out of M6 at the
# bands and dropped above M7.
set handle [open $lef.raw]
set lines [split [read $handle] \n]
close $handle
set output {}
set in_obstruction 0
set layer ""
set band_covers 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getRoutingLevel] > [$top_layer getRoutingLevel]} continue
  } elseif {$in_obstruction && [regexp {^\s*RECT} $line]} {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getRoutingLevel] > [$top_layer getRoutingLevel]} continue
    if {$tech_layer eq $band_layer} {
      if {[incr band_covers] > 1} {
        error "handoff: the writer gave more than one M6 cover"
      }
      regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1
      set from $y0
      foreach band $bands {
        lassign [lmap y $band {um $y}] bottom top
        if {$bottom > $from} {
          lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $from $x1 $bottom]
        }
        set from $top
      }
      if {$from < $y1} {
        lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $from $x1 $y1]
      }
      continue
    }
  }
  lappend output $line
}
set handle [open $lef w]
puts -nonewline $handle [join $output \n]
close $handle
file delete $lef.raw
puts [format "handoff: abstract with M6 open at %s um" [join [lmap band $bands {format "%.3f to %.3f" {*}[lmap y $band {um $y}]}] " and "]]
