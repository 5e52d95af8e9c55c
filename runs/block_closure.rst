Closure of both levels
======================

These runs follow the block's sign-off run BH (SIGNOFF OPEN on mutants, ir and levels) and the
three project checks that failed with it: the block's clock tree (142.0 ps of skew at SS against
100), the tile's clock tree (80.6 ps against 80) and flat timing against the tile models (68.6 ps
apart against 10).

Power grid at the west end
--------------------------

BH's static drop was 2.72% on VDD at ``u_collector.u_beat0.u_macro``, one of the 64x64 register
files at the west edge, with two 0.12 um M5 straps and one M7 strap reaching it, and 1.52% at the
top cells in the north-west corner of the control region. The grid was redesigned on BH's routed
database: a script stripped the VDD and VSS special wires and pins, built a candidate grid, and ran
sign-off's static drop analysis with BH's instance powers (the baseline read 2.72% again). Four
candidates were run. The committed one (D, ``flow/kf_block/pdn.tcl``) has:

- a grid of its own over each SRAM, landing on its supply pins: M5 at a 1.08 um pitch (0.12 um
  wide), M6 at 2.16 um (0.288 um), M7 at 5.44 um (0.544 um), joined M4 to M5 to M6 to M7 to M8;
- ten more M5 straps and five more M7 straps over the west end, offset from the block grid;
- M8 and M9 stripes at a 10.8 um pitch, out to the west edge.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - worst instance
   * - BH as routed
     - 2.72%
     - 2.49%
     - ``u_collector.u_beat0.u_macro``
   * - A
     - 1.27%
     - not read
     - ``clksram_6``, north-west corner
   * - B
     - 0.58%
     - 0.56%
     - not kept
   * - C
     - 1.01%
     - 0.99%
     - not kept
   * - D (committed)
     - 0.65%
     - 0.68%
     - ``u_collector.u_beat0.u_macro``

