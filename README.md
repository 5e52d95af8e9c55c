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

The picture is the block routed and filled by the committed flow on the tile's global-route
views (runs/block_clock_tree.rst, first run on the committed flow, flow of commit 802ec31).

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 4b7343f (the fit
engine with the scattering noise at the layer's radius), unless the row says otherwise. The
design is **not signed off**: no level has a complete `signoff run` yet, and every layout, timing
and deck check stays open in `signoff/pending`, with the block's mutant shortfall.

State of the back end (runs/tile_back.rst, third run; runs/block_clock_tree.rst, trial D):

- The tile has routed to the end once: the router cleared all 20,447 first-pass violations in
  nine passes (3 h 19 min on ten threads). The stage then stopped in its own band check, whose
  procedure the script did not source, before the database was written. That is fixed, the
  route now writes its database before any check, and the same route was started again. Fill,
  extraction, views, GDS and sign-off of the routed tile are therefore still open.
- Fill, the abstract, the view step and the GDS stream were tried on a copy of the tile's
  global-route database: fill needed the SLVT fillers (fixed); sign-off's structure,
  crossings, placement, grid and drc checks passed on that copy.
- The block now builds on the tile's global-route views (same abstract as the routed tile,
  Liberty with global-route parasitics) beside the tile's router, and is signed off on the
  routed tile's views. Trial D routed with no violation, read +66.1 ps at SS and -7.0 ps hold
  at FF after extraction, and passed sign-off's placement, grid, routing, antenna, lvs,
  corners, parasitics, electrical, sdc, constrained and exceptions checks on a copy. It showed
  three faults, now fixed: nets and cells of the placed clock buffers sharing names (Yosys
  refused the netlist), three unlisted crossing signals, and FF hold (hold margin now 35 ps).
  One clock pin's slew at TT (79 ps against 60) is not yet traced.
- The block on the committed flow (runs/block_clock_tree.rst, first run) reached global route
  at -11.0 ps at SS (the estimate that trial D read 64 ps slow) and +18.0 ps hold at FF. The
  router left one M6 short (untraced). After fill and the flow's own extraction, on the tile's
  global-route views: setup +52.0 ps at SS, hold -0.1 ps at FF on one APB input. Its GDS waits
  for the routed tile's layout.
- The tile's second route repeated the first pass for pass, ended with no violation, passed
  its band check (no M6 shape in the band among 3,837) and kept its database; fill and
  extraction had started when this was written, and its views, GDS and sign-off are open.

Closed: specification and review table (DR-01 to DR-22), reference model with a statistical test
from physics, RTL of both levels, both benches with directed runs for the review cases, unit
benches of the fit engine, the collector and the register port, coverage at both levels (in CI),
four-state reset check. CI (`make test`: model, unit benches, lock, design, bench, coverage and
mutants at both levels, the tile through global placement with the floorplan check and its bad
cases, early sign-off of both levels) passed from a clean clone with an empty HOME at commit
fe369df, with the block's mutant shortfall open through `signoff/pending`.

Open: the tile's fill, extraction, GDS and views; the block's GDS on them; the full sign-off of
each level; IR drop; flat timing; scan shift and clock tree checks on routed data; the block's
mutant bar (24 of 30 against 26, a listed miss); RTL freeze, which waits for the full pass.

A full rebuild (`make -j2 signoff`) on this machine takes about 50 minutes to the tile's global
route, 3.3 hours of the tile's detailed route with the block built beside it, then the tile's
views and both sign-off runs. The tile's router peaked at 39.8 GB in its last passes, so it
needs the machine's memory to itself or swap.

| target (specification) | limit | measured | run |
|---|---|---|---|
| tile bench latency, first beat in to last result beat out | at most 384 cycles | 345 (323 with a free result slot) | `signoff --only bench`, kf_tile, RTL 4b7343f |
| block candidate interval at saturation | at most 24 cycles | 14.81 | `signoff --only bench`, kf_block, `test=workload` |
| block latency at the sustained rate | at most 448 cycles | 360 | `signoff --only bench`, kf_block, `test=sustained` |
| coverage, lines and branches | at least 90% | tile 99.88% and 99.82%, block 99.91% and 99.86% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 of 30, 20 of 20 in control; block 24 of 30 (miss, see `signoff/pending`), 16 of 20 in control | `signoff --only mutants`; `signoff/pending` |
| clk_core 943 ps at SS, block | slack >= 0 | +52.0 ps after fill and the flow's extraction, hold -0.1 ps at FF, on the tile's global-route models (estimate, not sign-off) | runs/block_clock_tree.rst, first run on the committed flow (flow 802ec31) |
| clk_core 943 ps at SS, tile | slack >= 0 | +22.0 ps at placement, +7.3 ps after the clock tree, +7.2 ps after global route | runs/tile_place_scatter.rst, runs/tile_back.rst |
| hold at SS and FF, tile | slack >= 0 | +19.7 ps at SS, +4.5 ps at FF after global route | runs/tile_back.rst |
| tile cells | about 24,000 planned | 43,586 synthesized, 42,817 placed, 48,772 after clock tree and repair | runs/tile_place_scatter.rst, runs/tile_back.rst |
| top cells | about 14,000 planned | 10,899 after global route (hold margin 35 ps) | runs/block_clock_tree.rst, first run on the committed flow (flow 802ec31) |
| whole block | about 398,000 placed | about 791,000 (16 x 48,772 + 10,899) | from the two runs above |
| tile utilization, aspect | 58%, 1:2 | 57.52% at placement, core 74.142 x 150.660 um (1:2.03) | runs/tile_place_scatter.rst, S3 |
| block aspect, channels | about 2.5:1, at most 10 um | 2.27:1 (749.95 x 330.48 um), 9.67 um between tiles, 8.64 um middle channel | runs/block_clock_tree.rst, trial C |
| SLVT share | at most 25% of cells | tile 1.5% after global route (742 cells), block top 11% (trial) | stage figures |
| tile clock insertion, skew | at most 350 ps, 80 ps | mean 248.6 ps, skew 28.0 ps at SS (placement parasitics) | runs/tile_back.rst |
| block clock latency, skew | at most 595 ps, 100 ps | tile pins 291.6 ps, tiles' registers at about 523 ps at SS, top registers balanced to them (estimate: placement parasitics, tile model from its global route) | runs/block_clock_tree.rst |
| static IR drop | 1% per level (2% in all) | open | |
| DRC, LVS | no error beyond a stock block's | open | |

N is 16. The locked 24-cycle interval is 384 / N, so only N = 16 meets it. The tile is now about
twice its planned cell count, mostly from the third multiplier per plane and the four-entry
smoother gain that the scattering fix needs (DR-21), and the design stays at 16 tiles.

## Known weaknesses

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
| `runs/` | table of runs, run records, layout pictures |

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
| `python3 model/test_kf_model.py` | model self-test |
| `python3 tests/gen_cases.py` | regenerate the bench vectors from the model |

Build output goes to `build/`, which is not committed.
