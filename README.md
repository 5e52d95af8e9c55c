# Heilbronn-KF

Heilbronn-KF is the track Kalman fitter of the level-1 track-trigger processor, one block per
detector phi sector. It takes track candidates (seed parameters and up to six stubs) from the
track finder, fits each in an r-phi and an r-z plane, smooths the fit back to the first layer,
drops the worst stub once if its chi-square is over a programmed threshold, refits, and returns
the fitted parameters, total chi-square and hit mask in the order the candidates arrived.

The block, `kf_block`, is built in ASAP7 for 1.06 GHz (943 ps). It holds 16 identical hardened
fit tiles, `kf_tile`, in two rows of eight, with the candidate FIFO, dispatcher, collector,
registers and five SRAMs at its west end. Candidates travel to the tiles, and results back,
along registered chains rather than broadcast buses. The planned size is about 50,000 placed
cells a tile and about 11,000 at the top, about 810,000 in all.

<img src="runs/kf_block_bq_route.png" alt="kf_block routed" width="600">

The picture is the block of run BQ after its ECOs (flow of commit 1dc3ff2,
`flow/kf_block/route_picture.tcl`): sixteen tiles with their M6 bands open across both rows,
and the top's logic, SRAMs and pins at the west end.

## State

**Both levels of the flow at HEAD pass the sign-off command, built by `make -j2 signoff` from
an empty build folder (flow of commit 1dc3ff2): `SIGNOFF PASS kf_tile: 28 passed` on run TN and
`SIGNOFF PASS kf_block: 30 passed` on run BQ.** Tile: setup +2.1 ps at SS, hold +9.8 ps at FF,
static drop 0.407% (VDD) and 0.368% (VSS), 10.71 mW; block: setup +60.1 ps at SS, hold +10.4 ps
(the lowest of all corners), static drop 0.652% (VDD) and 0.679% (VSS) at an SRAM (estimates), 211.9 mW. The run
exits with 2 because one of the project's own checks fails, the block's clock tree (111.7 ps at
SS and 116.6 ps at FF against 100); every other own check passes (tile clock 250.0 ps and 70.2 ps
at SS against 350 and 80, flat timing within 4.4 ps, scan, SLVT, outlines, x-propagation, the
hand-off LEFs, the checks' self-tests). The block's clock tree stands in `signoff/pending` with figure and cause, so **the block is
not signed off against every target of the specification.** The bullets below are the earlier
sign-offs, TK and BN; rows of the table that name them are theirs. **Release 1.0 is commit 2314ee9** (doc/release.rst).

- TK is TJ's tile (flow 85cc91f through the first ECO, kept by its stamp) with two further
  ECOs (runs/tile_clock_eco.rst, run TK). The second (96d6bd9) routes again the nets at the
  markers that the first ECO left, which ended TJ's three M3 supply shorts (routing and lvs
  clean in sign-off), and may buffer in its setup repair. That repair timed nets at resized
  cells by the wire-load model, so its extraction read -5.9 ps at SS; the third ECO (c418f3d,
  `flow/kf_tile/eco3.tcl`) makes four LVT-to-SLVT swaps in the database, timed on the
  extraction with every wire kept, to +3.0 ps.
