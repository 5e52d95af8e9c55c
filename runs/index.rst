Runs
====

Each row is one run that decided something. Timing is at SS with 5% derates and 28 ps setup
uncertainty, hold at FF, unless the record says otherwise. Placement figures use placement
parasitics and ideal clocks. The records beside this file give the tool's lines and the cause
and fix of each change.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - T1
     - kf_tile
     - detailed placement
     - +16.7
     - 0
     - -34.9
     - 0 (trial global route)
     - not run
     - 5,997.5
     - `tile_place <tile_place.rst>`__, run 1
   * - T4
     - kf_tile
     - detailed placement
     - +15.6
     - 0
     - -34.9
     - 0 (trial global route)
     - not run
     - 4,834.8
     - `tile_place <tile_place.rst>`__, run 4
   * - T5
     - kf_tile
     - global route (scratch copy of the run 2 placement)
     - +7.2
     - 0
     - -4.0
     - 0
     - 14,882 after the first detailed-route iteration; stopped
     - 5,257.6
     - `tile_back <tile_back.rst>`__
   * - B5
     - kf_block
     - detailed placement, provisional tile views (estimate)
     - +24.73
     - 0
     - +9.50 (SS)
     - 0 (trial global route)
     - not run
     - top only
     - `block_place <block_place.rst>`__, R5
   * - B6
     - kf_block
     - global route, provisional tile views (estimate); detailed route started
     - +9.9
     - 0
     - -9.7 (FF)
     - 0
     - 1,808 after the first detailed-route iteration
     - top only
     - `block_clock_tree <block_clock_tree.rst>`__
   * - S1
     - kf_tile
     - detailed placement, RTL 52cb678
     - -216.5
     - -222,150
     - not read
     - not run
     - not run
     - 6,551.4
     - `tile_place_scatter <tile_place_scatter.rst>`__
   * - S3
     - kf_tile
     - detailed placement, RTL 4b7343f
     - +22.0
     - 0
     - -34.9
     - not run
     - not run
     - 6,375.7
     - `tile_place_scatter <tile_place_scatter.rst>`__
   * - T6
     - kf_tile
     - global route, RTL 4b7343f; detailed route running
     - +7.2
     - 0
     - +4.5
     - 0
     - 6,052 after the second detailed-route iteration
     - not read
     - `tile_back <tile_back.rst>`__, second run
   * - BA
     - kf_block
     - global route on the earlier tile's clock-tree views (estimate); detailed route stopped
     - +9.0
     - not read
     - +5.0
     - 0
     - about 120 at iteration 16
     - top only
     - `block_clock_tree <block_clock_tree.rst>`__, trial A
   * - BB
     - kf_block
     - global route on the current tile's global-route views (estimate)
     - -35.6
     - not read
     - -8.1
     - 0
     - not run to the end
     - top only
     - `block_clock_tree <block_clock_tree.rst>`__, trial B
   * - BC
     - kf_block
     - global route on the current tile's global-route views (estimate)
     - +28.6
     - 0
     - -2.8
     - 0
     - not run
     - top only
     - `block_clock_tree <block_clock_tree.rst>`__, trial C
   * - T7
     - kf_tile
     - detailed route, 0 violations after nine passes; lost to a missing source in the stage's
       own check, run again
     - +7.2 (global route)
     - 0
     - +4.5 (global route)
     - 0
     - 0 (router)
     - not read
     - `tile_back <tile_back.rst>`__, third run
   * - BD
     - kf_block
     - filled and extracted, on the tile's global-route views (estimate)
     - +66.1
     - 0
     - -7.0
     - 0
     - 0 (router)
     - 215,243.6 (top cells and tiles' outlines)
     - `block_clock_tree <block_clock_tree.rst>`__, trial D
   * - BE
     - kf_block
     - filled and extracted by the committed flow, on the tile's global-route views (estimate)
     - +52.0
     - 0
     - -0.1
     - 0
     - 1 (router, M6 short)
     - not read
     - `block_clock_tree <block_clock_tree.rst>`__, first run on the committed flow
   * - TE
     - kf_tile
     - routed, filled, extracted, GDS; complete sign-off run (before its ECO): every check's
       own items pass but electrical (13 slews, 2 scan outputs without a buffer)
     - +7.0
     - 0
     - +1.4
     - 0
     - 0 (router); deck: none outside the stock rules on 36 of 128 windows
     - 7,027.9
     - `tile_back <tile_back.rst>`__, sign-off of the second route
   * - TF
     - kf_tile
     - ECO (scan-output buffers, 1,323 hold buffers), routed, filled, extracted, GDS, views;
       complete sign-off run: open on electrical (4 slews), all else passes
     - +7.2
     - 0
     - +9.1
     - 0
     - 0 (router); deck: none outside the stock rules on 36 of 128 windows
     - 7,124.6
     - `tile_back <tile_back.rst>`__, ECO on the routed tile
   * - BF
     - kf_block
     - ECO on the tile's pre-ECO views, filled, extracted, GDS; trial sign-off without the deck
     - +52.6
     - 0
     - +10.1
     - 0
     - 1 (router, M6 short in the band)
     - not read
     - `block_clock_tree <block_clock_tree.rst>`__, block ECO
   * - BG
     - kf_block
     - ECO database read back on the tile's final abstract, GDS with the final tile; complete
       sign-off run on the tile's final views: SIGNOFF FAIL on drc, open on clocks, routing,
       ir, mutants and levels
     - +52.2
     - 0
     - +10.1
     - 0
     - 1 (M6 short); deck: 2 markers of M4.W.3 on 510 of 2,550 windows
     - 1,281.8 (top cells), 187,958.7 of tiles and SRAMs
     - `block_clock_tree <block_clock_tree.rst>`__, block sign-off on the final tile views
   * - TG
     - kf_tile
     - second ECO (three slew buffers), routed, filled, extracted, GDS, views; complete sign-off
       run: SIGNOFF PASS
     - +6.7
     - 0
     - +9.0
     - 0
     - 0 (router); deck: none outside the stock rules
     - 7,124.9
     - `tile_back <tile_back.rst>`__, sign-off of the tile after its second ECO
   * - BH0
     - kf_block
     - second ECO, two attempts stopped by the script's own check before detailed route: the band
       net still had M6 and M7 guides after a region adjustment and then a temporary M7
       obstruction (incremental global route had not rerouted it)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `block_clock_tree <block_clock_tree.rst>`__, second block ECO
   * - BH
     - kf_block
     - second ECO (clock buffer for one register, band net below M6, reset-tree net rerouted),
       on the tile's views of its first ECO; complete sign-off run: SIGNOFF OPEN on mutants, ir
       and levels
     - +31.4
     - 0
     - +14.4
     - 0
     - 0 (router); deck: none outside the stock rules on 510 of 2,550 windows
     - 1,282.0 (top cells), 187,958.7 of tiles and SRAMs
     - `block_clock_tree <block_clock_tree.rst>`__, block sign-off after the second ECO
   * - TG2
     - kf_tile
     - TG's database, views written again with the derates on the check arcs; complete sign-off
       run: SIGNOFF PASS
     - +6.7
     - 0
     - +9.0
     - 0
     - 0 (router); deck: none outside the stock rules
     - 7,124.9
     - `block_closure <block_closure.rst>`__, tile models with the derates
   * - BI
     - kf_block
     - global route with the new west-end grid and tree (estimate: drop 0.65% on BH's powers);
       detailed route cut off when the build machine was shut down
     - +11.2
     - 0
     - +22.0
     - 0
     - not run
     - not read
     - `block_closure <block_closure.rst>`__, power grid and block clock tree
   * - TH0
     - kf_tile
     - global route, hold margin 10 ps from the tree on; stopped one minute into detailed route
     - -21.1
     - -261.9
     - -20.4
     - 0
     - not run
     - 7,331.8
     - `block_closure <block_closure.rst>`__, rebuild on a new machine
   * - TH
     - kf_tile
     - detailed route (0 violations), fill and extraction; first ECO stopped in detailed route
       by DRT-1231
     - -2.0
     - -2.0
     - +6.1
     - 0
     - 0 (router, before the ECO)
     - 7,341.2 after global route
     - `block_closure <block_closure.rst>`__, rebuild on a new machine
   * - BJ
     - kf_block
     - detailed route (3 M6 shorts left), fill and extraction, on TH's global-route views; ECOs
       not run
     - +55.2
     - 0
     - -3.4
     - 0
     - 3 (router)
     - 215,243.6 with tiles and SRAMs
     - `block_closure <block_closure.rst>`__, rebuild on a new machine
   * - BK
     - kf_block
     - BJ's placement, tree built again with the SRAMs aimed at the tiles' registers; routed,
       both ECOs on TH's routed views; sign-off run (flow cdcea9b): ir passes, routing fails
     - +48.7
     - 0
     - +10.5
     - 0
     - router 1 before the ECO, 0 after; sign-off routing: 18 (3 at ECO wires, 15 at the
       tiles' grown abstract)
     - 189,233.5 with tiles and SRAMs (at global route)
     - `block_closure <block_closure.rst>`__, block, run BK
   * - TH (ECOs)
     - kf_tile
     - both ECOs on TH's routed tile with the clock balance and the held ECO route; sign-off
       run (flow cdcea9b): routing and drc fail, the rest passes
     - +3.3
     - 0
     - +9.4
     - 0
     - router 0; sign-off routing check: 188 corner spacings, 4 end-of-line; deck: 69 markers
       at ECO wires on 36 of 128 windows
     - not read (the flow's figure counts the fill cells)
     - `tile_clock_eco <tile_clock_eco.rst>`__
   * - BL
     - kf_block
     - BK's flow on the tile abstract with whole-die obstructions; routed, both ECOs on TH's
       routed views (flow 1082333); routing-only partial sign-off run
     - +49.5
     - 0
     - +10.8
     - 0
     - router 1 before the ECO, 0 after; sign-off routing check: 1 corner spacing at an ECO wire
     - 189,233.6 with tiles and SRAMs (at global route)
     - `block_closure <block_closure.rst>`__, block, run BL
   * - TH (two-pass ECO route)
     - kf_tile
     - both ECOs again with the two-pass ECO route (flow 1082333); sign-off run: routing fails,
       drc open
     - +3.2
     - 0
     - +9.5
     - 0
     - router 0; sign-off routing check: 191 corner spacings, 8 end-of-line; deck: 74 markers
       on 36 of 128 windows
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__
   * - TH (ECOs again)
     - kf_tile
     - both ECOs again with the flow's one-pass ECO route and shorter later rounds (flow
       32d924b); sign-off run: routing fails, drc open
     - +3.2
     - 0
     - +9.6
     - 0
     - router 0; sign-off routing check: 193 corner spacings, 4 end-of-line; deck: 72 markers
       on 36 of 128 windows
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__
   * - TI
     - kf_tile
     - TH's flow to ``6_final``, rebuilt from an empty build folder (route repeated TH's pass
       for pass); both ECOs with near nets regular, the per-round check, up to six rounds and
       the leaf-trim step of the clock balance at a 40 ps span (aa2154c); running at this
       landing
     - not read
     - not read
     - not read
     - 0
     - router 0 after the ninth pass of detailed route; first ECO's check: 42, 17, 17, 12, 14
       markers at routed nets in five rounds
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TI
   * - BM
     - kf_block
     - BL's flow rebuilt from an empty build folder on TI's global-route views; routed and
       ``6_final``; ECOs wait for TI's views
     - +49.8 (``6_final``)
     - 0
     - -2.1 (``6_final``, before the ECO's hold repair)
     - 0
     - router 5 after detailed route
     - not read
     - `block_closure <block_closure.rst>`__
   * - TJ
     - kf_tile
     - rebuilt from an empty build folder on a new build machine with flow 85cc91f (TH's flow to
       ``6_final``; global route did not repeat TH's); both ECOs with markers matched by database
       names and second sessions of ten iterations; views, GDS, sign-off: SIGNOFF FAIL on slack,
       lvs and routing (three shorts of one net), every other check passed
     - -3.9 (sign-off, SS)
     - -11.4 (sign-off, 6 endpoints)
     - +10.0 (sign-off, FF)
     - 0
     - first ECO's check: 12, 14, 8, 7, 5, 4 markers at routed nets, second's 9, 5, 0; sign-off:
       deck clean outside the stock rules on 36 windows, routing check 3 M3 shorts against the
       supply
     - 7,301.1
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TJ
   * - BN
     - kf_block
     - BL's flow rebuilt from an empty build folder on TJ's global-route views; routed and
       ``6_final``; ECOs wait for TJ's views
     - +49.9 (``6_final``)
     - 0
     - -1.7 (``6_final``, before the ECO's hold repair)
     - 0
     - router 2 after detailed route
     - not read
     - `block_closure <block_closure.rst>`__, run BN
   * - TJ-trial
     - kf_tile
     - the ECO route mend of fadcd4f on a copy of TJ's ``6_final``, first ECO only; stopped
       before its third round at the session's end
     - not read
     - not read
     - not read
     - 0
     - first ECO's check: 12 markers at routed nets after round 1 (TJ's, repeated exactly), 7
       after round 2 (TJ 14)
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TJ, last section
   * - TK
     - kf_tile
     - TJ through its first ECO; second ECO of 96d6bd9 (the first ECO's leftover markers routed
       again, setup repair with buffering), third of c418f3d (threshold swaps on the extraction);
       **SIGNOFF PASS**
     - +3.0 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - second ECO's check: 9, 1, 0 markers at routed nets; sign-off: routing clean, deck clean
       outside the stock rules on 36 windows, lvs clean
     - 7,301.1
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TK
   * - BN (ECOs, sign-off)
     - kf_block
     - BN's ECOs on TK's routed views (flow c418f3d), sign-off with the bench fix of 8beccd1;
       SIGNOFF FAIL on drc only
     - +51.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - ECO check 0 markers; sign-off: routing clean, lvs clean, deck 2 M4.W.3 (one bare
       double-width M4 jog) on 510 of 2,550 windows
     - not read
     - `block_closure <block_closure.rst>`__, BN's ECOs and sign-off
   * - TK (8_eco)
     - kf_tile
     - whole sign-off run on the second ECO's database (flow 96d6bd9), before the third ECO;
       SIGNOFF FAIL on the pending rows of routing and lvs (nothing failed under them) and slack
       OPEN
     - -5.9 (sign-off)
     - -27.1 (flow)
     - +10.0 (sign-off, FF)
     - 0
     - routing and lvs clean, deck clean on 36 windows
     - 7,301.1
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TK
   * - BN (17e54ed)
     - kf_block
     - line-end patches as special wiring, which the DEF writer left out; SIGNOFF FAIL on the same
       two M4.W.3 markers
     - +51.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - deck 2 M4.W.3 on 510 windows; routing and lvs clean
     - not read
     - `block_closure <block_closure.rst>`__, BN's line-end patches
   * - BN (c0de6ed)
     - kf_block
     - line-end patches as DEF RECT patches; run stopped after the routing check failed
     - not read
     - not read
     - not read
     - 0
     - routing check: 40 Rect_Only and 1 Metal_Spacing on M4 at the patched jogs
     - not read
     - `block_closure <block_closure.rst>`__, BN's line-end patches
   * - BN (final)
     - kf_block
     - BN's second ECO with the short double-width M4 jogs narrowed (flow bb0bf74), on TK's
       views and GDS; **SIGNOFF PASS**
     - +51.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - sign-off: routing clean, lvs clean, deck clean outside the stock rules on 510 of 2,550
       windows
     - 1,278.7 (top cells)
     - `block_closure <block_closure.rst>`__, sign-off of BN on the narrowed jogs
   * - release 1.0
     - both
     - ``signoff run --release`` from a clean checkout of 2314ee9 on TK's and BN's databases;
       **SIGNOFF PASS** on both (tile 28 passed, block 30 passed, record included)
     - +3.0 (tile), +51.8 (block)
     - 0
     - +10.0 (tile), +11.3 (block)
     - 0
     - as TK and BN
     - as TK and BN
     - ``doc/release.rst``
   * - BN (table models)
     - kf_block
     - TK's views with measured check tables and a shortest-path clock-to-output arc (flow
       d366166); the block's ECOs made again on them give BN's netlist and DEF unchanged;
       **SIGNOFF PASS**; flat timing within 8.1 ps at SS and 4.1 ps at FF (PASS; 50.4 ps on the
       models of before under the same check)
     - +51.8 (sign-off)
     - 0
     - +11.5 (sign-off; +11.8 at SS)
     - 0
     - as BN (final)
     - 1,278.7 (top cells)
     - `block_closure <block_closure.rst>`__, tile models with measured tables; sign-off of BN
       on the table models
   * - TL
     - kf_tile
     - TK's flow rebuilt from an empty build folder on a new machine; repeated TH's stages, not
       TK's; stopped in the first ECO's third round, unsigned
     - -2.0 (``6_final``)
     - not read
     - +6.1 (``6_final``)
     - 0
     - route 0 violations; first ECO's check 46, then 15 markers at routed nets
     - 7,341.2 (global route)
     - `tile_clock_eco <tile_clock_eco.rst>`__, run TL
   * - BO
     - kf_block
     - the block on TL's global-route views, to ``6_final``; overwritten by BP, no ECO
     - +49.5 (``6_final``)
     - 0
     - -1.6 (``6_final``, before the ECOs' hold repair)
     - 0
     - route 1 violation (an M6 short against an obstruction)
     - not read
     - this table only
   * - TX
     - kf_tile
     - TL's placement, the tree in SLVT; tree step and global route on six threads in a scratch
       build; detailed route stopped at once for memory
     - +7.3 (global route)
     - not read
     - +10.0 (global route)
     - 0
     - not run
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__, clock tree in SLVT
   * - TM
     - kf_tile
     - the flow with the SLVT tree, from TL's placement; global route repeated TX's (50,104
       cells, 5,518 hold buffers); ``6_final``; tile clock check on its own extraction 256.7 ps
       and 79.5 ps at SS (PASS, no margin); ECOs started
     - +1.1 (``6_final``)
     - 0
     - +7.4 (``6_final``)
     - 0
     - route 0 violations
     - 7,121.7 (global route)
     - `tile_clock_eco <tile_clock_eco.rst>`__, clock tree in SLVT
   * - BP
     - kf_block
     - the block on TM's global-route views (tiles' registers aimed at about 494 ps at SS,
       against 554 on BO's), to ``6_final``; block clock check with its own extraction and TM's
       global-route models 527.7 ps and 126.1 ps at SS (FAIL; BN on TJ's global-route models
       read 595.9 and 143.2)
     - +60.8 (``6_final``)
     - 0
     - -4.7 (``6_final``, before the ECOs' hold repair)
     - 0
     - route 3 violations
     - not read
     - this table only
   * - TN
     - kf_tile
     - ``make -j2 signoff`` from an empty build folder on the flow of 13ecbcf (the SLVT tree),
       synthesis on; global route setup +5.3 ps at SS, hold +7.7 ps at FF (TM, from TL's
       placement: +7.3); detailed route 0 violations in about 75 minutes at 10 threads beside
       the block; ``6_final`` setup -4.0 ps at SS, hold +5.4 ps at FF; first ECO (148 cells
       new or resized, 336 nets routed in its six rounds, 0 markers left, about 3 hours): setup
       -5.0 ps at SS, hold +9.8 ps at FF on its extraction, slews left to the second ECO; the
       second (60 cells new or resized, 187 nets routed in six rounds) left 6 markers at the
       slew net ``eco2_slew_net_213917``; with the third ECO of 13ecbcf (one SLVT swap, +2.1 ps)
       sign-off FAIL on one M3 corner spacing (routing; 26 passed). The third ECO of f8f13c4
       routed ``_02729_`` again in one round, 0 markers at routed nets, five markers inside the
       slew net's wire kept; setup +2.1 ps at SS, hold +9.8 ps at FF on its extraction; its
       sign-off failed lvs (5 M2 patches missing from the GDS, lost when the extractor
       re-encoded the wires before the database was written; mended in 1dc3ff2). With 1dc3ff2,
       in ``make -j2 signoff``: SIGNOFF PASS (28 passed); tile clock check 250.0 ps and 70.2 ps
       at SS on sign-off's extraction
     - +2.1 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - second ECO: 6 markers; third: 0 at routed nets, 5 kept inside one net; routing and deck
       clean in sign-off
     - not read
     - `tile_clock_eco <tile_clock_eco.rst>`__, rebuild from an empty build folder
   * - BQ
     - kf_block
     - the block of the same ``make -j2 signoff``, on TN's global-route views, to ``6_final``
       (+66.0 ps); its ECOs on TN's routed views of the third ECO of 13ecbcf: 47 nets routed,
       0 markers, seven M4 jogs narrowed; trial sign-off FAIL on drc (the tile's M3 corner
       spacing in tiles 2 and 3, and M5.W.3 at a double-width M5 jog, mended in 54c4460),
       levels (the tile's run failed) and record (BN's figures). ECOs again on TN's views of
       1dc3ff2 with the M5 jogs narrowed, in ``make -j2 signoff``: SIGNOFF PASS (30 passed);
       block clock check on sign-off's extraction 111.7 ps at
       SS and 116.6 ps at FF (FAIL, signoff/pending)
     - +60.1 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - ECO 0 markers; deck clean outside the stock rules on 510 of 2,550 windows
     - 1,233 (top cells, sign-off)
     - `tile_clock_eco <tile_clock_eco.rst>`__, rebuild from an empty build folder
