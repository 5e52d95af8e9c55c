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

The picture is the block after its second ECO (runs/block_clock_tree.rst, second block ECO,
flow of commit 1408b1b): the sixteen tiles with their M6 bands open across both rows, the top's
logic, SRAMs and pins at the west end, and the clock pin with its riser on the south edge. The
routed tile after its second ECO is in runs/kf_tile_route.png.

## State

Both levels are routed, filled, extracted and streamed to GDS, each ending in two scripted ECO
stages on its routed database, and each has had a complete `signoff run` on its last database.
**kf_tile is signed off** (`SIGNOFF PASS`). **kf_block is not**: every miss stands in
`signoff/pending` with its figure. The figures below come from the runs named in the table, on
the RTL of commit 4b7343f and the flow of commit 1408b1b unless the row says otherwise. CI
passed from a clean clone with an empty HOME at 5faf2e7 (21 minutes) and at a2957e5 (16
minutes); the commit after it changes only this sentence.

- **RTL freeze** is declared at 4b7343f (doc/plan.rst, "RTL freeze"). From here an RTL change
  needs a reason from a report, a review or a failing test, recorded with the change. None was
  made; the block's corners run gained one generated case (a test change).
- **kf_tile** (runs/tile_back.rst, run TG): `SIGNOFF PASS kf_tile: 27 passed`. The second ECO
  put three buffers on the long input nets whose D pins were over the 320 ps slew limit; the
  worst D pin is now 291.0 ps. Setup +6.7 ps at SS, hold +9.0 ps at FF, static drop 0.373%,
  lvs clean, the deck finds nothing outside the rules that stock blocks break.
- **kf_block** (runs/block_clock_tree.rst, run BH): `SIGNOFF OPEN kf_block (not signed off): 26 passed;
  open: mutants, ir, levels`. The second ECO mended the clock pin slew (78.9 ps at TT, now
  31.6), the M6 short in the band and the two M4.W.3 markers; clocks, routing and drc pass.
  Timing passes at every corner (setup +31.4 ps at SS, hold +14.4 ps at FF). Open: static drop
  at the SRAMs (2.72% against 1%, estimate), the mutant bar (25 of 30 against 26), and levels,
  because the run read the tile's report from its first ECO.
- The block's second ECO and its sign-off used the tile's views and GDS from its first ECO
  (`7_eco`, kept as a copy), because the tile's second ECO routed for 2 h 7 min beside it. The
  two tiles differ by the three slew buffers: the abstract is the same byte for byte and the
  Liberty moves by about 0.2 ps on two inputs. The GDS that the block's run judged therefore
  holds the tile of `7_eco`, and levels stays open until the block is run again with the
  signed-off tile. The block has since been streamed again with that tile (same database),
  and no sign-off run has read that GDS yet. `make` builds the block's ECOs on the tile's last views, so a rebuild does not
  reproduce this block database exactly.
- The project's own checks: scan shift passes at both levels (run on the first ECO's
  databases; the second ECOs change no chain's connections), SLVT share and outlines pass; the tile's clock
  tree now misses by 0.6 ps (80.6 ps of skew against 80 at SS, 79.5 ps before the second
  ECO); the block's clock tree fails on skew (142.0 ps at SS against 100, 115.3 before the
  second ECO, whose clock buffer made one register the latest sink) and flat timing fails its
  agreement with the tile models (up to 68.6 ps against 10 at SS on the last databases). Each miss stands in `signoff/pending` with its
  cause.

Closed: specification and review table (DR-01 to DR-22), reference model with a statistical test
from physics, RTL of both levels, both benches with directed runs for the review cases, unit
benches of the fit engine, the collector and the register port, coverage at both levels (in CI),
four-state reset check, both levels to GDS, the tile's sign-off, a complete sign-off run of the
block.

Open: everything in `signoff/pending`: the block's static drop at the SRAMs, which needs a new
power grid at the west end and so a new floorplan and route; levels, until the block is
streamed with the signed-off tile and run again (the GDS in the build folder already is, but
that database has had no sign-off run); the block's clock skew (142.0 ps against 100) and the
tile's (80.6 ps against 80); and the flat timing's agreement with the tile models, which needs
models that carry the tile's clock tree with its derates.

A full rebuild (`make -j2 signoff`) on this machine takes about 50 minutes to the tile's global
route, 3.3 hours of the tile's detailed route with the block built beside it, then the tile's
two ECOs (2.7 and 2.1 hours), the block's two ECOs (1.8 and 1.5 hours), the views and both
sign-off runs (the tile's about 45 minutes on five cores, the block's 2.3 hours on ten, most of
it the deck). The tile's router peaked at 39.8 GB in its first route, so it needs the machine's
memory to itself or swap.

