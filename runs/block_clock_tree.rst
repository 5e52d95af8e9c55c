kf_block clock tree and routing, first pass on provisional tile views
======================================================================

The block was taken from its placed database through the clock tree and global route,
and detailed routing was started, on the provisional tile abstract and models (the placed
tile's planned LEF, a slow model from the tile's placement and a fast model written from
the tile's clock tree database). Every figure here is an estimate until the routed tile's
own views replace them.

Clock structure
---------------

The trunk is built by script: a root buffer at the pin, a riser to the middle channel, one
split buffer for each row, and a balanced tree of four levels along each row's outer strip
with a leaf buffer under each tile's clock pin. The top's registers are split into groups
(each row's free and gated registers, the SRAMs, the reset synchronizer in the middle
channel). Each group has a tap at a split, a chain of BUFx8 running west along the middle
channel, and a leaf tree from the tree builder. The chain is grown one buffer at a time
until the group's mean arrival at SS meets the tiles' registers (tile pin plus the tile
model's clock tree path).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - finding
     - fix
   * - tree 1
     - tile pins at 366 to 414 ps at SS; the tap on the first leaf's net loaded tile 0
     - taps moved to the splits
   * - tree 2
     - SRAM clock pins 260 ps apart; the builder moved every tap onto its own root buffer
       and left 330 um of wire on the split
     - own buffer at each SRAM clock pin; taps put back after the builder
   * - tree 3
     - chains overshot by up to 185 ps; the first buffers only split the long wire
     - a small first batch, then single buffers judged by the last one's delay
   * - grt 1
     - -134 ps at SS on the tiles' reset pins: the reset synchronizer's clock chain ran west
       and back, and placement left an 800 ps chain of buffers on the reset
     - direct chain for the middle group; the reset to the tiles rebuilt as a tree along the
       clock trunk
   * - cts 4 / grt 2
     - setup +17.8 ps (cts) and +9.9 ps (grt) at SS; hold +7.7 ps (cts) and -9.7 ps (grt,
       SRAM write data, 50 ps library hold) at FF; no overflow
     - left to the ECO round

Not checked: detailed route, extraction, sign-off. Latency from the pin to the top's
registers is 554 to 599 ps at SS as the mean of early and late (637 ps late with OCV),
against 595 ps.

Trials on the tile of this pass
===============================

Three trials checked the block's stages while the tile was routed. Each ran from the block's
synthesis with four threads into a build folder of its own. Figures are at SS with placement or
global-route parasitics, so they are estimates until the routed tile's views replace the
models.

Trial A, on the earlier tile's clock-tree views
-----------------------------------------------

Global route read -129.8 ps at SS on the tiles' reset pins::

  u_core_reset_sync.stage2  clock at 555.2 ps, Q at 642.0
  rebuffer1042 939.0, rsttree_split_lower 1042.7, rsttree_lower 1146.2, ...
  g_tile[0].u_tile/rst_core_n 1376.7, required 1246.9

Each level of the reset tree took about 100 ps: its route guides lay on M1 and M2 only, 150 um a
level, while the clock trunk beside it was on M4. The tree's nets are now typed as clock nets,
so that global route keeps them on M4 to M7 with the trunk, on the trunk's double-width rule,
with a stronger root. The same trial then read +9.0 ps at SS and +5.0 ps hold at FF after global
route.

Its detailed route fell from 5,572 violations after the first iteration to 386 after the second
and then stalled at about 120::

  Viol/Layer          M4     M5     M6
  Metal Spacing        0      2      0
  Rect Only           33     39      0
  Short                0      4     42

The non-rectangular shapes on M4 and M5 are where double-width leaf wires met the tiles'
single-width clock and reset pins; leaf nets now keep the default rule. The M6 shorts were not
traced before the run was stopped.

Trial B, on the current tile's global-route views
-------------------------------------------------

- Detailed placement failed on 66 tie cells of the last tiles' unused east inputs (DPL-0036):
  no row lay beyond the tiles' 5 um halo. The east strip is now 12 um.
- With the LVT trunk the tile pins were at 338.9 ps and the tiles' registers at about 570.3 ps,
  which the 5% late derate takes past 595 ps. With BUFx16f in SLVT on the trunk and the reset
  tree: 291.6 ps and 522.9 ps.
- After global route, ``cand_ready`` and ``res_valid`` missed by 14.6 ps and 0.3 ps: the reset
  synchronizer stood halfway along the rows, 400 um from the ports whose valid and ready it
  clears, while the tiles' reset pins had 308 ps to spare. It now stands at the west end of
  the middle channel.
- With that, the worst path was ``scan_in[7]`` to tile 7's chain in functional mode, -35.6 ps:
  four 110 ps wire segments from the west pin line. Scan inputs that feed a tile now sit on
  the edge beside that tile's pin.

Trial C, with those changes
---------------------------

Outline 749.952 x 330.480 um (2.27:1), 9.666 um between tiles, 8.640 um middle channel; the
floorplan check passes. The tree is as in trial B (tile pins 290.4 to 292.7 ps at SS, tiles'
registers at about 522.9 ps). After global route, with no overflow: setup +28.6 ps at SS,
hold +12.8 ps at SS and -2.8 ps at FF, 8,495 cells in the top.

Trial D, to the end of routing
------------------------------

The committed block flow (``make kf_block-final``, four threads, its own build folder), on the
tile's global-route views of the third tile run: an abstract from the global-route database,
which equals the one from the filled copy line for line, and Liberty at SS and FF written from
the global-route database with global-route parasitics, one corner a session. The hold margin
of global route was 20 ps.

- After global route: setup +2.1 ps at SS (``cand_valid`` into the candidate FIFO, through a
  hold buffer on the port), hold +19.5 ps at SS and +6.4 ps at FF, 9,225 cells in the top.
- Detailed route: 6,160 violations after the first pass, 100 part way through the second, and
  none at the end, in about 1.5 hours on four threads.
- After fill and extraction: setup +66.1 ps at SS, hold +22.7 ps at SS and -7.0 ps at FF
  (``res_ready`` into ``u_collector.result_sent``, 7 endpoints, -19.7 ps in all). Global route's
  estimate set the wires slower than extraction does, so setup gained 64 ps and FF hold lost
  13.4 ps. Hold is now repaired to 35 ps at global route.
- ``signoff run --only`` on a copy, with the tile's global-route views: structure, crossings,
  placement, macros, grid, routing, antenna, lvs, corners, parasitics, electrical, sdc,
  constrained and exceptions gave no failure beyond the three below; the deck was stopped
  with 17 of its 510 windows done, to free memory for the tile's router; power and drop need the
  tile's own sign-off report and did not run.

  - Yosys refused the netlist: ``Cannot add cell `\clksram_0' because a signal with the same
    name was already created``. The flow's placed clock and reset buffers gave their output
    nets their own names. Those nets now take a ``_net`` suffix; the copy was renamed by a
    scratch script for this trial.
  - 186 crossings were not listed: the request's write flag and data and the response's error
    bit, which the bridge and the register block load and hold with the word index and the
    response data. They now join that qualified crossing. ``apb_paddr[1:0]`` are listed as
    unread, as the port table of the specification states.
  - Hold -6.8 ps at FF, as above, and one register clock pin (``u_regs.frame_errors[18]``)
    with a 79 ps slew at TT against 60 ps, 26 um below its leaf buffer. Not yet traced further.

Not run on any trial: GDS with the routed tile's layout, the deck to the end, drop, a complete
sign-off.

Block on the committed flow, first run
--------------------------------------

``make kf_block-final`` with the block built on the tile's global-route views by the committed
rules (``make tile-views-grt``), five threads, beside the tile's second route at ten. The hold
margin at global route was 35 ps.

- After global route: setup -11.0 ps at SS, hold +37.1 ps at SS and +18.0 ps at FF, 10,899
  cells in the top (1,674 more than trial D, nearly all hold buffers), 77.89% of the core.
  The worst setup path is ``cand_last`` into the candidate FIFO through three hold buffers on
  the port: the larger hold margin costs the input ports setup, in the estimate that trial D
  read 64 ps slow against extraction.
- Detailed route: 6,500 violations after the first pass (36 minutes), 499 after the second and
  312 after the third, then a slow fall to 107 over ten passes, nearly all M6 shorts (76) and
  non-rectangular shapes and spacing on M4 and M5. Trial D was at 100 at the same point and
  cleared them in its stubborn-tiles passes.
- The router ended after its passes with one violation: an M6 short between ``net3871`` (a hold
  buffer into the scan input of ``u_fifo.stage_data[6]``) and an obstruction at (5.6, 98.5) um
  near the west edge. Not traced yet. The stage goes on to fill as it now does.
- After fill and the flow's extraction, on the tile's global-route views: setup +52.0 ps at SS,
  hold +41.1 ps at SS and -0.1 ps at FF (``apb_pwdata[30]`` into ``u_bridge.request_data[30]``,
  one endpoint), 905,085 cells with the tiles' contents counted as placed instances, 88.59% of
  the core with the tiles' outlines.
- Not run: GDS (it needs the routed tile's layout), sign-off, drop, flat timing.

``kf_block_route.png`` beside this record is this block after fill: the sixteen tiles with
their M6 bands open across both rows, the top's logic, SRAMs and pins at the west end, and the
clock pin with its riser on the south edge. It was drawn by ``flow/kf_block/route_picture.tcl``
and scaled to 800 pixels wide.


Block ECO, first run
--------------------

``make kf_block-gds kf_block-route-picture`` with the ECO stage (``flow/kf_block/eco.tcl``),
five threads, on the routed tile's views as they were before the tile's own ECO (the views of
``6_final``, 20:53). The first attempt stopped at once on a fault of the script
(``key "1" not known in dictionary``, a ``dict get`` where ``lindex`` was meant), which had never
run before; the rerun is this record.

- On the routed tile's views, after the block's own extraction: setup +52.0 ps at SS, hold
  +3.6 ps at FF (the tile's routed models hold better at FF than its global-route ones, which
  read -0.1 ps).
- Repair: 6 slew buffers, 8 hold buffers to a 10 ps margin; 14 cells legalized (largest move
  4.5 um); the wires of 15 nets destroyed, ``net3871`` among them for its short.
- Detailed route in the router's incremental mode, where the first pass keeps every net that
  still has its wires: the first pass still visits the whole block (45 minutes on five
  threads), and left 132 violations, the second 102, the fourth 1; 64 passes in all, 1 h 48
  min. The one left is the same ``net3871`` short as before::

    violation type: Short
      srcs: obstruction:  net:net3871
      bbox = (5.6050, 98.4960) - (5.6750, 98.5280) on Layer M6

  Cause, read from the routed DEF: the net joins a FIFO flop's scan input at y = 98.4 um and two
  hold buffers at 107.7 and 114.2 um, all at x = 3 to 6 um, by the west edge and under the
  lower tile row's M6 band, which the block keeps free across its whole width. The router
  runs the 12 um vertical leg on M7, which inside the band needs an M6 landing pad under each
  via: the pad at y = 98.512 um is the short. The pad at the top end (y = 110.608 um) lies just
  above the band. Global route gives the leg to M7 without seeing that its vias must land on
  M6 there. Not mended in this run.
- After fill and extraction: setup +52.6 ps at SS, hold +38.0 ps at SS and +10.1 ps at FF.
- GDS streamed with the tile's pre-ECO layout, and a trial sign-off run started on it (below).

Trial sign-off of the block ECO on the tile's pre-ECO views (``signoff run -j 6`` into a
scratch folder, stopped in its deck once the tile's ECO had finished): every check that ran
passed its own items but four.

- clocks: ``slew/func/TT: 78.895 ps (at most 60), u_regs.frame_errors[18]$_SDFF_PP0_/CLK; 1 of
  1201 pins over``. Traced: the pin's leaf net ``clknet_4_5__leaf_clktap_upper_net`` runs from
  a BUFx12f at (25.4, 179.8) um to six registers spread from y = 76.7 to 179.8 um; the tree
  builder clustered registers of the control region across more than 100 um.
- macros: ``lef/kf_tile: 10 differences from the LEF that the layout was made with``: the
  database carried the global-route abstract. Fixed by ``rebind.tcl`` (above); ``signoff run
  --only macros,routing,placement,grid`` on the read-back copy passed macros.
- routing: the ``net3871`` short.
- ir: ``drop/VDD: 2.7183 % (at most 1), 19 mV at u_collector.u_beat0.u_macro (6.34, 301.2)``,
  2.49% on VSS. Read from sign-off's node voltages: the five SRAMs' pins up to 2.72%, the top's
  other cells up to 1.52% at the north-west corner of the control region, the tiles' supply
  pins 0.70%. The SRAM (fakeregfile_64x64, 8.4 x 28 um, at the west edge, outside the bands)
  takes its supply from two 0.12 um M5 straps and one M7 strap a supply; the M5 straps of the
  block grid are the platform's narrow ones, which the macro grid reuses (``pdn.tcl``). A grid
  of its own over the SRAMs and a denser top grid at the west end need a new floorplan and
  route, not in this session. Every SRAM figure rests on a typical-only model: estimates.

The project's block scan check (``checks/scan_shift.py``) passed on this block with the tile's
netlist from before its ECO, and again with the final tile: nine chains, eight of 11,991 flops
through four tiles and the top's share, one of 81 ``clk_apb`` flops, 96,009 scan flops, a
12,055-bit pattern over 24,110 cycles. Each run took 50 to 60 minutes on two threads, nearly
all of it Verilator's build of the flat netlist.

Block sign-off on the final tile views
--------------------------------------

After the tile's ECO: ``make -o build/kf_block/7_1_eco.odb -o build/kf_block/7_eco.def
kf_block-eco kf_block-gds kf_block-route-picture`` read the ECO's DEF back on the tile's final
abstract (``7_eco.odb``, 911,834 instances, 16 tiles) and streamed the GDS with the tile's final
layout, without running the block's ECO again on the new views (``-o``). Then ``signoff run
signoff/kf_block.toml -j 12 --record -D tile_report=...`` with the tile's report from its first
complete run after its ECO (same GDS, netlists and RTL; the tile's run was repeated beside it
after the open-items list was rewritten).

- Timing on the tile's final views: setup +52.2 ps at SS (``cand_last`` into
  ``u_fifo.beat_index[1]``), +185.1 ps at TT, +257.4 ps at FF; hold +38.3 ps at SS, +28.1 ps at
  TT, +10.1 ps at FF (``u_fifo.count[1]`` into ``u_dispatcher.u_variances.q[49]``); shift
  the same for hold. slack, electrical, corners, parasitics, sdc, constrained and exceptions
  pass.
- structure, equiv, rtl, crossings, placement, grid, macros, lvs, power, gatesim, bench and
  coverage pass. Each tile counts in the power with the 10.22 mW of its own run.
- Open, as listed in ``signoff/pending``: the clock pin slew at TT, the ``net3871`` short, the
  static drop (the same figures as the trial), the mutant bar, and levels while the tile's run
  is open.
- power 204.4 mW at TT on the workload, 200.0 mW of it the tiles' and SRAMs' (estimate: the
  SRAMs' Liberty is typical only).
- drc, 2 h 11 min on twelve cores for 510 of the die's 2,550 windows::

    fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its
      minimum width' at (526.75, 325.07) in kf_block, (526.52, 325.07) in kf_block; stock
      blocks have none

  Both markers sit at the line ends of one 0.18 um M4 jog between two VIA34 on the reset
  tree's net ``rsttree_upper_1_net`` in the north channel, read from the routed DEF. 771,119
  markers lie in the 18 rules that stock blocks break too. Not mended: it needs another ECO
  route of the block. The item was added to ``signoff/pending`` after the run.
- Verdict: ``SIGNOFF FAIL kf_block (not signed off): 23 passed; failed: drc; open: mutants,
  routing, ir, clocks, levels``.

The project's checks on the final databases (sign-off's extraction of both levels, the tile's
final models):

- ``checks/clock_tree.tcl``: insertion 543.2 ps at SS and 395.7 ps at FF, within 595; skew
  115.3 ps at SS and 114.7 ps at FF against 100, with the 5% early derate on the earliest
  arrival and the late one on the latest. Earliest is an SRAM's read clock
  (``u_fifo.u_odd.u_macro/rclk``, 428.0 ps at SS); latest the registers of tile 5 (295.7 ps to
  its clock pin and 247.5 ps of the model's internal latency). On the falling edge the
  register behind the slow leaf, ``u_regs.frame_errors[18]``, reads 598.1 ps.
- ``checks/flat_timing.tcl`` at SS: ``FLAT_TIMING FAIL SS: 8080 slacks on 4304 tile pins
  compared, largest difference 68.6 ps (limit 10)``. Flat is worse than the models by 29.5 ps
  on average in setup and 28.8 ps in hold, on nearly every pin and both ways, which is the
  size of the 5% early and late derates on the tile's own clock tree (about 250 ps at SS):
  flat timing derates that tree after the tile's clock pin, the model carries it inside its
  arcs without them. Worst flat slacks: tile to tile +495.1 ps setup and +156.4 ps hold, tile to
  top +173.3 and +20.3 ps, top to tile +121.0 ps setup; top to tile hold is -326.4 ps flat and
  -307.6 ps on the models at the chains' first scan inputs (``scan_in[0]`` of tiles 0 to 7),
  which the check times in function mode from the block's ``scan_in`` ports. Without the scan
  pins, top to tile hold is +158.5 ps. At FF: ``FLAT_TIMING FAIL FF: 8080 slacks on 4304 tile
  pins compared, largest difference 48.3 ps (limit 10)``; flat worse by 15.5 ps on average in
  setup and 16.1 ps in hold (the tile's tree is shorter at FF, about 150 ps); worst flat hold
  +62.3 ps tile to tile, +26.3 ps tile to top, +33.3 ps top to tile without the scan pins,
  -280.4 ps at the scan inputs.
- SLVT: 913 of 10,892 top cells (8.4%). Outline: 750.0 x 330.5 um, 2.27:1, widest channel
  9.67 um, all 1,208 top flops and 5 SRAMs west of the tiles.

Second block ECO
----------------

``flow/kf_block/eco2.tcl`` (``8_1_eco``, seven threads) on the first ECO's database and
extraction, with the tile's views from its first ECO, then the rebind (``8_eco.odb``), GDS and
picture (``make -o`` on the first ECO's database and the tile's views, whose files were about
to be rewritten by the tile's second ECO). It mends the three misses that sign-off read on the
first ECO:

- Clock pin slew: every register clock pin over 50 ps at SS gets a clock buffer (BUFx8) of its
  own halfway between its leaf driver and the pin. One pin qualified::

    eco2: clock pin u_regs.frame_errors[18]$_SDFF_PP0_/CLK 82.8 ps at SS on clknet_4_5__leaf_clktap_upper_net
    eco2: eco2_clock_buffer_0 at (27.07, 128.38) um drives 1 clock pins of clknet_4_5__leaf_clktap_upper_net

  Hold repair to 10 ps found nothing to do (``RSZ-0033``). After extraction no register clock
  pin is over 50 ps at SS.
- The band short (``net3871``). The first attempts closed M6 and M7 to the global router
  around the marker, first by a region adjustment and then by a temporary M7 obstruction, and
  a check in the script stopped both runs: ``eco2: ERROR net3871 is still given M6 by global
  route``. A probe showed why: ``global_route -end_incremental`` reported ``rerouting 0
  nets``. Incremental global route takes up only nets whose connections change, so a net whose
  wire is destroyed keeps its old guides, and the router follows them again; taking a pin off
  and putting it back did not mark it either. The net's guides ran two vertical legs on M7
  (98.0 to 108.3 um and 107.7 to 114.6 um by the west edge) inside the band, which spans 59.58
  to 110.52 um on M6. The stage now rewrites the guides of each net that the first ECO's DRC
  report shows against an M6 obstruction: wire guides on M5 and M7 go to M3, on M6 to M4, and
  via guides above M4 become M3 to M4, in the same gcells. ``net3871`` then routed on M1 to M4.
- The M4.W.3 jog: ``rsttree_upper_1_net``'s wires are destroyed and detailed route redoes the
  net on its guides (M1 to M4). It now runs on M2 and M3 from 485 to 571 um with no M4 at all
  near the old jog.

Detailed route: 264 violations after the first pass, then 75, 72, 5, 5 and 0 after the sixth;
the passes took 36, 33, 2, 10, 0 and 3 minutes, 1 h 24 min in all. After fill and extraction
the flow reads setup +31.4 ps at SS (``u_dispatcher.step[2]`` into the constants SRAM, an
estimate on the SRAM's typical view), hold +36.2 ps at SS and +14.4 ps at FF. The rebind read
911,829 instances and 16 tiles.

Block sign-off after the second ECO
-----------------------------------

``signoff run signoff/kf_block.toml -j 10 --record -D tile_views=... -D tile_lef=... -D
tile_report=...`` on ``8_eco`` (flow 1408b1b), with a copy of the tile's views and of its
sign-off report from its first ECO, the tile that the block's GDS holds (the tile's own run on
its second ECO replaced both beside it)::

  SIGNOFF OPEN kf_block (not signed off): 26 passed; open: mutants, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

- clocks passes: the worst register clock pin slew at TT is 31.6 ps, on the register that the
  ECO gave its own buffer (78.9 ps before). routing passes: no short. drc: no marker outside
  the 18 rules that stock blocks break too (772,781 markers there), on 510 of 2,550 windows;
  the M4.W.3 markers are gone.
- Setup +31.4 ps at SS (``u_dispatcher.step[2]`` into the constants SRAM's address, an
  estimate on the SRAM's typical view), +196.1 ps at TT, +267.1 ps at FF; hold +36.2 ps at SS,
  +31.2 ps at TT, +14.4 ps at FF (``u_collector.u_out.q[6]`` into ``u_collector.refit``).
  Setup at SS was +52.2 ps before. The flow's own reports of the two ECOs show the launching
  register's clock 26 ps later, all of it in the lower trunk's chain of seven delay buffers,
  five of which are 3 to 7 ps slower with less load. The ECO touched none of those nets, so
  the detailed route's passes over the whole block must have rewired them; we did not trace
  to which layers.
- Power 204.4 mW at TT (estimate); static drop 2.72% on VDD and 2.49% on VSS at
  ``u_collector.u_beat0.u_macro``, as before. Mutants 25 of 30 with the new corners case.
- levels: the tile's report is the copy from its first ECO, ``OPEN``.

The project's clock check on this database now reads a skew of 142.0 ps at SS (115.3 before)
and 105.3 ps at FF (114.7): the register behind the new buffer arrives last at SS (574.8 ps),
and the earliest is still an SRAM clock pin (432.8 ps). Flat timing at SS on both levels'
last databases (the block's, and the signed-off tile's netlist and extraction) reads as on
``7_eco``: ``FLAT_TIMING FAIL SS: 8080 slacks on 4304 tile pins compared, largest difference
68.6 ps (limit 10)``; worst flat hold tile to top +18.2 ps, setup top to tile +118.6 ps, and
-326.3 ps at the chains' first scan inputs timed in function mode. At FF: ``FLAT_TIMING FAIL
FF: 8080 slacks on 4304 tile pins compared, largest difference 48.2 ps (limit 10)``, worst
flat hold tile to top +20.9 ps, -280.3 ps at the scan inputs. The
block's GDS was then streamed again with the tile of the second ECO (same abstract); that
database has not been through a sign-off run.
