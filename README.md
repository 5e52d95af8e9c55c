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

<img src="runs/kf_block_route.png" alt="kf_block routed" width="600">

The picture is the block of run BK after its ECOs (runs/block_closure.rst, flow of commit
cdcea9b): sixteen tiles with their M6 bands open across both rows, and the top's logic, SRAMs and
pins at the west end.

## State

**Neither level is signed off on the current flow.** The last `SIGNOFF PASS` of the tile is
run TG (flow of commit 1408b1b), whose databases were lost with a build machine. The build
folder came back empty again, and both levels were built once more from the committed files on
a new build machine. This time the tile's global route did not repeat TH's (52,308 cells and
setup +9.1 ps at SS, against 52,904 and -1.2 ps; cause not found), so the runs are new: the
tile is run TJ (flow 85cc91f), the block run BN on TJ's global-route views
(runs/index.rst).

- TJ: detailed route to 0 violations in 17 passes; `6_final` setup +8.9 ps at SS, hold +6.1 ps
  at FF. Its first ECO (flow 85cc91f: markers matched to nets by their database names, and nets
  at markers in two rounds running routed in a second session of ten iterations) ended after six
  rounds with 4 markers at routed nets (12, 14, 8, 7, 5, 4), its second after three (9, 5, 0);
  every held wire unchanged, about 1,040 clock nets among them (runs/tile_clock_eco.rst). The
  ECO's reader had taken the escapes out of bracketed net names, so the earlier runs' counts
  (TI: 42, 17, 17, 12, 14) left out every marker at such nets.
- **TJ's sign-off: SIGNOFF FAIL, close to a pass.** The corner spacings of TH are gone (deck
  clean outside the stock rules on its 36 windows; routing check without corner spacing). Left:
  three M3 shorts of one net, `_02808_`, against VDD and VSS at the grid's via stacks (routing,
  and lvs, since they join VDD and VSS), and setup -3.9 ps at SS on 6 endpoints (slack), on a
  path from a free register into gated ones whose first net the first ECO routed round a via
  stack. Every other check passed. The drc row of `signoff/pending` is removed, as sign-off
  asked, and lvs and slack rows added; a partial run on the same databases then read drc PASS
  and the other three OPEN under their rows (a whole run was not repeated).
- TJ's tile clock check on sign-off's extraction: 78.1 ps at SS and 52.8 ps at FF against 80,
  insertion 308.0 ps: a pass, without the plan's margin (the first ECO's balance took its own
  measure from 55.0 to 32.9 ps; the leaf step found no leaf to trim).
- BN: routed with 2 router violations; `6_final` setup +49.9 ps at SS, hold -1.7 ps at FF before
  the ECOs. Its clock check before the ECOs reads 143.2 ps at SS; by sink, the tiles' registers
  alone span 140.1 ps, 85.4 ps of it the tile model's own early-to-late clock path and about
  42 ps the derates on the top's 250 to 304 ps to the tiles' pins (runs/block_closure.rst), so
  no balance of the top's sinks can pass the check. The block's ECOs wait for a signed-off tile.
- Next for the ECO route (fadcd4f, not yet run; TJ's ECOs run flow 85cc91f): ten router
  iterations in the first session of every round after the first and twenty in the second,
  held signal nets within 0.1 um of a repeated marker released, and a held clock net that the
  router changes held as special wiring with the session run again. A try with ten iterations
  in the first round too was stopped: there each iteration took 8 minutes over the router's
  1,338 markers, most of them false ones against special wiring. A trial of fadcd4f on TJ's
  `6_final` repeated TJ's first round exactly and left 7 markers after the second (TJ 14), in
  2,244 s against 1,047; it released 34 held nets near repeated markers and was stopped before
  its third round.

Closed or narrowed in the last landings:

- the tile's corner-spacing faults at ECO wires (TJ: none in sign-off's routing check or deck);
- the tile's clock check: 78.1 ps at SS against 80 on TJ (was 81.8 to 82.0 on TH), without the
  plan's margin;