The limit is the specification's 1.5% share for the block. The candidates' scripts were scratch
files and are not kept, and the reason for taking D over B was not written down at the time. On
the first placement with grid D (global route of run BI, BH's powers) the drop read 0.65%. The
SRAMs' power rests on typical-only Liberty, so every figure here is an estimate. The drop map
pictures of that day were lost with the build machine; the new run's map is below once it has
been read.

West column congestion
----------------------

The west column carries both ports, five SRAMs and the control logic. The global route's
congestion map of run BI (``gui::dump_heatmap Routing``) reads a mean usage of 64.5% west of
57 um, 83.3% at the 90th percentile, and no bin over 100%. The west end was not widened.

Block clock tree
----------------

Two changes went into ``flow/kf_block/cts.tcl``:

- A chain register joins its row's clock group only if it is placed in that row's half. In BH a
  few lower-row chain flops placed in the upper half hung on the upper tree.
- The SRAMs' group aims 60 ps later than the registers (``sram_lead``). In BH the routed SRAM
  clock pins arrived about 63 ps earlier than the tree builder's estimate, and they were the
  earliest sinks of the skew check.

On run BI the tree's own estimate placed the SRAM pins at 576.8 to 609.2 ps at SS, with 205
registers on the upper tree, 477 on the lower and 45 delay buffers. Global route had no overflow,
setup +11.2 ps at SS and hold +22.0 ps at FF after 80 hold buffers. BI's detailed route was cut
off when the build machine was shut down, and the machine was replaced.

ECO routing with fixed wires
----------------------------

Each ECO's detailed route used to visit the whole level and rewire nets that it had not been asked
to touch. ``flow/common/wire_types.tcl`` now sets every routed wire that the ECO kept to FIXED
before the router runs, records a signature of each (its raw opcodes and points), and after the
route sets them back to ROUTED and compares. Any change is an error. With no cleared net the
router is not run.

The procedure was tried on the stock ``gcd`` design of the flow scripts, with ten nets cleared:
421 nets fixed (6 of them clock nets), all 421 unchanged after the route, the 10 cleared nets
routed and no violation left. The same ten nets routed without fixing changed 6 of the 421 kept
wires, which is also the check seen to fail. On a tile-sized database the route with fixed wires
was not faster (pin access about 12 minutes at four threads, the first iteration about 10% in 7
minutes); the gain is in the untouched wires, not in run time.

Tile models with the derates
----------------------------

``write_timing_model`` ignores ``set_timing_derate``: the Liberty written with no derate and with
0.95 and 1.05 was the same. ``flow/kf_tile/view_derates.tcl`` therefore measures each input's
setup and hold slack from an input delay of 0, with and without the sign-off derates, and adds the
difference to that input's check tables. The largest corrections are 21.8 and 22.1 ps at SS, 15.8
and 16.2 ps at TT and 12.6 and 12.9 ps at FF, on 135 inputs (540 tables). The tile's views were
written again on the signed-off database and its sign-off run again: ``SIGNOFF PASS kf_tile: 27
passed``, setup +6.7 ps at SS, hold +9.0 ps at FF, 11,660 um2, 10.219 mW.

Flat timing on BH with the derated models read at most 28.7 ps apart at SS (68.6 ps before),
tile-to-tile setup 494.9 ps flat against 509.5 ps on the models. The rest of the difference
appears to come from slews: at ``cand_in_data[40]`` the flat setup arc reads 15.2 ps at the
nominal corner and the model's 1.6 ps. The scan inputs are now timed in shift mode
(``constraints/kf_block_shift.sdc``), and the check reads its constraints with the clock tree
declared built, so that port budgets count from the propagated clock rather than the ideal edge;
the run with that fix was cut off with the machine.

Rebuild on a new machine
------------------------

The build machine was replaced, and the build folder came back empty, so both levels were built
again from the committed files. Rebuilding the tile with the old flow would have taken about
7.5 hours before the block could take its views (3.3 h of detailed route, then 2.7 h and 2.1 h
of ECO routing), so the tile's flow was changed where the earlier records show the time going.

Tile, run TH0 (stopped at global route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is now repaired to the 10 ps margin from the clock tree on (``hold_margin`` in
``flow/kf_tile/settings_backend.tcl``), instead of 5 ps there and 10 ps first in the routed
tile's ECO, where 1,323 hold buffers had cost 2 h 40 min of routing. The clock tree::

  cts: 4710 registers behind 130 clock gates
  cts: SS clock arrival 215.1 to 261.5 ps, mean 242.6 ps, skew 46.4 ps over 5926 registers
  cts: 38 clock gates delayed by one BUFx4_ASAP7_75t_L, 27.1 ps at SS
  trim: SS clock arrival 235.6 to 263.6 ps, mean 248.6 ps, skew 28.0 ps over 5926 registers
  [INFO RSZ-0032] Inserted 5460 hold buffers.

After the tree: 49,815 cells, 63.94%, setup +6.8 ps at SS, hold +7.6 ps at FF (TG's lineage:
2,557 hold buffers, +7.3 ps). Global route then repaired setup from -119.9 ps (915 endpoints)
to +9.8 ps, added 627 hold buffers, and legalized them::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 627 hold buffers.
  original HPWL          227099.1 u
  legalized HPWL         233781.9 u
  delta HPWL                    3 %

The stage ended at setup -21.1 ps at SS (TNS -261.9 ps) and hold -20.4 ps at FF, with 52,784
cells at 66.07%. The worst setup path runs through a placement buffer (``place7133``, BUFx2,
118 ps into nine loads) that the legalization's longer wires had slowed. The detailed route was
stopped after one minute.

Tile, run TH
~~~~~~~~~~~~

``flow/kf_tile/global_route.tcl`` now repairs setup and hold a second time, after the first
round's hold buffers are legalized and the changed nets routed again. The second round resized
52 cells, added 22 buffers and 38 hold buffers, and moved the wire length by less than 1%:

.. list-table::
   :header-rows: 1

   * - after global route
     - TG's lineage (margin 5)
     - TH0 (one round)
     - TH (two rounds)
   * - cells
     - 48,772
     - 52,784
     - 52,904
   * - utilization
     - 63.35%
     - 66.07%
     - 66.16%
   * - setup at SS
     - +7.2 ps
     - -21.1 ps
     - -1.2 ps (one endpoint)
   * - hold at FF
     - +4.5 ps
     - -20.4 ps
     - +6.5 ps

The remaining 1.2 ps goes to the first ECO, which now also repairs setup, by threshold swaps and
sizing only, so that no net gains a buffer. Both tile ECOs now route only the nets they cleared,
with every other wire fixed and checked unchanged after the route (ECO routing with fixed wires,
above). Detailed route, ten threads: 22,115 violations after the first pass (TG's lineage
20,447).

Block, run BJ
~~~~~~~~~~~~~

The block was built on TH's global-route views beside the tile's detailed route, five threads to
global route and seven for detailed route. Floorplan to global route took 26 minutes. The tree
placed the SRAMs' clock pins at 598.4 to 630.7 ps at SS on its own estimate, 60 ps later than
the registers by design. Global route: no overflow, 11,407 top cells at 77.91% of the core
(tiles and SRAMs included), setup -0.7 ps at SS on one input path (``cand_last`` through three
hold buffers and a BUFx2 into seven loads, to ``u_fifo.beat_index[1]``), hold +26.2 ps at FF.
The first ECO's setup repair, on the routed tile's views, takes that path.

Tile detailed route and clock tree (TH)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ten threads: 22,115, 6,694, 6,040, 458, 69, 31, 28, 28 violations and then 0 after the ninth
pass, 13:09 to about 15:00 by the clock (TG's lineage took 3 h 19 min). After fill and
extraction (``6_final``): setup -2.0 ps at SS, hold +26.1 ps at SS and +6.1 ps at FF.

The clock check on ``6_final`` with its own extraction::

  CLOCK_TREE FAIL kf_tile: SS insertion 319.0 ps (limit 350), skew 101.4 ps (limit 80), 5926 sinks, 1373 buffers, SPEF
  CLOCK_TREE PASS kf_tile: FF insertion 201.0 ps (limit 350), skew 71.7 ps (limit 80), 5926 sinks, 1373 buffers, SPEF

TG read 80.1 ps at this stage. To find where the routed tree leaves the tree builder's estimate,
each register's clock arrival at SS (late derate) was read twice on ``6_final``: with the
estimate that ``flow/kf_tile/cts.tcl`` balances on (placement, clock wires at M5's RC) and with
the extraction. A scratch script, not kept::

  diag: 5926 pins; estimate 255.6..288.5 (skew 32.9), extracted 251.8..319.0 (skew 67.2)

The change is not spread evenly. Registers behind clock gates arrive about 35 ps later than
estimated (``u_rphi.u_gain_outer.g_entry[2]`` +35.2 ps on average over 40 registers, the other
gain entries, ``u_g00``, ``u_recip.u_newton`` and ``u_f0`` +34 ps), while registers on the
ungated leaves arrive about 12 ps earlier (``u_rphi.u_mac0`` -12.3 ps over 95). One capture path,
estimate then extraction, shows where::

  clk_core (in)                 31.2 -> 44.3 ps
  clkbuf_leaf_30_clk_core/Y     35.7 -> 50.5 ps   (6.5 fF either way)
  ICG, gated root and leaf      68.5 -> 68.9 ps

The input wire to the root buffer and the leaf nets that feed the clock gates are slower routed
than at M5's resistance, and the gates' own subtrees are as estimated. The trim step delays
whole gated branches by a BUFx4 on the same estimate, so it cannot see this. The mend is to
balance the gated branches again on global-route parasitics, which follow each net's layers,
before detailed route. That needs the tile's tree and everything after it built again, and was
not started in this session.

Block detailed route and clock tree (BJ)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven threads, 13:37 to 15:00: 6,694 violations after the first pass, 105 after the fourth,
then 3 to 5 until the 64th, three M6 shorts at the west end left for the ECO's reroute. After
fill and extraction (``6_final``, TH's global-route views): setup +55.2 ps at SS, hold -3.4 ps at
FF.

The clock check on ``6_final`` with its own extraction and TH's global-route models::

  CLOCK_TREE FAIL kf_block: SS insertion 645.9 ps (limit 595), skew 187.8 ps (limit 100), 1141 sinks, 371 buffers, SPEF
  CLOCK_TREE FAIL kf_block: FF insertion 444.6 ps (limit 595), skew 135.0 ps (limit 100), 1141 sinks, 371 buffers, SPEF

The latest sink is now an SRAM (``u_constants.u_macro/clk``, 645.9 ps late-derated, about
615 ps before the derate). The tree's estimate for the SRAMs was 598.4 to 630.7 ps, so this time
they routed where estimated, and the 60 ps lead taken from BH put them after everything else.
BH's early SRAM pins were therefore not a property of the SRAMs' chain. The lead goes back to 0
in the next build of the block's tree.

The earliest sink is a tile register: ``g_tile[15]``'s clock pin at 250.7 ps plus the model's
minimum internal latency, 207.4 ps. The models of global route give the tile's internal tree as
207.4 ps (``min_clock_tree_path``) to 302.5 ps (``max_clock_tree_path``) at SS. With the 5%
derates at both ends over about 540 ps of insertion, 54 ps of the block's 100 ps goes to the
derates alone, so the block's skew cannot close while the tile's own tree spreads over more
than about 30 ps. The tile's tree is the first mend for both checks.

Tile ECO on TH: stopped by pin access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO on ``6_final`` buffered both scan outputs, added 2 slew buffers and 39 hold
buffers, swapped one cell's threshold for setup (-2.0 ps), and cleared 90 nets::

  eco: 44 new or resized cells, 47 nets rerouted
  eco: 90 nets to route
  eco: 52529 routed nets fixed for the detailed route, 1039 of them clock nets
  [ERROR DRT-1231] Pin u_fit.u_rz.u_predicted.g_entry\[2\].u_entry.q\[6\]$_DFF_P_/SE does not have access point

The pin is on a flop that the ECO did not move or resize. Its scan enable net (``net7799``, 30
pins) was cleared because a hold buffer went onto it. On ``6_final`` that pin has one stored
access point. Three attempts ended on the same error eight minutes into the route:

- every kept wire fixed, as designed;
- every net with a wire segment within 1 um of a cleared net's cells left free (6,763 nets),
  clock nets of those cells included;
- the same with ``pin_access`` run again before the route.

Two more trials on scratch copies narrowed it down:

- ``6_final`` itself, with only its fillers removed and no ECO edit, stops on the same pin. The
  router's own pin access on a routed level finds no access point there, although the database
  holds one.
- With that pin's net (``net7799``) cleared first, the same route passes pin access and routes.

``route_cleared_nets`` now catches DRT-1231, clears the wire of the net on the named pin, takes
it out of the fixed set and starts the route again, at most ten times, and lists the nets it
cleared this way. With that, the ECO cleared ``net7799`` once and went on routing. The variants
with free neighbours and with ``pin_access`` first were not kept.

The route with every kept wire fixed then went from 104 violations after its first pass to 4
after the fourth and 3 after the sixth, at about 2.5 minutes a pass, with nothing left to move
but the new wires. It was stopped there, since it would have ground on to the 64th pass.
``route_cleared_nets`` now routes in two steps: twelve passes with every kept wire fixed, then,
if violations remain, the nets named in the router's report and every net with a wire within
about a micron of a violation are set free (clock nets included, and counted) and the route goes
on to the caller's pass count. Only the wires that stayed fixed are compared afterwards. On BJ's
routed block and its report of three violations this selects 322 nets in 5 s. The tile's ECO was
started again with it. Its first step ended at 3 violations after twelve passes, the second set
557 nets free (30 of them clock nets) and was 80% through its first pass, at 5 violations, when
the session ended. Whether it clears them, and which of the free wires it moves, is not known.

Block, run BK
~~~~~~~~~~~~~

BJ's tree was built again with the SRAMs' lead at 0 (``flow/kf_block/cts.tcl``), on the same
placement and TH's global-route views. The tree's estimate now puts the SRAM pins at 533.9 to
566.2 ps at SS, against about 553.6 ps for the tiles' registers. Global route: 10,747 top cells,
setup +2.8 ps at SS, hold +30.5 ps at FF, no overflow. Its detailed route was still running at
the end of the session.

BK's detailed route (seven threads) ran 1 h 14 min to 1 violation, a short on M6 between
``_3701_`` and a tile's obstruction. ``6_final`` on the global-route views: setup +48.7 ps at
SS, hold -0.9 ps at FF. Both ECOs then ran on TH's routed views (``views/``, from the tile's
second ECO), with the ECO route in a session of its own (``runs/tile_clock_eco.rst``):

.. code-block:: text

   eco: rerouting _3701_, left in a violation by the detailed route
   eco: 11 nets to route, 13056 routed nets held (304 clock nets)
   eco: route session took 109 s
   eco: round 1, 11 nets, 12 iterations: 11 routed, 0 violations
   eco2: 0 clock nets with a register clock pin above 50 ps
   eco2: no net to route, detailed route skipped

ECO extraction: setup +48.7 ps at SS, hold +10.5 ps at FF, both with the routed tile's views.

The project's clock check on the second ECO's database with its own extraction: SS insertion
578.4 ps (limit 595), skew 121.0 ps (limit 100, FAIL); FF 414.6 ps and 111.1 ps (FAIL). The
earliest sink is an SRAM clock pin (``u_fifo.u_odd.u_macro/rclk``, 457.4 ps early), the latest
a collector register (578.4 ps late). Late arrivals at SS: top registers on ``clk_core`` 477.3
to 578.4 ps (median 551.4 ps), tile clock pins 285.5 to 298.0 ps plus the model's internal
218.7 to 271.6 ps, SRAM clock pins 521.3 to 572.4 ps; the early arrivals lie 64 to 80 ps below
the late ones. The SRAMs are no longer 115 ps early as in BH, but the top's own registers
spread 100 ps late, and the derates take more than half of the limit.

Sign-off of BK
~~~~~~~~~~~~~~

``signoff run signoff/kf_block.toml -j 7 --record`` on BK's last database, beside the tile's
ECO (1 h 50 min, drc 65 min of it): ``SIGNOFF FAIL kf_block (not signed off): 25 passed;
failed: routing, ir, drc; open: levels``. Slack +47.3 ps setup and +10.3 ps hold (sign-off's
figures), power 212.27 mW. The failures:

- ``ir``: VDD 0.65% and VSS 0.68% (worst 4.56 mV and 4.75 mV), within the block's 1.5% share;
  the check failed only on the open-items row, which is now removed. The SRAMs' power rests on
  their typical-only Liberty, so these are estimates.
- ``routing``: 18 violations. Three corner spacings on M2 and M3 at nets that the ECO routed
  (``_3701_``, ``net3155``, ``net2570``), the cause found on the tile above. The rest are shorts
  and spacings against the tiles' obstructions: a clock net of the top
  (``clkdelay_lower_gates_9926``) at y = 160.9 um over ``g_tile[0]``, and eight VDD shorts on M5
  at y = 170.591 um against tiles 10 to 15. The tile's abstract from global route covered the
  tile to y = 151.763 um; the routed tile's abstract covers it to 152.339 um (the die is 152.82
  um tall). The block was placed, gridded and routed on the first and is checked on the
  second. Mend: an abstract whose obstructions cover the whole die, the same at every stage,
  and the block built again on it.

- ``drc`` on 510 of 2,550 windows: 171 M2.S.6 and 323 M3.S.6 corner-spacing markers, most of
  them inside the tiles, whose GDS is the one with the 69 markers of the tile's own run; 2
  M4.W.3 (width an even multiple of the minimum) at (526.6, 325.1) um and 2 M5.S.2 at (380.65,
  170.6) um, at the height of the VDD shorts above.
- ``levels``: open, since the tile's own run failed.

Mutants: 26 of 30 caught, control 16 of 20 (bar 26 and 14).

Block, run BL
~~~~~~~~~~~~~

The block built again from its floorplan on the tile's abstract with whole-die obstructions
(``flow/kf_tile/abstract.tcl``, 08adf86), from TH's global-route database; the rest of the
flow as BK. Floorplan to global route took 8 minutes (the tile's views and the block's synthesis
were kept). The tree: each register group and the SRAMs delayed by 9 to 11 BUFx8 to within
10.3 ps of the tiles' registers at SS on the estimate. Global route: 10,750 cells, 77.89% of the
core, setup +1.2 ps at SS, hold +30.3 ps at SS and +31.1 ps at FF, no overflow. Detailed route
(seven threads) started at 00:03.
BL's detailed route ended at 1 violation. ``6_final``, then both ECOs on TH's routed views (the
tile of flow 1082333): the first rerouted 10 nets (the violation's net among them) in 82 s to 0
violations with 13,059 wires held (304 clock nets); the second found nothing to do. Extraction:
setup +49.5 ps at SS, hold +24.9 ps at SS and +10.8 ps at FF. The clock check: 576.5 ps
insertion and 115.7 ps skew at SS, 415.3 ps and 109.7 ps at FF (FAIL; earliest
``u_fifo.u_odd.u_macro/rclk``, latest ``u_constants.u_macro/clk`` at SS).

A partial sign-off run of the routing check alone (``signoff run signoff/kf_block.toml --only
routing --out build/signoff/bl_routing``; not a sign-off): 1 violation, a corner spacing on M2
between ``net2658`` and ``net5394`` at (6.433, 129.537) um, the ECO route's open fault (see the
tile's record). The 15 shorts and spacings against the tiles' obstructions of BK are gone.
The full sign-off run of BL was not started: it takes about two hours and needs a signed-off
tile.

Block, run BM
~~~~~~~~~~~~~

The build folder came back empty, and the block was built again with BL's flow on the
global-route views of the rebuilt tile (run TI, whose databases to ``5_1_grt`` and detailed route
repeat TH's). Detailed route (seven threads, 1 h 6 min, beside the tile's route at ten threads)
ended at 5 violations, against BL's 1, with the same flow files; the cause of the difference was
not looked for. ``6_final`` (its own extraction): setup +49.8 ps at SS, hold +37.8 ps at SS and
-2.1 ps at FF (total -4.0 ps), before the ECOs' hold repair. The ECOs, which take the routed
tile's views, and sign-off have not been run.

Block, run BN
~~~~~~~~~~~~~

The build folder came back empty again. The block was built with BL's flow on the global-route
views of the tile's run TJ, whose global route did not repeat TH's (runs/tile_clock_eco.rst), so
BN is not BM. Detailed route (seven threads beside the tile's at ten, 56 min) ended at 2
violations. ``6_final`` (its own extraction): setup +49.9 ps at SS, hold +55.6 ps at SS and
-1.7 ps at FF (total -2.8 ps), before the ECOs' hold repair.

``checks/clock_tree.tcl`` at SS on this ``6_final``, with its own extraction and TJ's
global-route model (not the sign-off inputs; read to size the block's clock work): insertion
595.9 ps against 595 and skew 143.2 ps against 100. Earliest sink the SRAM clock pin
``u_fifo.u_odd.u_macro/rclk`` at 452.7 ps early; latest tile 5's registers, 304.2 ps to its
``clk_core`` pin and 291.7 ps inside by the model. The ECOs, which take the routed tile's
views, and sign-off have not been run.

Where BN's clock skew comes from. Each sink's early and late clock arrival at SS was read on the
same ``6_final`` (own extraction, TJ's global-route model; an analysis session, not a flow step):

.. list-table::
   :header-rows: 1

   * - sinks
     - early (ps)
     - late (ps)
   * - the sixteen tiles' ``clk_core`` pins
     - 249.5 to 261.2
     - 290.4 to 304.2
   * - inside a tile, by its model (clock tree path, rising edge)
     - +206.3
     - +291.7
   * - the five SRAMs' clock pins
     - 452.7 to 484.3
     - 517.3 to 554.6
   * - the top's registers in the core domain (collector, dispatcher, FIFO, registers, reset
       synchronizer)
     - 459.3 to 489.1
     - 529.3 to 566.0

So the tiles' registers alone span 455.8 (tile 15 early) to 595.9 ps (tile 5 late), 140.1 ps,
with the check's definition (earliest early to latest late): 85.4 ps of it is the model's own
early-to-late difference (the tile's register spread and its 5% derates), about 42 ps the 5% derates on the 250 to 304 ps from the block's
clock port to the tiles' pins, and 11.7 ps the spread between tiles. Balancing the top's
sinks against the tiles cannot bring the check under 100 ps while those two terms stand: it
needs less insertion from the port to the tiles' pins (the derate term scales with it) and a
smaller early-to-late difference inside the tile.

BN's ECOs and sign-off
~~~~~~~~~~~~~~~~~~~~~~

Both ECOs ran on TK's routed views (``make kf_block-eco kf_block-gds kf_block-route-picture``,
flow c418f3d): the first rerouted 8 nets left in violations by the detailed route and routed 14
in one round, 0 markers, all 13,114 held wires unchanged (302 clock nets); the second found no
clock pin over 50 ps and no net to route. Its extraction: setup +49.9 ps at SS, hold +28.4 ps at
SS and +11.7 ps at FF; 10,793 top cells (8.5% SLVT).

The first sign-off run (``-j 12``) was stopped once gate-level simulation failed: from its second
random start the final netlist showed ``res_valid`` and ``res_last`` at the first clock edge,
during the power-up reset, and the bench took that beat for a result (``beat 1 without beat
0``); the synthesised netlist and the other starts passed. The power-up reset has no falling
edge and the flops start at any value, so the bench now ignores beats during that reset
(``res_valid`` high there after eight cycles still fails); a partial run then passed gatesim (24
of 24) and bench (16 of 16). The routing check of the stopped run was clean but for the pending
row, which was removed with the levels and drc rows.

``signoff run signoff/kf_block.toml --out build/signoff/kf_block -j 14 --record`` (flow
8beccd1), 51 minutes:

.. code-block:: text

   SIGNOFF FAIL kf_block (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.75 setup_slack_ns=0.051827 hold_slack_ns=0.011251 die_area_um2=2.4784e+05 ...
   fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (526.75, 325.07) in kf_block, (526.52, 325.07) in kf_block; stock blocks have none
   note: the deck ran on 510 of the die's 2550 windows

Levels, lvs, routing, ir, slack (setup +51.8 ps, hold +11.3 ps), mutants and every other check
passed. The two markers are the two ends of one 228 nm M4 jog of the reset tree's net
``rsttree_upper_1_net`` (read in the database: M4 from 526.521 to 526.749 um at 325.044 to
325.092 um, between M3 risers at 526.545 and 526.725 um). The trunk and reset-tree nets carry
the ``clock_trunk`` rule (double width on M4 to M7, ``flow/kf_block/cts.tcl``); where no other
shape of the net covers a double-width M4 wire's end, its end edge is 48 nm, an even multiple of
M4's 24 nm minimum width, which the deck's M4.W.3 forbids. 92 of the 97 nets with a rule have M4
wires (694 segments); the deck's sample found one such bare jog. BK had the same two markers.

The project's block checks on BN: SLVT 920 of 10,793 cells (8.5%), outline 750.0 x 330.5 um
(2.27:1, widest channel 9.67 um), PASS. The clock check on sign-off's extraction
(``make check-clock-block``): insertion 566.0 ps and skew 113.2 ps at SS, 410.4 ps and 111.9 ps
at FF (FAIL against 100). By sink at SS (an analysis session on the same inputs):

.. list-table::
   :header-rows: 1

   * - sinks
     - early (ps)
     - late (ps)
   * - the sixteen tiles' ``clk_core`` pins
     - 244.4 to 256.2
     - 284.9 to 298.7
   * - inside a tile, by TK's model (clock tree path, rising edge)
     - +211.1
     - +261.0
   * - the five SRAMs' clock pins
     - 452.7 to 484.3
     - 517.3 to 554.6
   * - the top's registers in the core domain
     - 459.3 to 489.1
     - 529.3 to 566.0

The tiles' registers alone span 455.5 to 559.7 ps (104.2 ps), 49.9 ps of it the tile's own
tree; the rest is the 5% derates on the port-to-pin trunk and the spread between tiles.

Flat timing (``make check-flat``, sign-off's outputs of TK and BN) at SS: ``FLAT_TIMING FAIL
SS: 8026 slacks on 4304 tile pins compared, largest difference 32.0 ps (limit 10)``, and the
chains' scan pins in shift mode are timed on the models only. Worst slacks by class, flat against
models: tile-to-tile setup 339.8 and 359.1 ps, hold 157.0 and 165.6 ps; tile-to-top hold 9.2 and
28.4 ps; top-to-tile setup 96.6 and 97.8 ps. The largest differences, read in path reports:

- ``cand_in_data[40]`` (tile to tile, setup): flat 23.5 ps worse. The upstream tile's output
  reaches the pin with a 174 ps slew; the model's setup arcs are scalars taken at a zero input
  slew (``write_timing_model`` makes scalar check models).
- ``res_out_data[58]`` (tile to collector, hold): flat 23.5 ps worse. The model has one
  clock-to-output arc a pin, the longest path's (about 373 ps nominal at this load), and the
  block times hold with it; the tile's shortest path to that pin is about 345 ps nominal.
- ``cand_in_valid`` (tile 12, setup): the check reads 517.4 ps flat and 492.9 ps on the model,
  but the worst flat path through that pin has 484.8 ps. The check takes a pin's slack as the
  pin property, and in the flat session that property differs from the worst path through the
  pin by 32.6 ps there; on the tile alone the two agree (287.5 ps). The check's measure is
  therefore itself in question at such pins.

The flat-timing check in shift mode left every scan pin untimed in the flat view: the shift
SDC holds ``scan_en`` at 1, and a clock gate with its enable held at 1 passes no clock edge in
sta, so the chains' first registers behind gates were unclocked (read in a flat session: the
path from ``g_tile[10].u_tile/scan_in[0]`` ends at an unclocked register). The check now takes
that case off in shift mode in both views (eb030b7). On the same sign-off outputs, at SS:
``FLAT_TIMING FAIL SS: 8080 slacks on 4304 tile pins compared, largest difference 50.4 ps
(limit 10): flat and model differ by 50.4 ps at g_tile[1].u_tile/scan_out[1] setup``. Every scan
pin is now timed in both views; in shift mode the models read 3.6 to 50.4 ps optimistic for
setup on the chains between tiles, which run through the top's long scan wires (the same
zero-slew scalar arcs as above), with slacks of about 9.2 ns against the 10 ns shift period.
Before the change, FF read 25.8 ps in function mode.

BN's line-end patches
~~~~~~~~~~~~~~~~~~~~~

The first patches (17e54ed) were special wiring on the trunk and reset-tree nets. The second
ECO found 10 bare ends on 5 jogs shorter than 481 nm (both ends of the flagged jog among them)
and no conflict, but the DEF writer leaves out special wiring of a net that is not special, so
the patches reached neither the DEF nor the GDS, and a second whole sign-off run (flow 17e54ed,
-j 13, about 50 minutes) read the same two M4.W.3 markers and passed every other check
(``SIGNOFF FAIL kf_block: 28 passed; failed: drc``). The patches now join each net's own wire as
DEF ``RECT`` patches (c0de6ed); the written DEF holds all ten.

A third whole run on the ``RECT`` patches (c0de6ed, stopped after routing, mutants and lvs had
passed) failed the routing check: ``rules/Rect_Only/M4: 40`` and ``rules/Metal_Spacing/M4: 1``,
all at the patched jogs. M4 is RECTONLY in the technology LEF, and a 72 nm patch over a 48 nm
wire is a stepped polygon; and wide M4 (from 25 nm) keeps 72 nm from its neighbours, which the
router had kept from the 48 nm wire, not from the wider patch. The patches were replaced by
narrowing (bb0bf74): each such jog, a path of its own between two vias, is drawn at M4's default
width, so it stays one rectangle with its vias' M4 pads (40 x 24 nm) inside it and its end edges
are 24 nm. On BN's database the second ECO found the same 5 jogs (10 ends) as paths of their
own and narrowed them; a second pass found none.

Sign-off of BN on the narrowed jogs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kf_block-eco kf_block-gds kf_block-route-picture`` (flow bb0bf74; only the second ECO,
the read-back and the GDS ran again), then ``signoff run signoff/kf_block.toml --out
build/signoff/kf_block -j 14 --record``, 43 minutes beside the flat check:

.. code-block:: text

   SIGNOFF PASS kf_block: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.75 setup_slack_ns=0.051827 hold_slack_ns=0.011251 die_area_um2=2.4784e+05 ...
   drop/VDD 0.652 % (at most 1.5), drop/VSS 0.67929 %, at u_collector.u_beat0.u_macro (estimates)
   drc: the deck ran on 510 of the die's 2550 windows
   mutants: 26 of 30 caught, control 16 of 20

Levels reads TK's whole run (PASS) on the GDS that the block streams. Routing is clean with the
narrowed jogs. ``make handoff`` and ``make check-handoff-lef`` on these databases: PASS (the
block 749.952 x 330.480 um, top obstruction M7, supply pins on M8 and M9, both M6 bands open).
Flat timing on the sign-off outputs of the previous run (the same netlist; the jogs change
only five wires' widths), with the scan pins timed: 50.4 ps at SS and 38.1 ps at FF
(``make check-flat``; FF from a copy of those outputs, since the next run emptied the folder).
``runs/kf_block_route.png`` is this database.

Tile models with measured tables, and the flat check without reconvergence credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow d366166. The tile's routed views (``make tile-views``, from TK's ``9_eco``) are now
measured rather than taken from ``write_timing_model`` alone (``flow/kf_tile/view_tables.tcl``,
in place of ``view_derates.tcl``):

- each input's setup and hold arcs are tables of the clock pin's slew (5, 15, 30, 60 ps) and
  the input's slew (5 to 400 ps), from the input's slacks with an input delay of zero and the
  sign-off derates in force; at the smallest slews they agree with the scalar arcs of before
  within 1.2 ps, and over the slews setup moves by up to 71.3 ps at SS (``cand_in_data[29]``);
- each output has the longest path's clock-to-output arc and a second arc with the shortest
  path's delays, both tables of the clock pin's slew and the load, without the derates (the
  block derates a model's delay arcs as a cell's); at SS the shortest is up to 21.2 ps below the
  longest. sta keeps only one of two arcs that agree in pins, type and condition: a two-arc test
  model read 300 ps early and late without a condition on the second arc, and 250 ps early and
  300 ps late with one, so the shortest path's arc carries ``sdf_cond : "shortest_path"``;
- the SDC's output loads are dropped in the view session: with the SDC's 5 fF on an output, a
  smaller load set later left the output's delay at the larger load's. At the smallest loads the
  measured longest arcs stand up to 21.7 ps above ``write_timing_model``'s (``cand_out_data[8]``
  at 0.72 fF; sta's effective-capacitance delay reads the same delay from 0 to 2.9 fF on that
  output's 4.4 fF net); from 5.8 fF up they agree within 1.4 ps, the clock slew's share.

The views for the block's early build (``views_grt``) are unchanged, byte for byte, and
``make kf_block-eco kf_block-gds kf_block-route-picture`` on the new views made the same
netlist and DEF as BN (the first ECO again inserts 2 slew buffers and 4 hold buffers, with
setup +49.9 ps and hold +11.7 ps on its own extraction; the second narrows the same 5 jogs).

The flat check (``checks/flat_paths.tcl``) changed in two ways, both read in flat sessions of BN:

- It compares both views without clock reconvergence pessimism removal. sta removes it per path,
  at the endpoint, but a pin's slack is the endpoint's required time carried back, so where
  paths from launch clocks of different common paths meet, the pin takes the largest credit:
  the tile's first cell behind ``cand_in_valid`` of tile 0 (``hold13439/A``) read 565.8 ps,
  the same as the three buffers after it, while its worst path has 525.2 ps with a 16.2 ps
  credit; the endpoint's own slack, 430.4 ps, comes from the gate's other input, whose launch
  has the larger credit. A path search through one pin in the flat view took over ten minutes,
  so a path-based check over 8,000 pins is out of reach. Without the credit a pin's slack is its
  worst path's in both views. The credit that a model cannot give is that of the tile's own
  tree: on the chains that leave a tile and come back into it (``scan_out[0]`` to
  ``scan_in[1]`` of the same tile, shift mode), the flat view removed 24.3 ps more than the
  model at SS.
- The port budgets count, in both views, from the register nearest the mean clock arrival of
  the top's own registers, as in sign-off's sessions, which leave hardened blocks out. sta had
  listed the tiles' clock pins in the model view and every register inside the tiles in the
  flat view, so the chain heads' ``scan_in[0]`` inputs from the block's scan ports read 11.6 ps
  apart at SS.

The slacks in this check are therefore not sign-off's: without the credit, tile-to-top hold at
SS reads -6.7 ps flat and -4.1 ps on the models, where sign-off, with the credit, reads hold
over +11 ps at both corners.

``make check-flat`` equivalent (``tclsh checks/flat_timing.tcl SS`` and ``FF`` on sign-off's
outputs of BN and TK, which the new run reproduces byte for byte, with the new views):

.. code-block:: text

   FLAT_TIMING PASS SS: 8080 slacks on 4304 tile pins compared, largest difference 8.1 ps (limit 10)
   FLAT_TIMING PASS FF: 8080 slacks on 4304 tile pins compared, largest difference 4.1 ps (limit 10)

At SS the largest differences are tile-to-top setup at ``res_out_data[58]`` and ``[53]`` of
tiles 0 and 8 (the models 7.6 to 8.1 ps pessimistic) and hold there (the models 6.4 to 6.7 ps
optimistic). By class at SS, model less flat: tile-to-tile setup -4.5 to +5.0 ps, hold -3.5 to
+4.6; tile-to-top setup -8.1 to -0.3, hold +1.2 to +6.7; top-to-tile setup +2.4 to +5.1, hold
-4.3 to -1.1 (function mode); in shift mode every class within 4.1 ps, the chains that leave a
tile and come back into it 0.2 to 0.5 ps. At FF every class is within 4.1 ps. The same check on
the same sign-off outputs with the models of before (scalar check arcs with derate corrections,
one clock-to-output arc) is in the next paragraph.

The check is seen to fail on the models of before: the same command on the same sign-off
outputs with TK's previous views (scalar check arcs, one clock-to-output arc) gives
``FLAT_TIMING FAIL SS: 8080 slacks on 4304 tile pins compared, largest difference 50.4 ps
(limit 10): flat and model differ by 50.4 ps at g_tile[1].u_tile/scan_out[1] setup``.

Sign-off of BN on the table models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kf_block.toml --out build/signoff/kf_block -j 10 --record`` on the
rebuilt ``8_eco`` (the same netlist and DEF as BN) with TK's views of flow d366166, 49 minutes:

.. code-block:: text

   SIGNOFF PASS kf_block: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.75 setup_slack_ns=0.051827 hold_slack_ns=0.011531 ...
   hold: func SS +11.8 ps, func and shift FF +11.5 ps (BN on the models of before: +28.4 and +11.3 ps)
   ir: 0.679% (at most 1.5), estimates; drc: the deck ran on 510 of the die's 2550 windows
   mutants: 26 of 30, control 16 of 20; the bench's RTL runs 27.8 s together

Hold at SS fell from +28.4 to +11.8 ps: the models now give the block the tiles' shortest paths
to their outputs, which the single arc of before had hidden. The block's clock check on this
run's extraction is unchanged: 113.2 ps at SS and 111.9 ps at FF (``make check-clock-block``).
