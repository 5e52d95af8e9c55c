# Heilbronn-KF

Heilbronn-KF is the track Kalman fitter of the level-1 track-trigger processor, one block per
detector phi sector. It takes track candidates (seed parameters and up to six stubs) from the
track finder, fits each in an r-phi and an r-z plane, smooths the fit back to the first layer,
drops the worst stub once if its chi-square is over a programmed threshold, refits, and returns
the fitted parameters, total chi-square and hit mask in the order the candidates arrived.

The block, `kf_block`, is built in ASAP7 for 1.06 GHz (943 ps). It holds 16 identical hardened
fit tiles, `kf_tile`, in two rows, with the candidate FIFO, dispatcher, collector, registers and
five SRAMs at its west end. Candidates travel to the tiles, and results back, along registered
chains rather than broadcast buses.

![kf_block routed](runs/kf_block_route.png)

The picture is the block after its ECO (runs/block_clock_tree.rst, block ECO, flow of commit
9a4777b): the sixteen tiles with their M6 bands open across both rows, the top's logic, SRAMs
and pins at the west end, and the clock pin with its riser on the south edge. The routed tile
after its ECO is in runs/kf_tile_route.png.

## State

Both levels are routed, filled, extracted and streamed to GDS, each ending in a scripted ECO
stage on its routed database, and each has had a complete `signoff run`. **Neither is signed
off**: every miss stands in `signoff/pending` with its figure. The figures below come from the runs named in the table, on the RTL of commit
4b7343f and the flow of commit 9a4777b unless the row says otherwise. CI passed from a clean
clone with an empty HOME at 9a4777b and again at 31c0abc (18 minutes); the commits after it
change the README and the own checks' make targets, which CI does not run.

- **RTL freeze** is declared at 4b7343f (doc/plan.rst, "RTL freeze"). From here an RTL change
  needs a reason from a report, a review or a failing test, recorded with the change.
- **kf_tile** (runs/tile_back.rst): `SIGNOFF OPEN kf_tile (not signed off): 26 passed; open:
  electrical`. Every other check passes; in electrical four D
  pins are over the 320 ps slew limit (worst 357.4 ps at SS, one long net under the band).
  Setup +7.2 ps at SS, hold +9.1 ps at FF, static drop 0.373%, lvs clean, the deck finds
  nothing outside the rules that stock blocks break.
- **kf_block** (runs/block_clock_tree.rst): timing passes at every corner on the tile's final
  views (setup +52.2 ps at SS, hold +10.1 ps at FF), and structure, equivalence with the
  synthesized netlist and the RTL, crossings, placement, grid, macros, lvs, power and the gate-level bench pass. Open: one
  register clock pin's slew at TT (78.9 ps against 60), one M6 short in the band at the west
  end, static drop at the SRAMs (2.72% against 1%), the mutant bar, and levels while the tile's
  run is open. The run ended `SIGNOFF FAIL kf_block (not signed off): 23 passed; failed: drc;
  open: mutants, routing, ir, clocks, levels`: the deck (510 of 2,550 windows, 2 h 11 min) found
  2 markers of M4.W.3 on one jog of the reset tree in the north channel, a rule that stock
  blocks do not break. That item is now in `signoff/pending` too; the run was not repeated.
- The block's ECO read the tile's views from before the tile's own ECO, because the tile's
  route took 2 h 40 min and a second block ECO would not have finished in the session; the
  block was then read back on the tile's final abstract, streamed with the tile's final GDS and
  signed off on its final views. `make` runs the block's ECO on the final views, so a rebuild
  does not reproduce this block database exactly.
- The project's own checks on the final databases: scan shift passes at both levels (2 chains of
  2,963 flops in the tile; 9 chains, 96,009 scan flops, through the tiles in the block), SLVT
  share and outlines pass, the tile's clock tree passes (skew 79.5 ps against 80 at SS); the
  block's clock tree fails on skew (115.3 ps against 100) and flat timing fails on its
  agreement with the tile models (up to 68.6 ps against 10). Both stand in `signoff/pending`
  with their causes.

Closed: specification and review table (DR-01 to DR-22), reference model with a statistical test
from physics, RTL of both levels, both benches with directed runs for the review cases, unit
benches of the fit engine, the collector and the register port, coverage at both levels (in CI),
four-state reset check, both levels to GDS, a complete sign-off run of each.

Open: everything in `signoff/pending`: the tile's four slews; the block's clock pin slew at TT,
its M6 short in the band at the west end, two M4.W.3 markers on a reset-tree jog, its static
drop at the SRAMs, its clock skew (115.3 ps against 100) and the flat timing's agreement with
the tile models; the block's mutant bar (24 of 30 against 26). The slews, the short, the M4 jog
and the skew each need one more ECO round; the drop needs a new power grid at the west end,
and the flat agreement models that carry the tile's clock tree with its derates.