- TK's sign-off: `SIGNOFF PASS kf_tile: 27 passed`; setup +3.0 ps at SS, hold +10.0 ps at FF,
  static drop 0.378% (VDD) and 0.344% (VSS) against 0.5%, 10.62 mW on the workload; the deck
  ran on 36 of 128 windows. The project's tile checks pass: clock 308.0 ps and 78.1 ps at SS
  against 350 and 80 (no margin to the plan's 50 ps budget), SLVT 2.1%, outline, scan.
- BN: routed on TJ's global-route views (2 router violations), its ECOs on TK's routed views
  (14 nets routed again, 0 markers; setup +49.9 ps at SS, hold +11.7 ps at FF on its own
  extraction). Its sign-off: `SIGNOFF PASS kf_block: 29 passed`; setup +51.8 ps at SS, hold +11.3 ps at FF, static drop 0.652% (VDD) and 0.679% (VSS) against 1.5% at an SRAM (estimates), 210.8 mW, mutants 26 of 30 and 16 of 20; the deck ran on 510 of 2,550 windows. Two faults were mended on the way (runs/block_closure.rst, run
  BN): gate-level simulation failed from one random start on a beat during the power-up reset,
  which the bench took for a result (the bench now ignores beats during that reset, 8beccd1);
  and the deck read two M4.W.3 markers at the 48 nm end edges of a short double-width M4 jog of
  the reset tree, an even multiple of M4's minimum width. Such jogs (five on BN) are now drawn
  at M4's default width in the second ECO (bb0bf74), after patches that widened their ends broke
  M4's RECTONLY and wide-metal spacing rules (c0de6ed).
- The block's clock check on sign-off's extraction: 113.2 ps at SS and 111.9 ps at FF against
  100, insertion 566.0 ps (miss). The tiles' registers alone span 104.2 ps: 49.9 ps inside the
  tile and the rest the derates on the 245 to 299 ps to the tiles' pins, so it needs a tighter
  tile tree and a shorter trunk, which are rebuilds.
- Flat timing against the tile models: within 8.1 ps at SS and 4.1 ps at FF against 10
  (PASS; runs BN and TK, models of flow d366166). The tile's routed models are measured
  (`flow/kf_tile/view_tables.tcl`): each input's setup and hold as tables of the clock pin's
  and the input's slew with the sign-off derates, and each output with a longest and a shortest
  clock-to-output arc. The check compares both views without clock reconvergence credit, which
  sta's pin slacks misassign where paths of different launch clocks meet, and counts the port
  budgets from the top's registers in both views, as sign-off does. On the models of before,
  the same check reads 50.4 ps (runs/block_closure.rst).
- BN signed off again on those models (`SIGNOFF PASS kf_block: 29 passed`, flow d366166): the
  block's ECOs made on them give BN's netlist and DEF unchanged; setup +51.8 ps at SS, hold
  +11.8 ps at SS (+28.4 on the models of before, whose single clock-to-output arc hid the
  tiles' shortest paths) and +11.5 ps at FF; the bench's RTL runs take 27.8 s together.

**The tile's tree in SLVT.** Since 950e402 the tile's clock tree is built of SLVT buffers
(`flow/kf_tile/settings_backend.tcl`), so the tile of the flow at HEAD (TN) differs from TK from
its tree on. Before TN, that tile was routed as run TM (setup +1.1 ps at SS, hold +7.4 ps at FF
at `6_final`; tile clock check on its own extraction 256.7 ps and 79.5 ps at SS) with its block
BP routed on TM's global-route views (clock check 527.7 ps and 126.1 ps at SS on those views);
neither went through its ECOs. TN's sign-off extraction gives 250.0 ps and 70.2 ps at SS
against TK's 308.0 and 78.1, and BQ's 111.7 ps against BN's 113.2.

- Why: the block's clock check adds each sink's early and late derates, so every picosecond of
  insertion counts about 0.15 ps against its 100 ps. On the same placed tile, the SLVT tree
  came out about 31 ps shorter at SS than the LVT one by the tree's estimate (run TX), and at
  global route the tile had 50,104 cells with 5,518 hold buffers against 52,904 and 7,938
  (run TL, the LVT tree), setup +7.3 ps at SS against -1.2 ps, and the global-route models'
  clock tree path at SS 174.7 to 231.1 ps against 207.4 to 302.5 ps (runs/tile_clock_eco.rst).
  These are global-route figures; TM's routed ones are in the paragraph above. The SLVT
  buffers' leakage has not been measured (no power run on TM).
- The rebuild of the signed-off flow on this machine (run TL) did not repeat TK: its stages
  repeated TH's (52,904 cells at global route, setup -1.2 ps), and it was stopped in its first
  ECO, unsigned, to give the machine to TM.
- The ECO scripts now read wire shapes through one helper (`wire_shapes` in
  `flow/common/wire_types.tcl`) and the router's reports through `read_markers` on both levels
  (a4243cc); on the block's routed database of this rebuild the old and new readers agreed on
  all 13,064 routed nets, and TL's first ECO ran two rounds with them.

`make -j2 signoff` from an empty build folder no longer stops at the block's clock-tree stage
(`build/kf_tile/views_grt/kf_tile_FF.lib is missing`): the block's clock-tree, global-route,
detailed-route and final stages wait for the tile's global-route abstract and both its models
(13ecbcf), and a stamp with a missing input fails with the file's name. `make make-order` (part
of `make test`) dry-runs, from an empty folder, the targets that `make signoff` builds before
its sign-off runs and the hand-off, and fails on any build product that a stamp hashes before it
is made; it passes on 28 stamps and refuses the Makefile without the wait.

`runs/signoff.csv` holds TN's and BQ's figures (`signoff run --record`; the block's with
`--only`, check by check); the table below gives TN's and BQ's where a row names them. The full `make -j2 signoff`
from an empty build folder (tile run TN, block run BQ; runs/index.rst, runs/tile_clock_eco.rst)
has reached every stage, and three faults on the way were mended; it takes over ten hours on this
machine, about five of them in the tile's ECOs. Run again on the same build folder, it goes on
from the first stage whose stamp or database is missing or out of date.

- The tile's second ECO ends after six route rounds with six markers at one slew net, one of
  them a corner spacing against a held net, and the tile's sign-off failed routing on it
  (`SIGNOFF FAIL kf_tile: 26 passed; failed: routing`, setup +2.1 ps at SS, hold +9.8 ps at FF).
  The third ECO now routes again the smaller net of each such two-net marker, with the other and
  every held net near it held as regular wires so the router sees their corners (f8f13c4): one
  round, 0 markers at routed nets. Five markers inside the slew net's own wire (a 33 nm M3 jog
  between stacked vias, which the router draws the same way each time) are kept and named in
  its log; the tile's sign-off did not report them.