- the ECO check's markers are matched to nets by their database names (85cc91f), and a
  second route session with more iterations ends most repeated shorts (TJ);
- the cause of the ECO route's corner-spacing faults (the router's check sees no corner against
  special wiring), and a check of each round's wires in the ECO's own database with the router's
  check, whose markers' nets are routed again (ec2ccec; narrowed, not ended);
- ECO routing touches only the nets that an ECO changes, in a session of its own with every
  other wire held (flow/common/eco_route.tcl); the tile's first ECO (553 nets) took 31 minutes
  where the old route had not finished in 80, and the record shows every held wire unchanged,
  1,034 clock nets among them. Its results are not yet clean (corner spacing, above).
- the block's static drop (the grid over the SRAMs and the west end), read by sign-off;
- the tile's clock tree rebalanced on its extraction: 101.4 ps to 81.8 ps at SS against 80
  (still open, see below), with the cause found: the clock port's net is routed 160 um round
  congestion where the tree's estimate has 78 um;
- a scan-out naming fault of the tile's ECO that sign-off's structure check found (two loops
  and two fighting drivers in the written netlist).

Open, each in `signoff/pending` with its figure and cause:

- both levels' sign-off on the current flow: TJ fails on three supply shorts of one ECO-routed
  net and -3.9 ps of setup (above), and the block's ECOs and sign-off wait for a signed-off
  tile;
- the block's clock tree: 115.7 ps at SS and 109.7 ps at FF against 100 on BL (121.0 and 111.1
  on BK), insertion 576.5 ps within 595; 143.2 ps on BN before its ECOs, and the tile model's
  own early-to-late span (85.4 ps) leaves the top too little of the limit;
- flat timing against the tile models (28.7 ps against 10 on BH); not run on TH and BK, whose
  sign-off runs did not pass.

Release 1.0 is not declared: it waits for sign-off runs of both levels on the current flow.

