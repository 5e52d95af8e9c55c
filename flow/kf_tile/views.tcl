source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/strict_log.tcl
set_thread_count $threads

# One corner a session: with several loaded, every model gets the slow corner's
# clock-to-output.
set view_corner $::env(TILE_VIEW_CORNER)
set corners [list $view_corner $view_corner]
source flow/common/libraries.tcl

# The routed tile after its ECO gives the views that the block is signed off with, from its extracted
# parasitics. The global-route database gives early views that the block is built on while
# the tile routes, with global-route parasitics; its abstract is the same.
set view_stage [expr {[info exists ::env(TILE_VIEW_STAGE)] ? $::env(TILE_VIEW_STAGE) : "9_eco"}]
set view_folder [expr {$view_stage eq "5_1_grt" ? "views_grt" : "views"}]
read_db $build/$view_stage.odb

# write_timing_model counts a port's driving cell into every arc of the model, and the block
# times its own drivers, so the driver is dropped in this session. The routed views' tables
# (view_tables.tcl) set each output's load themselves, so the SDC's loads are dropped there too.
rename set_driving_cell {}
proc set_driving_cell {args} {}
if {$view_stage ne "5_1_grt"} {
  rename set_load {}
  proc set_load {args} {}
}

set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc_strict $sdc
}
if {$view_stage ne "5_1_grt"} {
  read_spef $build/$view_stage.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

file mkdir $build/$view_folder
write_timing_model -library_name kf_tile_$view_corner -cell_name $design $build/$view_folder/${design}_$view_corner.lib
report_clock_latency > $build/reports/${view_folder}_latency_$view_corner.rpt

# CLOCK PIN SLEW
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "$view_folder: %s clock pin slew at most %.1f ps (%s)" $view_corner $worst $worst_pin]

# The routed tile's models carry measured check and clock-to-output tables. The early views
# keep the plain model, on which the block is placed and its tree built.
if {$view_stage ne "5_1_grt"} {
  set model_file $build/$view_folder/${design}_$view_corner.lib
  source flow/kf_tile/view_tables.tcl
}