- That third ECO extracted before writing its database, and the extractor re-encodes every wire:
  five M2 patches went missing from the GDS (sign-off lvs). It now extracts a copy in a session of
  its own (1dc3ff2).
- A trial sign-off of the block on the tile's views of before (BQ) failed drc on the tile's
  corner spacing (in two tiles) and on M5.W.3 at both ends of a short double-width M5 jog of the
  reset tree; the block's second ECO now draws such M5 jogs at the default width, as it did M4's
  (54c4460). It also failed levels (the tile's run had failed) and record (`runs/signoff.csv`
  holds BN's figures); every other check passed, setup +60.1 ps, hold +10.4 ps. The block clock
  check on that trial's extraction reads 111.5 ps at SS and 116.4 ps at FF against 100 (miss).
- `make -j2 signoff` on the flow of 1dc3ff2, on the same build folder, rebuilt the tile's third
  ECO and views and the block's ECOs and GDS (setup +60.3 ps at SS, hold +10.4 ps at FF on the
  ECO's extraction) and passed both sign-off runs; the block's deck ran on 510 of 2,550
  windows, mutants 26 of 30 and 16 of 20. Its log ends `make: *** [Makefile:48: signoff] Error
  1` from the block clock check alone. runs/kf_tile_tn_final.png is TN's layout.

Open, in `signoff/pending` with its figure, cause and four attempts: the block's clock tree
(above). Next: the block's clock tree. Not done: chains stitched after the tree in
clock-leaf order; the tile's hold buffers are counted by stage in runs/tile_clock_eco.rst
(7,479 of 52,367 cells on TK).

Release runs, `signoff run --release` from a clean checkout of 2314ee9 on the same build folder: `SIGNOFF PASS kf_tile: 28 passed` (record included) and `SIGNOFF PASS kf_block: 30 passed; not applicable: frozen, antenna, rebuilt, faults`. In that release the block's clock tree and flat timing failed; flat timing has passed since flow d366166, which came after it.

CI (`.ci/run`, `make test`) passed from a clean clone with an empty HOME at 96d6bd9, 8121c04, 2314ee9, aac4f4b, cba7b69 (454 s) and eddedf3 (about 10 minutes beside the tile's ECO) and 2882230 (625 s beside the tile's router;
the build-order check passed and its self-test refused the broken Makefile), 551ff40 (about 8
minutes) and 638fdb2 (about 7 minutes).

## Targets and results

Every limit is the specification's (doc/plan.rst and signoff/*.limits.toml). Each figure names
the run that made it (runs/index.rst) and the commit of its flow. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile latency, first beat in to last result beat out | at most 384 cycles | 345 at most (205 to 345, mean 287 on the workload) | TK sign-off bench, c418f3d |
| block candidate interval at saturation | at most 24 cycles | 14.81 | BN sign-off bench `test=workload`, 8beccd1 |
| block latency at the sustained rate | at most 448 cycles | 361 | BN sign-off bench `test=sustained`, 8beccd1 |
| coverage, lines and branches | at least 90% | tile 99.88% and 99.82%, block 99.91% and 99.86% | TK, c418f3d; BN, 8beccd1 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 20; block 26 and 16 | TK; BN |
| tile timing at 943 ps | slack >= 0 at every corner | setup +2.1 ps at SS, hold +9.8 ps at FF (func and shift) | TN sign-off, 1dc3ff2 |
| block timing at 943 ps | slack >= 0 at every corner | setup +60.1 ps at SS, hold +10.4 ps, the lowest of all corners (func and shift) | BQ sign-off on TN's table models, 1dc3ff2 |
| tile die area | at most 11,700 um2 | 11,660.5 um2 (76.302 x 152.820 um) | TK |
| block die area | at most 255,000 um2 | 247,844 um2 (749.952 x 330.480 um) | BN |
| tile cells | about 50,000 placed | 52,367 | TK |
| top cells | about 11,000 | 10,793 | BN |
| SLVT share | at most 25% of cells | tile 3.3%, block top 9.0% | `make checks` on TN and BQ, 1dc3ff2 |
| tile clock insertion, skew | at most 350 ps, 80 ps | 250.0 ps, 70.2 ps at SS; 162.0 ps, 45.1 ps at FF | `make check-clock-tile` on TN, sign-off's extraction, 1dc3ff2 |
| block clock insertion, skew | at most 595 ps, 100 ps | 510.5 ps, 111.7 ps at SS (miss); 381.3 ps, 116.6 ps at FF (miss) | `make check-clock-block` on BQ, sign-off's extraction, 1dc3ff2 |
| static drop | tile 0.5%, block 1.5% | tile 0.407% (VDD) and 0.368% (VSS); block 0.652% (VDD) and 0.679% (VSS) at the SRAM `u_collector.u_beat0.u_macro`, estimates | TN sign-off; BQ sign-off, 1dc3ff2 |
| power on the workload, TT | none | tile 10.71 mW; block 211.9 mW (SRAMs estimates) | TN; BQ, 1dc3ff2 |
| DRC, LVS | nothing beyond a stock block's | tile: deck clean outside the stock rules on 36 of 128 windows; block: on 510 of 2,550 windows; LVS and routing clean on both | TN and BQ sign-off, 1dc3ff2 |
| flat timing against the tile models | within 10 ps | 4.4 ps at SS, 3.3 ps at FF | `checks/flat_timing.tcl` on BQ and TN, 1dc3ff2 |

The tile is about twice its first planned cell count (24,000), mostly from the third
multiplier per plane and the four-entry smoother gain that the scattering fix needs (DR-21). N
stays 16: two rows of eight give the block outline of about 2.5:1 and the 24-cycle interval
(384 / N), and twelve tiles in two rows of six would give about 1.8:1 (doc/plan.rst).

## Known weaknesses

- The tile's clock tree is balanced on estimated wires, and the clock port's net is routed
  round congestion, 160 um where the estimate has 78 um: the gated registers come about 30 ps
  after the free ones. The ECO's balance on the extraction brings the check to 78.1 ps against
  80 (TJ, TK), without the plan's margin, and it leaves free registers about 57 ps after some
  gated ones; TK's setup path there has +3.0 ps, after four SLVT swaps.
- The tile's setup margin at SS is 3.0 ps (TK). The second ECO's setup repair times the nets at
  resized cells by the wire-load model, so its own figures are optimistic; the third ECO mends
  that on the extraction but only by threshold swaps.
- The block's clock check counts the SRAMs' clock pins with the registers; they are the
  earliest sinks at SS (452.7 ps early on BN) and rest on the typical-only SRAM model.
- The flat-timing check compares the views without clock reconvergence credit, so its slacks
  are not sign-off's (tile-to-top hold at SS reads -6.7 ps flat and -4.1 ps on the models, where
  sign-off reads +11.8 ps), and it cannot show the credit that a model lacks on a path that
  leaves a tile and comes back into it (about 24 ps at SS on the scan hop from `scan_out[0]` to
  `scan_in[1]` of one tile, pessimistic on the models).
