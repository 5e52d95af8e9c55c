kf_tile clock tree and routing, first run
=========================================

The first pass through the back end ran on the placement of the tile flow as it stood before
the placement growth was raised from 1.09 to 1.11 (34,939 cells, 58.58% utilization, setup WNS
+14.4 ps at SS after placement). The scripts are the committed stage scripts
(``flow/kf_tile/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl``, ``finish.tcl``,
``views.tcl``, ``abstract.tcl``), run stage by stage into a scratch build folder. Timing is at SS
with 5% derates and 28 ps setup uncertainty, hold at FF with 8 ps, both corners loaded.

Clock tree
----------

A trial with the stock tree read 116 to 268 ps of insertion and 152 ps of skew from
``report_clock_latency``. With SS and FF loaded in one session that report takes its minimum
from the fast corner and its maximum from the slow one. Read at one corner, as sign-off reads
it (the mean of early and late arrival at each register), the same tree spans:

::

  cts: SS clock arrival 211.1 to 246.9 ps, mean 235.5 ps, skew 35.9 ps over 4042 registers
  latency FF all min 126.2 max 149.9 skew 23.7 mean 140.3

The builder already balances the 92 gated branches against the 671 free registers by their
averages (``CTS-0033 Balancing latency``, 13 delay buffers). Free registers arrive at 232.5 to
245.5 ps. What is left is the spread between the gates themselves, each of whose branches is
tight within a few ps: the earliest branch (``u_fit.u_rphi.u_mac0.u_product``, 32 registers)
arrives at 211 ps, the latest at 247 ps.

The stage now delays a gate by one BUFx4 ahead of its clock pin where that keeps the branch
within 3 ps of the latest register. The buffer is worth 26.6 ps at SS, so only the earliest gate
qualifies:

::

  cts: 1 clock gates delayed by one BUFx4_ASAP7_75t_L, 26.6 ps at SS
  trim: SS clock arrival 217.8 to 246.9 ps, mean 235.6 ps, skew 29.1 ps over 4042 registers
  repair: SS clock arrival 216.7 to 248.7 ps, mean 235.6 ps, skew 32.0 ps over 4042 registers

OpenSTA's own report, at SS alone and with the early and late derates on opposite ends, gives
198.1 to 269.4 ps (71.3 ps). The limit (350 ps insertion, 80 ps skew) and the plan (300 ps,
50 ps) are met either way at SS.

After the tree the constraints are read again, so the port budgets count from the mean
arrival, and setup and hold are repaired at SS and FF with the scan enable's case lifted (so
that shift paths into SI get hold buffers as well).

::

  RSZ-0094 Found 503 endpoints with setup violations.   WNS -33.7 ps (10 ps margin)
  RSZ-0046 Found 1381 endpoints with hold violations.   WNS -82.5 ps at west_data[62]
  RSZ-0032 Inserted 2557 hold buffers.

Global route
------------

M2 to M6 for signals (adjustments 0.5 on M2, 0.3 above), M4 to M6 for the clock. The first pass
overflowed and cleared in its extra iterations:

::

  M2   141074  82485  58.47%   0 / 0 / 0
  M6    89824  11102  12.36%   0 / 0 / 0
  Total 811663 328554 40.48%   0 / 0 / 0

Repair on global-route parasitics found 627 setup endpoints (WNS -69.1 ps with the 10 ps
margin) and took them to -1.4 ps with the margin, then 156 hold endpoints (157 buffers). The
setup repair took about 20 minutes.

A check that read the router's congestion report files as overflow failed this stage once,
although the final congestion was zero: the router writes that file during its iterations. The
check was dropped, because the router stops the stage on overflow that it cannot clear.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - util
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - SLVT
     - skew SS (ps)
   * - placement
     - 34,939
     - 58.58%
     - +14.4
     - 0
     - -33.0
     - -34.9
     - 0 (trial)
     - not run
     - 6.14%
     - ideal
   * - clock tree
     - 38,406
     - 63.27%
     - +10.0
     - 0
     - +11.9
     - -1.1
     - not run
     - not run
     - 7.33%
     - 32.0
   * - global route
     - 38,780
     - 63.69%
     - +7.2
     - 0
     - +10.4
     - -4.0
     - 0
     - not run
     - 10.73%
     - not read

