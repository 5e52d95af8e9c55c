# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is well below the platform's default for
# clock nets.
set clock_rc_layer M5
set clock_min_layer M4
set clock_max_layer M6
# The tree's buffers are SLVT. Every clock arrival enters the block's skew twice, early and
# late with the 5% derates, so a shorter tile tree narrows the block's window. On one placed tile
# the SLVT tree's estimate was 215.7 ps at SS against 248.6 ps for LVT, with 2,400 fewer hold
# buffers by global route (runs/tile_clock_eco.rst, run TX).
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trim_buffer BUFx4_ASAP7_75t_L
set trim_tolerance 3
set cts_setup_margin 10
# Hold is repaired to 10 ps from the clock tree on, the margin that the routed tile must keep
# for flat timing (see eco.tcl). With 5 ps here the routed tile's first ECO had to add 1,323
# hold buffers, whose detailed route then took 2 h 40 min.
set hold_margin 10

# ROUTING
# M2 carries the cells' pin access, so it keeps half its tracks free. With 0.5 on M2 and 0.3
# above, the first pass of detailed routing left 14,882 violations (3,313 shorts on M3, 3,351
# end-of-line keep-outs on M2) after 27 minutes. Derating M2 to 0.6 and M3 to 0.5 moved wire up,
# but global route then needed 42 extra passes on the old engine, and on the current one it
# still had overflow after 64. The router is given 64 iterations to clear the violations.
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3}
set route_iterations 64
set route_setup_margin 10
set route_end_iteration 64

# FINISH
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