- The tile models' tables span clock slews of 5 to 60 ps and input slews of 5 to 400 ps. At
  loads under 3 fF, sta's effective-capacitance delay reads an output's delay as flat, up to
  21.7 ps above `write_timing_model`'s own figure (`cand_out_data[8]`); the models take sta's.
- The block's short double-width M4 jogs of the trunk and reset tree (five on BN) are drawn at
  M4's default width by the second ECO, which keeps the deck's even-width rule; the rule's
  double width on M4 (`flow/kf_block/cts.tcl`) can make such jogs on any rebuild.
- The ECO route holds every untouched wire in a session of its own, near ones as regular wires
  and the rest as special wiring, against which the router's check keeps no corner spacing; each
  round's wires are checked afterwards in the ECO's own database. The router still leaves shorts
  against the supply grid's via stacks within few iterations; the second ECO routes again the
  nets at the first ECO's leftover markers, and the router's own count carries hundreds of false
  markers against the special wiring.
- `make -n signoff` is not a dry run of sign-off: its recipe calls `$(MAKE)` for the project
  checks in the same shell line as the two `signoff run` commands, and make runs a line that
  calls `$(MAKE)` even with `-n`, so both sign-off runs start. `make make-order` therefore
  dry-runs the sign-off target's prerequisites and the hand-off rather than `signoff` itself.