CI (`.ci/run`, `make test`) passed from a clean clone with an empty HOME at 85cc91f, f002ac0,
fa83093 and 6fb969e (8 minutes on an idle machine; 11 to 23 beside the tile's ECOs). CI does not run the
back-end flow or the checks' self-test.

## Targets and results

Every limit is the specification's (doc/plan.rst and signoff/*.limits.toml). Each figure names
the run that made it (runs/index.rst) and the commit of its flow. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile latency, first beat in to last result beat out | at most 384 cycles | 345 (323 with a free result slot) | TG bench, RTL 4b7343f |
| block candidate interval at saturation | at most 24 cycles | 14.81 | bench `test=workload`, 3ecfcf0 |
| block latency at the sustained rate | at most 448 cycles | 361 | bench `test=sustained`, 3ecfcf0 |
| coverage, lines and branches | at least 90% | tile 99.88% and 99.82%, block 99.9% and 99.9% | TG; block `--only coverage`, 3ecfcf0 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 20; block 26 and 16 | TG; block `--only mutants`, 3ecfcf0 |
| tile timing at 943 ps | slack >= 0 at every corner | setup +6.7 ps at SS, hold +9.0 ps at FF (TG, signed off); TJ after its ECOs: setup -3.9 ps at SS on 6 endpoints (miss), hold +10.0 ps at FF | TG, flow 1408b1b; TJ sign-off run, flow 85cc91f |
| block timing at 943 ps | slack >= 0 at every corner | setup +31.4 ps at SS, hold +14.4 ps at FF (func and shift) (BH); BK on TH's routed views: sign-off's slack check passed, flow figures +48.7 ps and +10.5 ps | BH, flow 1408b1b; BK, flow cdcea9b |
| tile die area | at most 11,700 um2 | 11,660.5 um2 | TG |
| block die area | at most 255,000 um2 | 247,844 um2 (749.95 x 330.48 um) | BH |
| tile cells | about 50,000 placed | 50,101 after the ECOs (TG); 52,904 after global route (TH) | TG; TH, 730ce0c |
| top cells | about 11,000 | 10,893 (BH); 11,407 after global route (BJ) | BH; BJ, 730ce0c |
| SLVT share | at most 25% of cells | tile 1.5%, block top 8.4% | TG, BH |
| tile clock insertion, skew | at most 350 ps, 80 ps | 308.0 ps, 78.1 ps at SS; 194.8 ps, 52.8 ps at FF | `make check-clock-tile` on TJ after its ECOs, sign-off's extraction, flow 85cc91f |
| block clock insertion, skew | at most 595 ps, 100 ps | 578.4 ps, 121.0 ps at SS (miss); 414.6 ps, 111.1 ps at FF (miss) | `checks/clock_tree.tcl` on BK after its ECOs, flow cdcea9b |
| static drop | tile 0.5%, block 1.5% | tile 0.378% (VDD) and 0.344% (VSS); block 0.65% (VDD) and 0.68% (VSS), estimates | TJ sign-off run, flow 85cc91f; BK sign-off run, flow cdcea9b |
| tile power on the workload | none | 10.22 mW at TT (TG); 10.62 mW (TJ) | TG; TJ |
| DRC, LVS | nothing beyond a stock block's | TG and BH clean outside the stock rules; TJ: deck clean outside the stock rules on 36 of 128 windows, 3 M3 shorts of one ECO-routed net against VDD and VSS in the routing check, which LVS reads as a VDD-to-VSS short (miss); TH (miss): 72 corner-spacing markers and 193 corner spacings at ECO wires; BK (miss): 494 corner-spacing markers, 2 M4.W.3 and 2 M5.S.2 on 510 of 2,550 windows; LVS passed on TH and BK | TG, BH; TJ, flow 85cc91f; TH, flow 32d924b; BK, flow cdcea9b |
| flat timing against the tile models | within 10 ps | 28.7 ps at SS with the derated models (miss; 68.6 ps before) | `make check-flat` on BH and TG2, 12e88cd |

The tile is about twice its first planned cell count (24,000), mostly from the third
multiplier per plane and the four-entry smoother gain that the scattering fix needs (DR-21). N
stays 16: two rows of eight give the block outline of about 2.5:1 and the 24-cycle interval
(384 / N), and twelve tiles in two rows of six would give about 1.8:1 (doc/plan.rst).

## Known weaknesses

- The tile's clock tree is balanced on estimated wires, and the clock port's net is routed
  round congestion, 160 um where the estimate has 78 um: the gated registers come about 30 ps
  after the free ones. The ECO's balance on the extraction brings the check to 78.1 ps against
  80 (TJ), without the plan's margin, and it leaves free registers about 58 ps after some gated
  ones, which is where TJ's setup miss lies.
- The block's clock check counts the SRAMs' clock pins with the registers. In BH they were the
  earliest sinks, about 115 ps ahead of the tiles' registers; the tree now aims them 60 ps later.
- The tile models carry the derates on their check arcs as a fixed correction a pin, measured
  from an input delay of 0; slews at the tile's inputs still differ from flat timing by up to
  about 14 ps.
- The ECO route holds every untouched wire in a session of its own, near ones as regular wires
  and the rest as special wiring, against which the router's check keeps no corner spacing; each
  round's wires are checked afterwards in the ECO's own database. The router still leaves shorts
  against the supply grid's via stacks within few iterations (three, on one net, in TJ),
  and its own count carries hundreds of false markers against the special wiring.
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
- The `scan_enable` run checks that not every fit comes back right while `scan_en` is high,
  which rests on the interface's statement that such fits are corrupted.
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
- The S floor of the fit arithmetic is no longer reached by any valid input since S became 22
  bits. It is tested on the reciprocal alone.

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
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF and Liberty of the tile; GDS, LEF, netlists, SPEF and SDC of the block |
| `make checks` | the project's own checks on the latest databases: SLVT share, outlines, scan shift, clock trees, flat timing, the hand-off LEFs |
| `python3 model/test_kf_model.py` | model self-test |
| `python3 tests/gen_cases.py` | regenerate the bench vectors from the model |

Build output goes to `build/`, which is not committed.
