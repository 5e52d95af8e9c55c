# REBIND
# The block was placed and routed on the tile's global-route abstract, whose cover stops
# 0.53 um lower than the routed tile's. The block's last database is read back from its DEF
# with the routed tile's abstract, so that the database that sign-off reads and the GDS agree
# with the tile's final views. Placement, wires, supplies and blockages come from the DEF
# unchanged. REBIND_STAGE names the stage whose DEF is read and whose database is written.
set stage $::env(REBIND_STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(BLOCK_DIR)/$stage.def

# CHECKS
# Every tile instance now takes the routed tile's abstract, and the database has as many
# instances and nets as the DEF names.
set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kf_tile"} { incr tiles }
}
if {$tiles != 16} {
  error "rebind: $tiles kf_tile instances, 16 expected"
}
set handle [open $::env(BLOCK_DIR)/$stage.def]
set def [read $handle]
close $handle
regexp {\nCOMPONENTS (\d+) ;} $def -> components
regexp {\nNETS (\d+) ;} $def -> nets
if {[llength [$block getInsts]] != $components || [llength [$block getNets]] < $nets} {
  error "rebind: [llength [$block getInsts]] instances and [llength [$block getNets]] nets against $components and $nets in the DEF"
}
puts "rebind: $components instances, $tiles tiles on $::env(TILE_LEF)"
write_db $::env(BLOCK_DIR)/$stage.odb