| target (specification) | limit | measured | run |
|---|---|---|---|
| tile bench latency, first beat in to last result beat out | at most 384 cycles | 345 (323 with a free result slot) | `signoff --only bench`, kf_tile, RTL 4b7343f |
| block candidate interval at saturation | at most 24 cycles | 14.81 | `signoff --only bench`, kf_block, `test=workload` |
| block latency at the sustained rate | at most 448 cycles | 360 | `signoff --only bench`, kf_block, `test=sustained` |
| coverage, lines and branches | at least 90% | tile 99.88% and 99.82%, block 99.91% and 99.86% | `signoff run`, both levels (runs/index.rst, TG and BH) |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30, 20 of 20 in control; block 26 of 30, 16 of 20 in control (25 of 30 in BH, before the scan_enable run and the slow-core register checks) | `signoff run`, both levels (TG, BH); block `--only mutants` since |
| clk_core 943 ps, tile | slack >= 0 at every corner | setup +6.7 ps at SS, hold +23.0 ps at SS, +15.2 ps at TT, +9.0 ps at FF | `signoff run` kf_tile (TG), flow 1408b1b |
| clk_core 943 ps, block | slack >= 0 at every corner | setup +31.4 ps at SS (`u_dispatcher.step[2]` into the constants SRAM, estimate), +196.1 ps at TT, +267.1 ps at FF; hold +36.2 ps at SS, +31.2 ps at TT, +14.4 ps at FF (func and shift), on the tile views of its first ECO | `signoff run` kf_block (BH), flow 1408b1b |
| tile cells | about 24,000 planned | 43,586 synthesized, 50,101 placed after the second ECO (2.1 times the plan) | `signoff run` kf_tile (TG); `make check-slvt-tile` |
| top cells | about 14,000 planned | 10,893 after the second ECO, besides 16 tiles and 5 SRAMs | `make check-slvt-block` on the BH database |
| whole block | about 398,000 placed | about 812,000 (16 x 50,101 + 10,893); the tiles are twice their planned size | from the two rows above |
| tile utilization, aspect | 58%, 1:2 | 57.5% at placement (64.2% after the first ECO's hold buffers), core 74.142 x 150.660 um (1:2.03) | `make check-tile-outline`; `signoff run` kf_tile (TG) |
| block aspect, channels | about 2.5:1, at most 10 um | 2.27:1 (749.95 x 330.48 um), 9.67 um between tiles, 8.64 um middle channel | `make check-block-outline` (BG database; the ECOs move no macro) |
| SLVT share | at most 25% of cells | tile 1.5% (743 of 50,101), block top 8.4% (913 of 10,893) | `make check-slvt-tile check-slvt-block` |
| tile clock insertion, skew | at most 350 ps, 80 ps | 287.2 ps and 80.6 ps at SS (miss by 0.6 ps), 177.9 ps and 52.3 ps at FF (skew with 5% derates at both ends); port skew 11.3 ps | `make check-clock-tile` on sign-off's extraction (TG); `signoff run` clocks |
| block clock latency, skew | at most 595 ps, 100 ps | insertion 574.8 ps at SS (within 595), 395.7 ps at FF; skew 142.0 ps at SS and 105.3 ps at FF with derates at both ends (miss: an SRAM clock pin earliest, the register behind the second ECO's clock buffer latest at SS) | `make check-clock-block` (BH) |
| static IR drop | 1% per level (2% in all) | tile 0.373% (VDD) and 0.336% (VSS) at 10.22 mW; block 2.72% (VDD) and 2.49% (VSS) at the SRAM `u_collector.u_beat0.u_macro`, 1.52% at the other top cells of the north-west corner, 0.70% at the tiles' supply pins (miss; estimates, the SRAMs' power resting on typical-only Liberty; the SRAM figures read again in BH, the others from BG) | `signoff run` ir, both levels (TG, BH), flow 1408b1b |
| DRC, LVS | no error beyond a stock block's | tile: deck clean outside the stock rules on 36 of 128 windows, lvs clean; block: lvs clean (metal traced to every pin; the SRAMs are black boxes, the tiles traced to their pins); the deck finds nothing outside the stock rules on 510 of 2,550 windows (the 2 M4.W.3 markers of run BG are gone) | `signoff run` drc and lvs, both levels (TG, BH) |
| flat timing against the tile models | within 10 ps on tile-to-tile and tile-to-top paths | miss: up to 68.6 ps apart at SS, flat worse than the models (29.5 ps on average on 7_eco), the tile's internal clock tree carrying OCV only in flat; flat slacks positive on all tile pins but the chains' first scan inputs timed in function mode (-326.3 ps hold); worst else +118.6 ps setup, +18.2 ps hold at SS; at FF up to 48.2 ps apart, worst else hold +20.9 ps | `make check-flat` on BH and TG |

N is 16. The locked 24-cycle interval is 384 / N, so only N = 16 meets it. The tile is now about
twice its planned cell count, mostly from the third multiplier per plane and the four-entry
smoother gain that the scattering fix needs (DR-21), and the design stays at 16 tiles.

## Known weaknesses

- The tile's clock skew, read with the 5% derates at both ends, is 80.6 ps at SS against the
  80 ps limit (the project's check fails by 0.6 ps). It read 80.1 ps before the first ECO and
  79.5 ps after it; neither ECO places clock cells, so the wires are what moves it.
- The tile's hold at FF is +9.0 ps, below the 10 ps margin that the first ECO's repair aimed
  at on its own estimate; flat timing inside a hardened block reads 4 to 6 ps worse.
- The block's first ECO was timed on the tile's views from before the tile's first ECO, and its
  second ECO and last sign-off on the views of the tile's first ECO (see State).
- Each ECO's detailed route visits the whole level in two or more passes, however few nets lack
  wires: the tile's second ECO took 2 h 7 min for three buffers, the block's 1 h 24 min for
  three nets, and both left a few hundred violations after the first pass that later passes
  cleared.
- Those passes also rewire nets that the ECO did not touch. After the block's second ECO the
  lower clock trunk's delay chain is 26 ps slower at SS (setup at SS fell from +52.2 to +31.4
  ps), and the tile's skew moved from 79.5 to 80.6 ps. Holding the untouched nets' wires as
  special wires while the changed nets are routed would keep them.
- The block's second ECO mended the far register's clock slew with a clock buffer of its own,
  which makes that register the latest sink at SS (574.8 ps); moving it to the nearest leaf
  of its tree would have kept the skew.
- Incremental global route takes up only nets whose connections change. The first block ECO's
  rerouting of the nets that the route left in a violation therefore kept their old guides,
  which is why the band net came back with the same short; the second ECO moves that net's
  guides below M6 itself.
- The rerouted reset-tree net, `rsttree_upper_1_net`, now runs about 86 um on M2 instead of
  M4, the router's choice; sign-off's slack and routing checks pass with it.
- The block's sign-off run read the tile's report from a copy of the tile's run on its first
  ECO (same GDS, netlist and RTL as the tile inside the block), since the tile's own run on its
  second ECO replaced it beside it.
- The flat-timing check times the chains' scan inputs in function mode from the block's
  `scan_in` ports (-326.4 ps hold at SS), paths that sign-off does not count there; its
  agreement limit also meets the tiles' derated clock trees, which the models do not carry.
- The block's clock check counts the SRAMs' clock pins with the registers; they are the
  earliest sinks (428.0 ps at SS), about 115 ps before the tiles' registers.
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
- Four block mutants survive (26 of 30, the bar): two multiplier internals that change no
  output (SAT checks of standalone copies of `kf_mac` and `kf_mac_add` show both equivalent;
  the tool's proof does not finish on the block), a covariance sign bit that no candidate can
  make negative, and the scan-only SE pin of one clock gate in tile 6. That pin only changes
  which register loads while `scan_en` is high, when the fit results are not defined, so the
  scan_enable run cannot tell it apart. The registers run repeats its checks with `clk_core`
  slower than `clk_apb`, which finds the APB request-word enable.
- The block bench's runs take about 38 s together, just under the 40 s that keeps the mutant
  and gate-level runs short. The scan_enable run is a second build, used by the coverage and
  mutant checks only.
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
| `make tile-eco`, `make kf_block-eco` | each level's last stages: the two ECOs on the routed database (the block's read back on the tile's final abstract) |
| `make checks` | the project's own checks on the latest databases: SLVT share, outlines, scan shift, clock trees, flat timing |
| `python3 model/test_kf_model.py` | model self-test |
| `python3 tests/gen_cases.py` | regenerate the bench vectors from the model |

Build output goes to `build/`, which is not committed.