- The tile's third ECO keeps five router markers inside one net's own wire (run TN,
  `eco2_slew_net_213917`: a 33 nm M3 jog between a V2 and a V3, under the end-of-line rule),
  which the router drew the same way in every round; sign-off's routing check on TN did not
  report them, whether the deck does was not looked for, and they are named in the ECO's log.
- The tile's third ECO widens the route session's near-net test by wrapping
  `eco_route_session` in its own script (held nets inside a routed net's pin box grown by 2 um
  are regular wires), rather than in `flow/common/wire_types.tcl` and `eco_route.tcl`, which the
  first two ECOs' stamps hash; the two tests stand apart until those ECOs are rerun. Its log
  prints the second ECO's marker boxes a thousand times too large, since `read_markers` scales
  micrometres and that report is in database units; only the names are used.
- The ECO route's test for near held nets (`near_box` in `flow/common/eco_route.tcl`) is written
  once, in the route session; the mend of fadcd4f that released held neighbours of repeated
  markers was withdrawn for its route time.
- The ECO route's check of the held wires compares raw wire encodings; a wire
  encoded anew with the same geometry would count as changed.
- The tile's hold repair at global route cannot reach the 10 ps margin on a few scan inputs
  (-20.3 ps in the first round, met in the second).
- Two tile mutants survive, within the bar. One inverts the case that sets the refit's first
  layer and changes only the latency, which the ports cannot tell from the specification.
- Four block mutants survive (26 of 30, the bar): two multiplier internals that change no output
  (SAT checks of standalone copies of `kf_mac` and `kf_mac_add` show both equivalent; the tool's
  proof does not finish on the block), a covariance sign bit that no candidate can make
  negative, and the scan-only SE pin of one clock gate in tile 6, which changes only which
  register loads while `scan_en` is high, when results are not defined.
- The `scan_enable` run is on the RTL, where `scan_en` opens only the clock gates. It checks that
  not every fit comes back right while `scan_en` is high, which rests on the interface's statement
  that such fits are corrupted, and that the register port and the constants RAM still work then,
  which holds for the RTL only: in the scan-inserted block every flop but the synchronizers'
  shifts, and the interface leaves the port, the registers and the RAM undefined.
- One reorder-buffer write per macro per cycle is not visible at the ports, and no committed test
  checks it.
- The four-state reset check has no negative case at the tile: a control flop without reset there
  heals itself in simulation or stays behind a low valid.
- The collector relies on the register files holding their read data while `ren_in` is low. The
  simulation models do, and the kit's Liberty says nothing either way.
- The collector relies on both result chains keeping the same two-cycle slot grid, which the
  common release from reset gives and no logic checks.
- The multiplier takes a product's upper bits from the unshifted sum, which is right only because
  every raw product in the schedule has a shift of 0.
- A missing stub's scattering is placed at the last radius before it, which overestimates its
  noise at later layers on purpose.
- Legal frames can reach the S floor of the fit arithmetic (in the reference model, a refit of
  a frame with layer 4's stub missing gives S = -3659, clamped to 16), and the project's own
  tests reach it on the reciprocal alone.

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
| `make make-order` | the build-order check: a dry run from an empty folder in which every build product that a stage's stamp hashes is made before it, and its refusal of a Makefile without the block's wait for the tile's views |
| `make tile-eco`, `make kf_block-eco` | each level's last stages: the ECOs on the routed database (three on the tile, the last of threshold swaps only; two on the block, read back on the tile's final abstract) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF and Liberty of the tile; GDS, LEF, netlists, SPEF and SDC of the block |
| `make checks` | the project's own checks on the latest databases: SLVT share, outlines, scan shift, clock trees, flat timing, the hand-off LEFs |
| `python3 model/test_kf_model.py` | model self-test |
| `python3 tests/gen_cases.py` | regenerate the bench vectors from the model |

Build output goes to `build/`, which is not committed.