Detailed route
--------------

Eight threads, M2 to M6. The first iteration took 27 minutes and left 14,882 violations, most
of them shorts on M3 and end-of-line keep-outs on M2 where the placement is densest (the north
two thirds of the tile; the south-east corner is nearly empty):

::

  Viol/Layer     M1    M2    V2    M3    V3    M4    V4    M5    V5    M6
  CutSpcTbl       0     0     0     0   176     0   133     0     1     0
  EOL             0   485     0   153     0    88     0     1     0     1
  Metal Spacing  65   207     0   901     0   158     0    59     0     0
  Recheck         6  2110     0  1373     0   346     0    56     0     5
  Short           0   654    20  3313    21   161    21   127     4     2
  eolKeepOut      0  3351     0   413     0   459     0     9     0     3

The second iteration was at 11,784 violations after 40% and 17 minutes. The run had not
finished when this record was written, so no routed database, GDS, views or sign-off result
exists from it yet.

Not run or unchecked
--------------------

- Fill, extraction, the M6 band check on routed wires, GDS, LEF and Liberty views, sign-off.
- The committed placement (growth 1.11, 57.65% utilization) has not been through the back end.

The picture of the scratch tile was replaced by that of the second run (below).

Second run, current RTL
=======================

The placement S3 of ``tile_place_scatter.rst`` (RTL 4b7343f, 42,817 cells, 57.52%, +22.0 ps)
was taken through the committed stages with eight threads into a build folder of its own.

Global-route derating
---------------------

Before this run the derating was raised to 0.6 on M2 and 0.5 on M3, to move wire off the two
layers that held most of the first run's detailed-route violations. On the old engine's
placement that moved demand up (M2 from 82,485 to 67,633, M3 from 127,550 to 109,730, M4 to M6
to 45, 43 and 24% of their tracks) but global route needed 42 extra passes, repair on its
parasitics started at -277 ps and took over an hour, and the incremental pass after repair
dropped the clock nets' non-default rules to clear congestion (GRT-0273). On the current tile
the first pass still had overflow after 64 extra passes and began dropping rules again. That
run was stopped and the derating returned to 0.5 and 0.3.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - util
     - WNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - SLVT
     - skew SS (ps)
   * - placement
     - 42,817
     - 57.52%
     - +22.0
     - -33.0
     - -34.9
     - not run
     - 0.18%
     - ideal
   * - clock tree
     - not read
     - not read
     - +7.3
     - +15.4
     - 0.0
     - not run
     - not read
     - 28.0
   * - global route
     - 48,772
     - 63.35%
     - +7.2
     - +19.7
     - +4.5
     - 0
     - 1.52%
     - not read

The tree: SS arrival 235.6 to 263.6 ps, mean 248.6 ps, skew 28.0 ps over 5,926 registers; FF
140.0 to 158.2 ps, skew 18.1 ps. Global route cleared its overflow in 10 extra passes::

  M2   186614  113001  60.55%   0 / 0 / 0
  M3   296515  169829  57.28%   0 / 0 / 0
  M4   266919   96577  36.18%   0 / 0 / 0
  M5   209069   57933  27.71%   0 / 0 / 0
  M6   119628   18755  15.68%   0 / 0 / 0

Repair on its parasitics found 1,056 setup endpoints and ended at +10.0 ps with its 10 ps
margin, then took hold from -67.4 ps (scan inputs) to clean.

Detailed route, eight threads: 20,462 violations after the first iteration (35 minutes, while a
stray global route of the stopped run still held eight threads), 6,052 after the second. The
run was still going when this record was written; the DRC count, GDS, views and sign-off of
this tile are not in it.