A full rebuild (`make -j2 signoff`) on this machine takes about 50 minutes to the tile's global
route, 3.3 hours of the tile's detailed route with the block built beside it, then the tile's
ECO (2.7 hours), the block's ECO (1.8 hours), the views and both sign-off runs (the tile's
about 20 minutes on twelve cores, the block's 2.2 hours, most of it the deck). The tile's
router peaked at 39.8 GB in its first route, so it needs the machine's memory to itself or
swap.

| target (specification) | limit | measured | run |
|---|---|---|---|
| tile bench latency, first beat in to last result beat out | at most 384 cycles | 345 (323 with a free result slot) | `signoff --only bench`, kf_tile, RTL 4b7343f |
| block candidate interval at saturation | at most 24 cycles | 14.81 | `signoff --only bench`, kf_block, `test=workload` |
| block latency at the sustained rate | at most 448 cycles | 360 | `signoff --only bench`, kf_block, `test=sustained` |
| coverage, lines and branches | at least 90% | tile 99.88% and 99.82%, block 99.91% and 99.86% | `signoff run`, both levels (runs/index.rst, TF and BG) |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30, 20 of 20 in control; block 24 of 30 (miss, see `signoff/pending`), 16 of 20 in control | `signoff run`, both levels |
| clk_core 943 ps, tile | slack >= 0 at every corner | setup +7.2 ps at SS, hold +23.0 ps at SS, +14.9 ps at TT, +9.1 ps at FF | `signoff run` kf_tile (TF), flow 9a4777b |
| clk_core 943 ps, block | slack >= 0 at every corner | setup +52.2 ps at SS (`cand_last` into the candidate FIFO), +185.1 ps at TT, +257.4 ps at FF; hold +38.3 ps at SS, +28.1 ps at TT, +10.1 ps at FF (func and shift), on the tile's final views | `signoff run` kf_block (BG) |
| tile cells | about 24,000 planned | 43,586 synthesized, 50,098 placed after the ECO (2.1 times the plan) | `signoff run` kf_tile (TF) |
| top cells | about 14,000 planned | 10,892 after the ECO, besides 16 tiles and 5 SRAMs | `make check-slvt-block` on the BG database |
| whole block | about 398,000 placed | about 812,000 (16 x 50,098 + 10,892); the tiles are twice their planned size | from the two rows above |
| tile utilization, aspect | 58%, 1:2 | 57.5% at placement (64.2% after the ECO's hold buffers), core 74.142 x 150.660 um (1:2.03) | `make check-tile-outline`; `signoff run` kf_tile (TF) |
| block aspect, channels | about 2.5:1, at most 10 um | 2.27:1 (749.95 x 330.48 um), 9.67 um between tiles, 8.64 um middle channel | `make check-block-outline` (BG database) |
| SLVT share | at most 25% of cells | tile 1.5% (743 of 50,098), block top 8.4% (913 of 10,892) | `make check-slvt-tile check-slvt-block` |
| tile clock insertion, skew | at most 350 ps, 80 ps | 287.4 ps and 79.5 ps at SS, 177.9 ps and 51.6 ps at FF (skew with 5% derates at both ends); port skew 11.5 ps | `make check-clock-tile` on sign-off's extraction (TF); `signoff run` clocks |
| block clock latency, skew | at most 595 ps, 100 ps | insertion 543.2 ps at SS (within 595), 395.7 ps at FF; skew 115.3 ps at SS and 114.7 ps at FF with derates at both ends (miss: an SRAM clock pin earliest, tile 5's registers latest) | `make check-clock-block` (BG) |
| static IR drop | 1% per level (2% in all) | tile 0.373% (VDD) and 0.336% (VSS) at 10.22 mW; block 2.72% (VDD) and 2.49% (VSS) at the SRAM `u_collector.u_beat0.u_macro`, 1.52% at the other top cells of the north-west corner, 0.70% at the tiles' supply pins (miss; estimates, the SRAMs' power resting on typical-only Liberty) | `signoff run` ir, both levels |
| DRC, LVS | no error beyond a stock block's | tile: deck clean outside the stock rules on 36 of 128 windows, lvs clean; block: lvs clean (metal traced to every pin; the SRAMs are black boxes, the tiles traced to their pins); the deck found 2 markers of M4.W.3 (miss) and none else outside the stock rules, on 510 of 2,550 windows | `signoff run` drc and lvs, both levels |
| flat timing against the tile models | within 10 ps on tile-to-tile and tile-to-top paths | miss: flat is 29.5 ps worse than the models on average, up to 68.6 ps, the tile's internal clock tree carrying OCV only in flat; flat slacks positive on all tile pins but the chains' first scan inputs timed in function mode (-326.4 ps hold); worst else +121.0 ps setup, +20.3 ps hold at SS; at FF up to 48.3 ps apart, worst else hold +26.3 ps | `make check-flat` (BG) |

N is 16. The locked 24-cycle interval is 384 / N, so only N = 16 meets it. The tile is now about
twice its planned cell count, mostly from the third multiplier per plane and the four-entry
smoother gain that the scattering fix needs (DR-21), and the design stays at 16 tiles.

## Known weaknesses

- The tile's clock skew, read with the 5% derates at both ends, is 79.5 ps at SS against the
  80 ps limit: no margin. On the tile before its ECO the same check read 80.1 ps.
- The tile's hold at FF is +9.1 ps after its ECO, below the 10 ps margin that the repair aimed
  at on its own estimate; flat timing inside a hardened block reads 4 to 6 ps worse.
- The block's ECO was timed on the tile's views from before the tile's ECO (see State); its
  sign-off on the final views is what the table gives.
- Each ECO's detailed route visits the whole level in its first pass, even when only a few
  nets lack wires: 45 minutes for 15 nets on the block, 35 for 1,325 on the tile.
- The block's ECO reroutes the nets that the first route left in a violation, but the one
  such net came back with the same M6 pad in the band: a net whose pins all lie under a band
  needs its vertical legs kept below M6, which the flow does not yet ask of the router.
- The block's sign-off run read the tile's report from a copy of the tile's first complete
  run after its ECO (same GDS, netlist and RTL), since the tile's run was repeated beside it.
- The flat-timing check times the chains' scan inputs in function mode from the block's
  `scan_in` ports (-326.4 ps hold at SS), paths that sign-off does not count there; its
  agreement limit also meets the tiles' derated clock trees, which the models do not carry.
- The block's clock check counts the SRAMs' clock pins with the registers; they are the
  earliest sinks (428.0 ps at SS), about 115 ps before the tiles' registers.
- The block's sign-off verdict is FAIL, not OPEN: its M4.W.3 markers were found by that run
  and listed after it, and the run was not repeated.
- Two tile mutants survive, within the bar. One inverts the case that sets the refit's first
  layer and changes only the latency, which the ports cannot tell from the specification.
- One reorder-buffer write per macro per cycle is not visible at the ports, and no committed
  test checks it.
- The four-state reset check has no negative case at the tile: a control flop without reset
  there heals itself in simulation or stays behind a low valid.
- The collector relies on the register files holding their read data while `ren_in` is low.
  The simulation models do, and the kit's Liberty says nothing either way.
- The collector relies on both result chains keeping the same two-cycle slot grid, which the
  common release from reset gives and no logic checks.
- The multiplier takes a product's upper bits from the unshifted sum, which is right only
  because every raw product in the schedule has a shift of 0.
- Six block mutants survive (24 of 30 against a bar of 26) after three rounds of directed
  runs: a covariance sign bit that no drawn candidate makes negative, the clock gate's
  scan-only SE pin, two multiplier internals that no corner case reaches, the APB request-word
  enable (visible only if PADDR moved during an access), and a determinant's low bit stuck at 1,
  which changes no result for any reachable determinant. Each is in `signoff/pending`.
- The block bench's runs take about 71 s together, over the 40 s that keeps the mutant and
  gate-level runs short.
- A missing stub's scattering is placed at the last radius before it, which overestimates its
  noise at later layers on purpose.
- The S floor of the fit arithmetic is no longer reached by any valid input since S became
  22 bits. It is tested on the reciprocal alone.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification: `plan.rst` (structure, floorplan, clocking, budgets), `interface.rst` (ports, frames, registers), `fit.rst` (arithmetic, bit by bit), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | bit-accurate reference model and its self-test |
| `tb/`, `tests/` | benches of both levels, generated vectors in `tests/cases/`, unit bench of the fit engine, four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the physical stages of both levels |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration of both levels, the specification's limits and the open items |
| `runs/` | table of runs, run records, layout pictures; `signoff.csv` is written by `signoff run --record` |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and
Python 3.11. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks (this is what `.ci/run` calls) |
| `make` | both levels through placement |
| `make -j2 signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks; `-j2` builds the block beside the tile's router |
| `make tile-eco`, `make kf_block-eco` | each level's last stage: the ECO on the routed database (the block's read back on the tile's final abstract) |
| `make checks` | the project's own checks on the latest databases: SLVT share, outlines, scan shift, clock trees, flat timing |
| `python3 model/test_kf_model.py` | model self-test |
| `python3 tests/gen_cases.py` | regenerate the bench vectors from the model |

Build output goes to `build/`, which is not committed.
