source flow/kf_block/corners.tcl
source flow/common/strict_log.tcl
read_db $::env(BLOCK_DIR)/8_eco.odb
set out $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
foreach corner {SS FF} {
  read_spef -corner $corner $out/kf_block_$corner.spef
}

# READ BACK
# The hand-off constraints must stand alone: read without the sign-off command's helper, every
# name must match.
if {[info commands at_mean_arrival] ne ""} {
  error "handoff: the helper is loaded, so the read-back proves nothing"
}
read_sdc_strict $out/kf_block_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  puts [format "handoff: %s at %s, worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