``kf_tile_grt.png`` beside this record is this run's tile after global route: the chain pins in
the north third of the west and east edges, the M6 band over the middle third with no strap
in it, and the register, clock and scan pins on the south edge. It was drawn by
``flow/common/picture.tcl`` from the global-route database and scaled to 400 pixels wide.

Third run, rebuilt on a new machine
===================================

The build folder was empty, so the tile was rebuilt from the committed files with
``make tile-views tile-route-picture`` (eight threads a stage, ten for detailed route). Every
figure up to global route equals the second run's: 43,586 cells synthesized, +22.0 ps and
57.52% at placement, +7.3 ps after the tree, +7.2 ps, hold +19.7 ps at SS and +4.5 ps at FF,
48,772 cells and 63.35% after global route. Synthesis to global route took 48 minutes.

Detailed route to the end
-------------------------

Ten threads, with a block trial at four threads and sign-off trials beside it. The router
cleared every violation in nine passes, from 13:36 to 16:55 by the clock:

.. list-table::
   :header-rows: 1

   * - pass
     - kind
     - violations after
     - minutes
     - memory (GB)
   * - 0
     - first route
     - 20,447
     - 25.6
     - 13.9
   * - 1
     - optimization
     - 6,105
     - 41.1
     - 15.9
   * - 2
     - optimization
     - 5,463
     - 40.9
     - 16.4
   * - 3
     - optimization
     - 373
     - 30.8
     - 16.6
   * - 4
     - optimization
     - 42
     - 12.6
     - 16.4
   * - 5
     - guides tiles
     - 17
     - 3.3
     - 16.4
   * - 6
     - guides tiles
     - 17
     - 2.0
     - 16.4
   * - 7
     - stubborn tiles
     - 1
     - about 36
     - up to 39.8
   * - 8
     - stubborn tiles
     - 0
     - not read
     - not read

The stubborn-tiles pass took the router's memory from 16 GB to 39.8 GB on a 47 GB machine with
no swap; a sign-off trial beside it was stopped and a swap file added so that the router was not
killed. The next run of this stage should have the machine to itself, or swap.

The stage then stopped at its own band check (``invalid command name "check_band"``): the
script had never reached its end before, and did not source ``band_check.tcl``. The routed
database had not been written, so the route was lost. The script now sources the check, and
writes the routed database before any check can stop it. The route was started again at the
same thread count, from which the same result is expected.

Stages after the route, tried on a copy of the global-route database
--------------------------------------------------------------------

Since no run had reached them, the finish, view, abstract and GDS steps were run on a copy of
the global-route database in a scratch folder while the router worked:

- Filling stopped at once with ``DPL-0050 No fillers found for SLVTN``: the placer fills each
  gap with the Vt of its neighbours, and only LVT fillers were named. The stage now names the
  SLVT fillers too.
- The abstract from that copy equals the global-route abstract, line for line: pins and
  obstructions do not change with routing, and the M6 band is open in both.
