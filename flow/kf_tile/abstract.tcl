source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
set_thread_count $threads

# CI writes a provisional abstract from the placed tile for the block's early sign-off run.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "9_eco"}]
set folder [expr {[info exists ::env(ABSTRACT_FOLDER)] ? $::env(ABSTRACT_FOLDER) : "views"}]
read_db $build/$stage.odb
file mkdir $build/$folder
set lef $build/$folder/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# WHOLE-DIE OBSTRUCTIONS AND THE M6 BAND
# The writer covers every used layer up to the extent of the tile's shapes, which grows from
# stage to stage: the global-route abstract ended at 151.763 um and the routed one at 152.339
# um of the 152.82 um die, so the block, built on the first, routed into the strip that the
# second covers (sign-off's routing check on block run BK). Every obstruction is therefore
# widened to the whole die, the same at every stage. The band stays open to the chip's stub
# bus, so the M6 obstruction is then cut into the parts below and above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer $band_layer]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
  }
}
if {![info exists bottom]} {
  error "abstract: no $band_layer obstruction marks the band"
}

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set widened 0
set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set output {}
set in_obstruction 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    lassign $die_box x0 y0 x1 y1
    incr widened
    if {$layer ne $band_layer} {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
      continue
    }
    incr cut
    if {$y0 < $bottom} {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 [expr {min($y1, $bottom)}]]
    }
    if {$y1 > $top} {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {max($y0, $top)}] $x1 $y1]
    }
    continue
  }
  lappend output $line
}
set handle [open $lef w]
puts -nonewline $handle [join $output \n]
close $handle

# CHECK
# Read back: no M6 shape of the abstract, pin or obstruction, may reach into the band.
set layer ""
set inside 0
foreach line $output {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {$layer eq $band_layer && [regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $line -> y0 y1]} {
    if {$y1 > $bottom && $y0 < $top} {
      incr inside
    }
  }
}
if {$cut == 0 || $inside > 0} {
  error "abstract: $cut $band_layer obstructions cut, $inside $band_layer shapes left in the band"
}
puts [format "abstract: %d obstructions widened to the die, %d %s obstructions cut at the band from %.3f to %.3f um" \
  $widened $cut $band_layer $bottom $top]
