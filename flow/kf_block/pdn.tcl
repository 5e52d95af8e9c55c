# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Rails and M5/M6 straps feed the west region and the strips. M6 straps stop at the band
# obstructions and at the tiles. M7 straps cross everything and meet the tiles' M6 pins.
# The M8/M9 mesh carries the block's supply pins on M9; nothing else uses M8 and M9, so the
# mesh is at half the pitch the tiles alone would need.
# The west region's dense control logic gets a second set of M5 and M7 straps between the
# first, up to the tiles. With one set, its clock buffers by the north-west corner read 1.5%.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 10
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 7.4 -number_of_straps 5
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0 -extend_to_boundary

# Default via arrays from M6 up break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kf_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Each SRAM draws a few milliamperes through its M4 supply pins. With only the block grid's
# M5 straps over it, two per supply, the SRAMs at the west edge read 2.7%. A grid of their own
# lands an M5 strap pair every 1.08 um on the pins and carries it up through M6 and M7 to the
# M8 mesh. M7, the top routing layer, is kept at a wider pitch for the west region's signals.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.12 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.44 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