- The GDS streamed with every cell matched. The Liberty step ran without parasitics.
- ``signoff run --only structure,crossings,placement,macros,grid,drc`` on that copy passed
  each of those checks. The deck ran on 36 of the die's 128 windows and took 51 minutes on
  one core; 64,009 markers lay in rules that stock blocks also break (the supply grid's stacked
  vias, ``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` for the most part), and none elsewhere. Power and
  drop need extracted wires and could not run on it.

The second route, with the fixed script, repeated the first pass for pass (20,447, 6,105,
5,463, 373, 42, 17, 17, then 0) and this time kept its database (20:28)::

  detail route: no violations
  [INFO ANT-0002] Found 0 net violations.
  route: no M6 shape in the band (50.848 to 101.920 um) among 3837

Fill, extraction, views and GDS of the second route
---------------------------------------------------

The finish stage filled and extracted the routed tile (48,444 nets, 473,881 resistor segments).
The flow's own figures after extraction, both corners in one session with the SPEF read for
each, equal sign-off's below to the tenth of a ps::

  setup_wns_SS_ps 7.0      hold_wns_SS_ps 13.3
  setup_wns_FF_ps 285.1    hold_wns_FF_ps 1.4

The GDS step then stopped on ``RuntimeError: Cannot determine format from filename in
Layout.write``: KLayout takes the format from the file's extension, and the rule wrote to
``6_final.gds.new``. Both levels' rules now write ``*.partial.gds`` and rename it when whole.
The views (one corner a session, no driving cell) and the abstract were written. The final
abstract differs from the global-route one only in the height of its cover: every OBS rect
now reaches 152.294 um where it reached 151.763 (the routed tile's top wires), inside the
152.82 um outline. Of the block's wires, nine segments on M2 to M4 run over tiles 0 and 7 at
152.397 to 152.412 um in the tile's frame, 0.09 um or more above the new cover, which leaves
the minimum spacing; all other block wires inside a tile's outline are pin access on the
tile's south edge.

Sign-off of the second route (before its ECO)
----------------------------------------------

``signoff run signoff/kf_tile.toml -j 9 --record`` on ``6_final`` (32 minutes). Every check
passed its own items, and failed only on the pending rows that the earlier runs had left
(``nothing fails under the pending row ...: remove the row``), except one:

::

  OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 13 pins over; worst u_header0.q[1]$_DFF_P_/D 0.357 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

Figures of that run: setup +7.0 ps at SS, hold +13.3 ps at SS, +4.8 ps at TT and +1.4 ps at
FF (the same in shift mode); port skew 12.0 ps at SS against 47.2 ps; clock pin slew at most
36.1 ps at TT; static drop 0.372% on VDD and 0.338% on VSS against 1%, at 10.2 mW on the
workload at TT; lvs clean (48,446 nets, no open, no short); drc on 36 of 128 windows: no
marker outside the 13 rules that stock blocks break too (67,546 markers there); gate-level
bench passes on both netlists from three random starts and all ones; mutants 28 of 30.

Causes:

- The slews are on three nets that each feed a bit of the load registers (``u_header0``,
  ``u_header1``, ``u_constants`` and the six ``u_stub`` registers, bits 1, 13 and 16): wires
  that detailed routing made longer than global route had estimated. The flow repairs slew
  at global route only.
- Scan stitching joins each chain's last flop's QN to ``scan_out``; that QN also drives logic,
  and nothing puts a buffer at the port afterwards.
- Hold at FF, +1.4 ps, passes, but hold inside a hardened block reads 4 to 6 ps worse when the
  block is timed flat, with the block's tree driving the tile's clock pin, than on the tile
  alone.

Fix: a scripted ECO stage on the routed, filled tile (``flow/kf_tile/eco.tcl``, ``7_eco``),
which the GDS, the views and sign-off now take: it reads the tile's extraction, puts a BUFx2
between each scan output's net and its port, runs ``repair_design`` and ``repair_timing -hold
-hold_margin 10`` (scan enable's case lifted), legalizes only new and resized cells, destroys
the wires of the nets that touch them and routes incrementally, then fills and extracts again.
The block gets the same kind of stage (``flow/kf_block/eco.tcl``), on the routed tile's views,
which also reroutes the nets that its detailed route left in a violation.

ECO on the routed tile
----------------------

``make tile-eco`` (``flow/kf_tile/eco.tcl``, eight threads, beside the block's own ECO at
five), then ``make tile-views tile-gds tile-route-picture``.

- Scan outputs: ``scan_out[0]`` and ``[1]`` each got a BUFx2 between the last flop's QN net
  (``_00525_``, ``_00557_``) and the port.
- ``repair_design`` found 3 slew violations on the extracted tile and inserted 1 buffer.
- ``repair_timing -hold -hold_margin 10`` (scan enable's case lifted): 1,322 endpoints below
  the margin, 1,323 hold buffers, +1.4% area, worst hold on the repaired view from 1.4 to
  10.0 ps.
- 1,326 new or resized cells legalized among the locked ones; the wires of 1,325 nets
  destroyed.
- Detailed route in the router's incremental mode: 2,781 violations after the first pass,
  1,048, 1,005, 33, 7, 5, 5, then 0 after the eighth pass; the passes took 35, 43, 26, 29,
  3, 1, 1 and 22 minutes, 2 h 40 min in all, with the block's ECO and sign-off trial beside it.
  The first pass visits the whole tile even though it only routes the nets without wires.
- After fill and extraction (``7_eco``): setup +7.2 ps at SS, hold +23.0 ps at SS and +9.1 ps
  at FF, no M6 shape in the band among 4,003.

Still over the slew limit after the ECO (the flow's own report at SS)::

  u_header0.q[1]$_DFF_P_/D              320.00  357.44  -37.44 (VIOLATED)
  u_header1.q[1]$_DFF_P_/D              320.00  353.52  -33.52 (VIOLATED)
  u_constants.q[1]$_DFF_P_/D            320.00  349.12  -29.12 (VIOLATED)
  u_fit.u_rz.u2_a_select[0]$_DFF_P_/D   320.00  324.27   -4.27 (VIOLATED)

The first three share one net, ``net7196``: a BUFx5 at (3, 115) um by the west edge drives
four load-register D pins at (37, 70), (48, 85), (60, 73) and (74, 115) um through 37.5 fF of
wire, three of them under the M6 band, where the net must stay on M2 to M5. The slew comes from
the wire's resistance, not the driver's strength, and ``repair_design`` did not split the net.
The mend is a buffer at the loads' centroid under the band (``insert_buffer -load_pins``), one
more ECO round; not run in this session.

Sign-off of the tile after its ECO
-----------------------------------

``signoff run signoff/kf_tile.toml --record`` on ``7_eco`` (flow 9a4777b). Figures:

- Setup +7.2 ps at SS (``u_fit.u_rphi.u_pht0.q[6]`` to ``u_mac1.sum_vector[16]``), +254.1 ps
  at TT, +286.0 ps at FF; hold +23.0 ps at SS, +14.9 ps at TT, +9.1 ps at FF; output hold
  +27.6 ps at TT. Shift mode the same for hold.
- Port skew 11.5 ps against 47.2 ps; clock pin slew at most 36.3 ps at TT.
- 50,098 placed cells, 7,124.6 um2 of cells, 64.2% of the core.
- Power 10.22 mW on the workload at TT (2.91 mW of it in the clock); static drop 0.373% on
  VDD and 0.336% on VSS.
- lvs: no open among 49,772 nets, no short, every port labelled. drc: no marker outside the
  13 rules that stock blocks break (67,622 markers there), on 36 of 128 windows.
- Equivalence with the synthesized netlist and with the RTL proved on all 132 outputs and
  5,926 (5,747) registers, with scan_en at 0; gate-level bench passes on both netlists from
  three random starts and all ones; mutants 28 of 30, control 20 of 20.
- electrical: the 4 slews above, the only miss (``signoff/pending``).

The project's clock check on this database and sign-off's extraction: insertion 287.4 ps and
skew 79.5 ps at SS, 177.9 ps and 51.6 ps at FF. On the database before the ECO it read 80.1 ps
at SS, over the 80 ps limit; the ECO's buffers moved no clock pin, so the difference is the
rerouted wires. The check's skew spans the earliest arrival with the 5% early derate to the
latest with the 5% late derate, so it has no margin left at SS.

The run's first pass was judged against the open-items list of the unrouted levels and ended
``SIGNOFF FAIL`` on rows under which nothing failed any more; it was run again once the list
was rewritten.

Second ECO: slews on the first ECO's extraction
-----------------------------------------------

``make tile-eco`` now ends in ``8_eco`` (``flow/kf_tile/eco2.tcl``, eight threads, beside the
block's second ECO at seven), then ``make tile-views tile-gds tile-route-picture``. The stage
reads ``7_eco`` and its extraction and takes every input pin whose slew at any corner lies
within 20 ps of the 320 ps limit off its net, behind a BUFx4 placed halfway between the net's
driver and the centroid of those pins. Only the new buffers move; only their nets are routed.

The pins it found, at SS::

  eco2: g_stub[0].u_stub.q[51]$_DFF_P_/D 307.8 ps on net7253     (six u_stub registers and
  eco2: u_constants.q[54]$_DFF_P_/D 306.7 ps on net7253           u_constants, 306.7 to 308.1)
  eco2: u_constants.q[1]$_DFF_P_/D 349.1 ps on net7196
  eco2: u_header0.q[1]$_DFF_P_/D 357.4 ps on net7196
  eco2: u_header1.q[1]$_DFF_P_/D 353.5 ps on net7196
  eco2: u_fit.u_rz.u2_a_select[0]$_DFF_P_/D 324.3 ps on _06212_
  eco2: eco2_slew_buffer_0 at (45.94, 103.47) um drives 7 pins of net7253 (driver place7253)
  eco2: eco2_slew_buffer_1 at (25.80, 95.58) um drives 3 pins of net7196 (driver place7196)
  eco2: eco2_slew_buffer_2 at (41.54, 91.94) um drives 1 pins of _06212_ (driver _42693_)

The detailed route again visited the whole tile for three buffers: 522 violations after the
first pass, then 370, 371, 3, 2, 2 and 0 after the seventh; the passes took 38, 37, 18, 17, 2,
2 and 13 minutes, 2 h 7 min in all, with the block's second ECO and then its sign-off beside
it. After fill and extraction the flow reads no input pin over 320 ps, setup +6.7 ps at SS
(+7.2 before), hold +23.0 ps at SS and +9.0 ps at FF (+9.1), and no M6 shape in the band among
4,076. The abstract is unchanged byte for byte; the Liberty views move by about 0.2 ps on the
two inputs whose nets got a buffer.

Sign-off of the tile after its second ECO
------------------------------------------

``signoff run signoff/kf_tile.toml -j 5 --record`` on ``8_eco`` (flow 1408b1b), beside the
block's sign-off run::

  SIGNOFF PASS kf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

- electrical: no pin over the limits; the worst D-pin slew is 291.0 ps at SS
  (``u_fit.u_rphi.u1_a_select[12]``), 274.6 ps at TT and FF.
- Setup +6.7 ps at SS, +254.2 ps at TT, +381.3 ps at FF; hold +23.0 ps at SS, +15.2 ps at TT,
  +9.0 ps at FF (``u_fit.u_rz.u_predicted`` entry 0 into entry 1, a shift path); output hold
  +12.6 ps at FF. Port skew 11.3 ps at SS against 47.2; clock pin slew 36.3 ps at TT.
- Power 10.22 mW on the workload at TT; static drop 0.373% on VDD and 0.336% on VSS.
- lvs: no open among 49,775 nets, no short. drc: nothing outside the rules that stock blocks
  break. Mutants 28 of 30, control 20 of 20.

The project's clock check on this database and sign-off's extraction now fails by 0.6 ps at
SS (``CLOCK_TREE FAIL kf_tile: SS insertion 287.2 ps (limit 350), skew 80.6 ps (limit 80)``;
FF passes at 52.3 ps). It read 79.5 ps on ``7_eco``. The second ECO placed no clock cell; its
router visits the whole tile and may rewire nets it was not asked to touch, and we did not
trace which clock wires changed. The row ``clock_tree_tile`` stands in ``signoff/pending``.
SLVT: 743 of 50,101 cells (1.5%).
