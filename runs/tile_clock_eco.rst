Tile run TH: clock skew on the routed tile, ECO routing held, and the ECOs
==========================================================================

Run TH is the tile of ``runs/block_closure.rst`` (hold margin 10 ps from the tree on, a second
setup and hold round at global route), routed with ten threads to 0 violations. This record
follows it from its routed database (``6_final``) through the two ECO stages, its views and
sign-off. Timing is at SS unless named otherwise.

Why the routed tree missed the skew limit
-----------------------------------------

The project's clock check on TH's ``6_final`` with its own extraction read 101.4 ps at SS
(limit 80) and 71.7 ps at FF. The register clock arrivals of that database were compared, pin
by pin, under three parasitic models (scratch scripts, not committed; 5,926 registers, late
arrival at SS):

.. list-table::
   :header-rows: 1

   * - parasitics
     - all registers (ps)
     - 1,216 free registers, mean (ps)
     - 4,710 gated registers, mean (ps)
   * - placement estimate, clock wires at M5's resistance (the tree's own model)
     - 255.6 to 288.5 (32.9)
     - 272.1
     - 270.1
   * - global-route estimate (``estimate_parasitics -global_routing`` on ``5_1_grt``)
     - 288.0 to 371.8 (83.7)
     - 298.4
     - 345.7
   * - extraction of ``6_final``
     - 251.8 to 319.0 (67.2)
     - 262.6
     - 293.1

The gated registers came 30.5 ps after the free ones once routed, where the tree's estimate
had them 2 ps before. The clock paths of one register of each kind (``report_checks
-format full_clock_expanded``, estimate and extraction) put the difference at the clock port's
net. That net feeds two loads: the first delay buffer of the free registers' tree
(``delaybuf_21_clk_core``, 25 um north of the port) and the root of the clock gates' tree
(``clkbuf_0_clk_core``, at the tile's centre, 78 um north of the port). The delay from the port
to the gates' root was 36.8 ps estimated and 51.9 ps extracted; to the free tree 30.3 ps and
24.2 ps. The routed net (DEF of ``6_final``) leaves the port west along M4 at the die edge for
38 um, runs 71 um north on M5 along the west edge and steps back east to the centre: about 160
um against 78 um straight. Its global-route guide has the same detour, so the global router
chose it for congestion in the centre column, where the clock tree was estimated straight. The
leaf nets that feed the clock gates add 6.5 ps more routed than estimated; the gates
themselves (ICGx1, 28 ps) are the same under both models.

The global-route estimate is no better a model to balance on: it has the detour but reads the
port net's capacitance at 37.6 fF against 21.2 fF extracted, and puts the gated registers 47 ps
after the free ones.

The fix: balance on the extraction
----------------------------------

The tile's first ECO (``flow/kf_tile/eco.tcl``) now starts with ``clock_balance.tcl``, on the
extraction it reads anyway:

1. The free registers' tree is delayed at its root (ahead of ``clkbuf_regs_0_clk_core``) by
   whole BUFx4 buffers, as long as its latest register stays within 3 ps of the gated
   registers' latest.
2. A gate whose branch holds the latest register loses its trim buffer from the tree stage,
   and one whose branch holds the earliest gains one, while that narrows the spread.

Each change is one buffer ahead of one pin of the tree; the changed clock nets are routed with
the ECO's other nets. On TH (the balance's own measure, the mean of early and late arrival):

.. code-block:: text

   balance_before: SS clock arrival 234.7 to 295.3 ps, skew 60.5 ps
   balance_before: FF clock arrival 139.2 to 186.9 ps, skew 47.7 ps
   balance: free registers' root delayed by one BUFx4_ASAP7_75t_L, 23.6 ps at SS
   balance: trim buffer put ahead of u_fit.u_rz.u_history.g_entry\[3\].u_entry.u_gate.u_icg
   balance: trim buffer ahead of u_fit.u_rphi.u_f0.u_gate.u_icg removed
   balance: 1 buffers at the free registers' root, 2 trim changes, 5 clock nets to route
   balance_after: SS clock arrival 255.1 to 293.1 ps, skew 38.1 ps
   balance_after: FF clock arrival 151.4 to 184.8 ps, skew 33.4 ps

The cause itself, the port net's detour at global route, is not mended: a tree rebuilt from
the clock tree stage would meet the same congestion. Routing that net first, or moving the
gates' root towards the port, are the candidates; neither was tried.

ECO routing with every other wire held
--------------------------------------

Before this run, an ECO marked every kept wire FIXED and ran ``detailed_route`` on the whole
tile: the first pass over the tile took 16 min 52 s for 90 nets, and the ECO of session runs
before had not finished in 80 minutes. Now ``route_cleared_nets``
(``flow/common/wire_types.tcl``) writes a DEF of the ECO's database and starts a session of
its own (``flow/common/eco_route.tcl``) in which every routed net that the ECO did not clear is
turned into special wiring of the same shapes. The routers see those as fixed obstacles and
neither rip them up nor check them against each other. Global and detailed route then run on
the cleared nets alone, and their wires come back by name and are encoded into the ECO's
database, where no other wire is written. Where a round leaves violations, the held nets that
the report names are cleared too and routed with the rest in a second round (up to three; the
first round stops at 12 iterations). The ECO then compares the raw encoding of every wire that
stayed held with its encoding before the route, and stops on any difference.

A trial on TH's ``6_final`` (scratch script, four threads): the clock port's net and one
flop's scan-enable net cleared. The port net, routed alone, went straight north on M5 (77 um
of M5) and met neighbours at the edge of the M6 band: 5 violations after 12 iterations; the
second round, with the three nets that the report named, ended at 0. 1,020 s in all; 52,571
held wires unchanged, 1,038 of them clock nets.

The tile's first ECO on TH
--------------------------

``make tile-views tile-gds`` (eight threads; flow a4f36b6):

.. code-block:: text

   eco: 222 new or resized cells, 383 nets rerouted
   eco: 539 nets to route, 52192 routed nets held (1035 clock nets)
   eco: route session took 1333 s, log build/kf_tile/reports/eco_drc_route1/route.log
   eco: round 1, 539 nets, 12 iterations: 539 routed, 11 violations
   eco: 11 held nets at the violations cleared (0 clock nets): ...
   eco: route session took 679 s, log build/kf_tile/reports/eco_drc_route2/route.log
   eco: round 2, 550 nets, 64 iterations: 550 routed, 0 violations
   eco: 550 nets routed, 11 of them released from the held set; all 52181 held wires
        unchanged, 1035 of them clock nets; 0 violations

Setup repair by sizing (76 cells) met +3.1 ps on the estimate; hold repair added the rest. Of
the route sessions' time, pin access took 2 min 25 s each. The second round routed all 550
nets again; routing only the nets at the violations would have taken a few minutes, and is not
yet the flow.

The ECO's own extraction (``reports/eco_figures.txt``): setup -5.1 ps at SS (TNS -46.6 ps),
hold +19.1 ps at SS and +6.4 ps at FF. The worst path runs from a free register, now 23.6 ps
later, to a gated one, through three BUFx2 hold buffers from earlier rounds (70 ps).

The tile's second ECO
---------------------

``flow/kf_tile/eco2.tcl`` now repairs setup (sizing and threshold swaps; buffers may be
removed) and then hold after its slew buffers, and routes the nets of removed cells as well.
On TH: five slew buffers, setup repair from 92 endpoints to +3.1 ps on the estimate (34 cells
resized), 17 hold buffers; 154 nets to route, 52,599 held. (Its count of removed cells,
137,356, counts the filler cells taken out before the edits; they have no signal nets.)

The two ECOs ran again with the scan-out fix below; every figure above repeated to the
decimal. Extraction of ``8_eco``: setup +3.3 ps at SS, hold +20.0 ps at SS and +9.4 ps at FF,
no input pin over 320 ps, 0 routing violations.

The project's clock check on ``8_eco`` (its own extraction, ``make check-clock-tile`` with the
ECO's SPEF): SS insertion 318.3 ps, skew 81.8 ps (limit 80, FAIL); FF 199.9 ps and 55.8 ps
(PASS). The balance's own measure (mean of early and late) read 38.1 ps; the check takes the
earliest early against the latest late arrival, and the 5% derates at both ends add about
28 ps at 280 ps of insertion.

Better balances tried offline on ``6_final``
--------------------------------------------

Scratch scripts on TH's ``6_final`` with its extraction, four threads, no route:

- Moves measured one by one (put in, time, undo if no gain) against the check's measure: the
  undos leave the touched nets on wire-load parasitics, so the measure drifts (76.8 ps read in
  the search, 87.0 ps read again afterwards). Not usable.
- Moves chosen on the extraction and a table of measured buffer delays (BUFx2 to BUFx6f ahead
  of a gate add 17.5 to 26.3 ps early and 20.9 to 31.2 ps late at SS), applied only at the end:
  75.8 ps predicted with the trims ahead of gates and the free registers' root alone. The
  limit is one gate's branch with no trim to take out (``u_fit.u_rphi.u_na``, latest late
  311.1 ps) against the earliest leaves. With a trim ahead of each early leaf buffer as well
  (148 leaves): 69.0 ps predicted, 76.1 ps on the estimate of the changed nets.

Neither is in the flow. The budget of the plan (50 ps of skew before derates) needs a tree
whose routed branches agree within about 20 ps, that is a tree built on parasitics that
include the clock port's route.

Scan-out port net
-----------------

Sign-off's structure check on the first ``8_eco`` found two combinational loops,
``(hold16108)`` and ``(hold16241)``, and two nets with fighting drivers, ``scan_out[0]`` and
``scan_out[1]``. The first ECO had moved each scan output port to a new net behind its port
buffer and left the chain's tail on the net named like the port; the written netlist then
reads that net as the port itself (``assign scan_out[1] = scan_out_buffer_net_1`` beside a
hold buffer driving ``scan_out[1]``). The port now keeps its net and the chain's tail moves to
``scan_out_tail_N`` (flow cdcea9b). The block's own stitching already did the same
(``free_port_name``).

Sign-off of the tile: corner spacing against held wires
-------------------------------------------------------

``signoff run signoff/kf_tile.toml -j 8 --record`` on that ``8_eco`` (flow cdcea9b): ``SIGNOFF
FAIL kf_tile (not signed off): 25 passed; failed: routing, drc``. The routing check found 188
corner spacings (68 on M2, 117 on M3, 3 on M4) and 4 end-of-line faults, and the deck::

   FAIL  drc          3 of 5 items passed, 489 s
     fail rule/M2.S.6: 24 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
     fail rule/M3.S.6: 45 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
     note: the deck ran on 36 of the die's 128 windows

All 69 markers lie within 60 nm of a wire of the 682 nets that the two ECOs routed (scratch
script over the markers and those nets' shapes); 19 of them have two such nets near. The route
session held every other net as special wiring, and the router does not keep this corner
spacing against special wiring.

First mend, not kept: hold as regular FIXED wires every net that comes near the box round a
routed net's terminals. On a trial of 40 random nets with a 1 um margin (5,627 FIXED
neighbours) the router's two full passes took 8.5 minutes each and the session 24 minutes (0
violations, the FIXED wires unchanged). On the tile's first ECO with a 0.5 um margin, 24,617
of 52,192 held nets came out FIXED, and the router stopped on DRT-1231 (no access point) at the
scan enable pin of ``u_fit.u_rz.u_predicted.g_entry[2].u_entry.q[6]``, also after that pin's
net was made special.

Second mend, in the flow since 74153c5: two passes in the session. The first holds every net as
special wiring and routes the changed nets; the second makes regular, with FIXED wires, only the
held nets that have a shape within 0.15 um of a first-pass shape on the same layer, and routes
on from the first-pass wires. A held net on a pin without an access point is cleared and routed
with the changed nets, and the ECO lists it.

The first ECO with the two-pass route (flow 1082333; an earlier start of it found no
neighbour, since the neighbours' bins were keyed wrongly, and was stopped):

.. code-block:: text

   eco_route: 539 nets to route; 52192 nets held as special wiring (1035 clock nets,
              1001369 shapes), 30833 of them near the changed nets
   eco_route: second pass with 8179 held nets within 0.15 um of a routed shape made regular
              with FIXED wires (342 clock nets)
   eco_route: 8179 FIXED wires unchanged
   eco: route session took 1514 s
   eco: round 1, 539 nets, 12 iterations: 539 routed, 22 violations
   eco: 25 nets at the violations cleared for the next round, 14 of them held until now (1 clock nets)
   eco: route session took 328 s
   eco: round 2, 25 nets, 64 iterations: 25 routed, 0 violations
   eco: 553 nets routed, 14 of them released from the held set; all 52178 held wires
        unchanged, 1034 of them clock nets; 0 violations

The second ECO: 53 new or resized cells, 127 nets cleared, 150 nets to route.

Extraction of that ``8_eco``: setup +3.2 ps at SS, hold +9.5 ps at FF; the clock check 82.0 ps
at SS (FAIL) and 55.8 ps at FF.

Sign-off with the two-pass ECO route
------------------------------------

``signoff run signoff/kf_tile.toml -j 8 --record`` (flow 1082333, 525 s): ``SIGNOFF FAIL
kf_tile (not signed off): 25 passed; failed: routing; open: drc``. Slack +3.2 ps setup and
+9.5 ps hold, power 10.72 mW.

- routing: 66 corner spacings on M2, 125 on M3 and 2 on M4, 3 end-of-line keep-outs and 1
  end-of-line spacing each on M2 and M4, between nets that the ECOs routed and their
  neighbours (for example ``_00270_`` and ``net6876`` at (45.207, 107.055) um; ``net6876`` was
  routed in the second ECO's second round). The one-pass route had 188 and 4.
- drc: 23 M2.S.6 and 51 M3.S.6 markers on 36 of 128 windows, about as many as with the one-pass
  route (69), several at the same places.

So the second pass did not mend the corner spacing. Why the route session reports 0
violations while sign-off's check of the same wires finds them is open. Next: the router's check on the session's result, and the session's DEF against
the ECO's database at one marker (a wire or via that the round trip changes would explain
both).

One marker read after that run (scratch script on ``8_eco``): ``drt::check_drc`` on a 3 x 2.5 um
box round (45.2, 107.05) um reports two corner spacings, ``_00270_`` against ``net6876`` on M2
and ``_28047_`` against ``net6876`` on M3. ``net6876`` was routed in the second ECO's second
round, whose session ended at 0 violations with its neighbours FIXED. So the router, which
finds these on a level whose wires are all ROUTED, does not report them against FIXED or
special wires while it routes (that the DEF round trip into the session changes no
neighbour's geometry was not checked). Next: in the second pass, let the neighbours be ROUTED (clock nets FIXED), route,
and take back every wire the router changed, with the count in the record; check the result
with ``drt::check_drc`` in the ECO's own database before writing it.

Two more trials on ``6_final`` with 40 random nets cleared (scratch scripts, eight threads):

- The router's own check (``drt::check_drc`` over the whole tile, as invoked there) reads 567
  markers on ``6_final`` itself, which its detailed route left at 0, so its absolute count is
  not comparable with sign-off's; on the two-pass ``8_eco`` it reads 761, with corner spacings
  up from 41 to 234. The difference, 193, is about sign-off's 191.
- Neighbours ROUTED instead of FIXED in the second pass (clock nets FIXED): the wires of 1,103
  held nets came back with an encoding other than before the route, for 40 routed nets (their
  geometry was not compared), and the session then stopped on those nets. Not kept.

The flow goes back to the one-pass route (its state at cdcea9b, with the shorter later rounds).
An earlier line of this record said that the one-pass route's sign-off passed the routing
check; it did not (188 corner spacings, read again from that run's log).

The tile's ECOs with it (flow 32d924b): first ECO 539 nets, 878 s and 11 violations, then 22
nets in 148 s to 0; second ECO 156 nets, 570 s and 3, then 6 nets in 83 s to 0; every held
wire unchanged. Extraction: setup +3.2 ps at SS, hold +9.6 ps at FF. Sign-off (``-j 14``):
``SIGNOFF FAIL kf_tile (not signed off): 25 passed; failed: routing; open: drc``, with 193
corner spacings (69 on M2, 121 on M3, 3 on M4) and 4 end-of-line faults in the routing check,
and 23 M2.S.6 and 49 M3.S.6 markers in the deck on 36 of 128 windows. The clock check on this
``8_eco``: 81.9 ps at SS (FAIL), 55.8 ps at FF.


Why the route session misses the corner spacing, and the check in the ECO's database
--------------------------------------------------------------------------------------

Read on TH's ``8_eco`` of flow 32d924b (scratch scripts, not committed; boxes of a few um
round sign-off's markers):

- ``drt::check_drc`` on the ECO's database as it stands reports the corner spacings that
  sign-off reports (for example ``_00030_`` against ``net7348`` on M3 at (73.28, 107.02) um).
- In a fresh session on the same database with every net but the ECO's turned into special
  wiring of the same boxes (as the route session does), the same check reports none. With the
  same nets kept as regular wires of type FIXED instead, it reports them again.
- The route session's own database, written after its route, reports none either, and the
  routed net's boxes and the held net's boxes there are the same, box for box, as in the ECO's
  database after the wires came back. So neither the DEF round trip nor the encoding changes a
  wire: the router's check builds corners only on regular wires, and so neither the router nor
  its check sees a corner against special wiring.

Trials, each on five routed nets of the tile cleared and routed again (the nets at five of
sign-off's markers; four to eight threads, so the times compare only roughly):

.. list-table::
   :header-rows: 1

   * - held nets near the routed ones
     - route session
     - markers at routed nets in the ECO's database after the round
   * - all special wiring (the flow until now)
     - 89 s
     - 6
   * - regular ROUTED wires within 2 um of the routed nets' pins (5,571 nets), guides removed
     - stopped after 7 minutes of the first iteration, 501 markers there, 14 GB
     - not read
   * - regular FIXED wires within 1 um (4,486 nets)
     - stopped after 3.5 minutes of the first iteration, 652 markers there, 16 GB
     - not read
   * - special wiring with stand-in boxes beyond each held end (the corner rule's length, 1 nm
       wider than the wire), so that the plain spacing keeps the routed wire off the corner zone
     - 428 s, 99 markers at the end
     - 38
   * - special wiring; then the nets that the check names beside the routed ones as regular
       FIXED wires, a round at a time
     - 89, 161 and 153 s
     - 6, 1, 0

The false markers between regular and special wiring (about 500 for a few thousand regular
nets) make the second and third unusable, and the stand-ins push the routed wires into real
faults. The flow now checks every round (``route_cleared_nets`` in
``flow/common/wire_types.tcl``, the check in ``flow/common/eco_check.tcl``): after each round
the routed wires are checked in the ECO's database by ``drt::check_drc`` on the squares of a
15 um grid that they touch (one box over the whole tile took the check session past 40 GB),
and the nets at its markers are routed again in the next round. The route session's own count
is no longer the measure.

How the nets that a marker names beside the routed ones are held in the next round was tried
on the tile's first ECO (539 nets):

.. code-block:: text

   every held net at a marker as a FIXED regular wire, twelve iterations a round:
   eco: round 1, 539 nets: 539 routed, router 11 violations, check 162 markers at routed nets, 0 held nets as FIXED wires
   eco: round 2, 108 nets: 108 routed, router 39 violations, check 58 markers at routed nets, 129 held nets as FIXED wires
   eco: round 3, 49 nets: 49 routed, router 54 violations, check 40 markers at routed nets, 157 held nets as FIXED wires
   eco: round 4, 47 nets: 47 routed, router 43 violations, check 34 markers at routed nets, 149 held nets as FIXED wires
   the same, with the later rounds stopped after the first iteration:
   eco: round 2, 108 nets: 108 routed, router 277 violations, check 293 markers at routed nets, 129 held nets as FIXED wires

With FIXED wires beside special wiring, the router's iterations went to false markers between
them (round 2: 755 after the first iteration, 39 after the twelfth), and moved the routed nets
round them into new corners; a single iteration left the routed nets' own faults.

A third mode released every held signal net that a marker named (clock nets stayed held as
FIXED wires) and routed it again with the routed nets from the second round on, so that the
router saw both as regular wires:

.. code-block:: text

   eco: round 1, 539 nets: 539 routed, router 11 violations, check 162 markers at routed nets, 0 held nets as FIXED wires
   eco: 237 nets at the markers cleared for the next round, 129 of them held until now: ...
   eco: round 2, 237 nets: 237 routed, router 3 violations, check 167 markers at routed nets, 0 held nets as FIXED wires

The released nets were routed as blind to their own neighbours as the first round's, and the
count did not fall. That run was stopped too.

The false markers between regular and special wiring do no harm if the router may not move the
regular wires. Since they already have their wires, the router's first three iterations (in
which, on a database with routed nets, it routes only the nets without a wire and rips up no
other) leave them alone, and the later ones are not run. On the five-net trial, with every held
net of 40 terminals or fewer within 1 um of a routed net's terminals kept as a regular wire
(4,483 nets) and three iterations (six threads, beside another run): the router's count stayed
at about 650 false markers, no regular wire changed, and the ECO's check found 1 marker at the
routed nets, against 6 with all special wiring; 22 minutes. The one left sits at a pin whose
only access the two held neighbours close, and routing that neighbour again clears it (the
five-net trial of the FIXED mode, above).

This is the flow now (``flow/common/eco_route.tcl``, ``route_cleared_nets``): near nets
regular, three iterations, the ECO's check after each round, the routed nets at its markers
and the held signal nets that its markers name routed again in the next round (held clock nets
stay held, as regular wires), up to four rounds. On the tile's first ECO the first try
stopped on a pin without an access point (DRT-1231, the SE pin of
``u_fit.u_rz.u_predicted.g_entry[2].u_entry.q[6]``, net ``net7799`` of 30 terminals), as the
FIXED-neighbour trial of flow 1082333 had: nets on SE pins now stay special wiring, and a
session that stops on such a pin is run again with that pin's net special.

Near nets on the tile's first ECO
---------------------------------

With that flow (commits de5bb79 and e034d8e), on TH's ``6_final``, eight threads for the ECO
and ten for its route sessions, read from the ECO's log (``^eco:`` lines):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - near nets held as regular wires
     - near nets the router changed
     - the check's markers at routed nets
   * - 1
     - 539
     - 15,479
     - 1 (``_04387_``, released to the next round)
     - 42 (162 with all held wires special)
   * - 2
     - 57
     - 8,598
     - 0
     - 17
   * - 3
     - 15 (3 of them released held nets: ``net7805``, ``_05806_``, ``net7266``)
     - not read
     - not read
     - not read

The first round's route session took 1,318 s and its check about 3 minutes. The run ended in
the third round, when the build machine was replaced and its build folder lost; the second ECO,
the views and sign-off were not reached.

Tile rebuilt, and trims at the leaves (run TI)
----------------------------------------------

The build folder came back empty, and the tile was built again from the committed files. Its
detailed route repeated TH's pass for pass (22,115, 6,694, 6,040, 458, 69, 31, 28, 28 and 0
violations after the ninth pass, ten threads), so its ``6_final`` is TH's.

Two changes go into its ECOs (aa2154c), and the run from ``6_final`` on is named TI:

- a third step of the clock balance (``balance_leaves`` in ``flow/kf_tile/clock_balance.tcl``):
  a BUFx2 trim ahead of each leaf buffer whose registers all come more than 40 ps (the
  balance's mean of early and late at SS) before the latest register and that starts before
  every register on no such leaf. The step is measured on the first such leaf. If the spread
  does not narrow by 2 ps, the trims come out again and their nets keep their wires. This is
  the offline choice of session scripts on TH's ``6_final`` (69.0 ps predicted for the check
  with 148 leaf trims, 76.1 ps on the estimate of the changed nets) made a step of the flow.
  Its code paths were run on the tree of ``5_1_grt`` without parasitics and a 12 ps span: 18
  trims for 1.9 ps, taken out; without the floor rule, 78 trims for 3.2 ps. Its effect on the
  extraction is read in the ECO's log (``balance:`` lines).
- up to six check rounds in the ECO route instead of four.

TI's first ECO, round by round (read from its log and the check's reports; ``6_final`` is
TH's, so rounds 1 and 2 repeat the lost run's):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - route session (s)
     - the check's markers at routed nets
     - of them
   * - 1
     - 540
     - 1,909
     - 42
     - 13 corner spacings, 24 shorts, 3 end-of-line keep-outs, 2 spacings
   * - 2
     - 57
     - 1,710
     - 17
     - 4 corner spacings, 8 shorts, 4 end-of-line, 1 spacing
   * - 3
     - 15
     - 1,146
     - 17
     - 4 corner spacings, 10 shorts, 3 end-of-line keep-outs
   * - 4
     - 16
     - 1,039
     - 12
     - 2 corner spacings, 10 shorts

The check session took 221 to 241 s a round. The rounds stall on ten shorts that come back at
the same nets and places in rounds 2 to 4:

- eight on M3 between a routed net and VDD or VSS (for example ``_08303_`` at (69.300, 15.913)
  um). Each lies where a supply rail (M1 and M2, y = 15.921 to 15.939 um there) crosses an M5
  stripe (x = 69.132 to 69.444 um), that is at the grid's via stack from M2 to M5, whose M3
  enclosure the routed wire crosses. The tile's detailed route makes none of these. The route
  session's DEF (``held.def`` of round 6) carries the stack: VIA23 and VIA34 at (69.288,
  15.930) um, whose M3 rectangles span y = 15.913 to 15.947 um, the marker's height. So the
  session sees the metal; the router leaves the short after the three iterations that it is
  allowed, among its own hundreds of false markers against special wiring (693 in round 4), and
  makes the same route again each round.
- two on M2 between a routed net and a held signal net (``u_fit.u_rz.p11[13]`` with
  ``net16840``, ``u_fit.u_rz.p11[14]`` with ``net16772``), which the rounds do not release.

So more rounds do not end the faults. Candidates for the next change: a net at the same marker
in two rounds routed in a session of its own with more iterations, and the held nets of a
persistent short released. The remaining rounds, the second ECO, the
views and sign-off of TI had not finished when this was written.

Names with brackets, and a second session for repeated markers (run TJ)
-----------------------------------------------------------------------

Reading TI's two persistent M2 shorts against held nets (``u_fit.u_rz.p11[13]``,
``u_fit.u_rz.p11[14]``) showed why the rounds never released those nets: the database holds
their names with the brackets escaped (``u_fit.u_rz.p11\[13\]``; read with ``findNet`` on
``3_place.odb``, where the unescaped name finds nothing), and the ECO's reader of the check's
reports took the escapes out. A name so changed matched neither the held set nor the routed
nets, so a marker whose only routed net had brackets in its name was dropped from the count, and
a held neighbour with brackets was never released. TI's per-round counts (42, 17, 17, 12, 14)
therefore left out every marker at such nets.

Two changes (85cc91f, ``flow/common/wire_types.tcl`` and ``flow/common/eco_route.tcl``):

- the check's markers are matched to the database's nets by the name that the database holds
  (``marker_net_name``), and a marker's net that the database does not hold stops the ECO;
- a routed net at a marker in two rounds running is routed in a second session of the round,
  on its own, after the round's other nets are back in the database: ten router iterations in
  place of three, so that the router may leave the global route's guides and rip up nets at
  markers, with every clock net held as special wiring so that none can change. A signal net
  that this session changes comes back released, or routed again if it was routed before.

Run TJ is the tile rebuilt from an empty build folder with this flow and the clock balance's
leaf span at 25 ps (79481ee). The flow files up to ``6_final`` are TH's and TI's, but this time
the stages did not repeat TH's: after the tree they agree (49,815 cells, 5,460 hold buffers),
while global route's repair differs (481 buffers inserted and setup left short in its first
round, 25 hold buffers), ending at 52,308 cells (TH 52,904), 65.76%, setup +9.1 ps at SS and
hold +4.9 ps at FF (TH: setup -1.2 ps). The cause was not found; the build machine was a
new one. Detailed route (ten threads) took 17 passes to 0 violations (21,740, 6,544, 5,969,
470, 59, 22, 15, 15, then 1 or 2 until the last). ``6_final``: setup +8.9 ps at SS, hold
+6.1 ps at FF.

TJ's first ECO, from its log:

- clock balance: 55.0 ps on the balance's own measure before, 32.9 ps after, with a BUFx4 at
  the free registers' root and one trim removed; the leaf step found no leaf buffer before
  259.1 ps, so no leaf trims;
- 106 new or resized cells, 293 nets to route, 51,743 routed nets held (1,036 clock nets);
- rounds, from the ``^eco:`` lines and the check's reports:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed (first session + second)
     - route sessions (s)
     - the check's markers at routed nets
     - notes
   * - 1
     - 293 + 0
     - 1,811
     - 12
     - one held net changed by the router and released (``_23827_``); shorts against VDD or VSS
       on M3 at the grid's via stacks on ``net16229``, ``net7706``, ``net5435``, ``_05911_``
   * - 2
     - 20 + 0
     - 1,047
     - 14
     - the same supply shorts on ``net16229``, ``net7706``, ``_05911_``; six nets at markers in
       both rounds
   * - 3
     - 2 + 6
     - 473 + 926
     - 8
     - second session, ten iterations: 2,244 near nets held as regular wires, none changed;
       the router's own count 702 after the first iteration and 516 from the fourth to the
       tenth (its markers against special wiring); the shorts on ``net16229`` and ``net7706``
       are gone, ``_05911_``'s against VDD stays
   * - 4
     - 3 + 3
     - 496 + 668
     - 7
     - left: ``_05911_`` against VDD (M3, at the via stack at x = 4.488 um, y = 127.710 um),
       an end-of-line keep-out of ``net16212`` against itself on M4 at (35.093, 87.792) um
       (rounds 2 to 4), and corner spacings between ``net16212`` and held neighbours

   * - 5
     - 2 + 2
     - 416 + 578
     - 5
     - ``net16212``'s end-of-line fault gone; a held net beside it released (``_02808_``);
       ``_05911_``'s short stays. The router's own report at the end of the second session
       lists that short: it sees the via stack and leaves the short after ten iterations
   * - 6
     - 1 + 2
     - not read
     - 4
     - left: three shorts on M3 against VDD or VSS on ``_02808_`` (routed in the first session,
       three iterations) and ``_05911_``'s

``_05911_``'s short lies at the input of ``place7314`` (BUFx2), placed at (4.428, 127.710) um
right under the grid's via stack at (4.488, 127.710) um, whose M3 bar spans x = 4.344 to
4.632 um: any M3 from that pin southwards crosses it. The tile's own detailed route reached the
pin another way; in the ECO's sessions the held wires round it leave no other way, and no
iteration may move them.

``checks/clock_tree.tcl`` on TJ's ``7_eco`` with the ECO's own extraction (``7_eco.spef``, not
sign-off's): insertion 308.0 ps and skew 78.1 ps at SS (limit 80), 194.9 ps and 52.8 ps at FF.

The first ECO ended with 310 nets routed in six rounds, 17 of them released from the held set,
all 51,726 held wires unchanged (1,036 clock nets among them) and 4 markers left at routed nets.
The check sessions took 201 to 231 s a round.

TJ's second ECO (slews of the first ECO's extraction): 41 new or resized cells, 128 nets to
route, 51,910 routed nets held (1,039 clock nets); 9, 5 and 0 markers at routed nets in three
rounds (the third with a second session of ten iterations for two nets), 133 nets routed, 5 of
them released (one with brackets in its name, ``u_fit.u_rz.p01_next\[13\]``, which the earlier
reader would have missed), all 51,905 held wires unchanged, 1,039 of them clock nets. The ECO's
own timing: setup -3.9 ps at SS, hold +10.0 ps at FF.

TJ's sign-off run (``signoff run signoff/kf_tile.toml --record``, flow 85cc91f, 14 jobs, 9
minutes), from its log::

  FAIL  slack        29 of 30 items passed
        fail setup/func/SS: -0.003914 ns (at least 0), u_fit.u_rz.u_predicted.g_slice[2].select[4]$_DFF_P_/QN
        to u_fit.u_rz.u_na.q[10]$_DFF_P_/D; 6 of 11980 endpoints miss, by 0.01139 ns in all
  FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: VDD to VSS to _02808_
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row kf_tile:drc: remove the row
        note: the deck ran on 36 of the die's 128 windows; --seed draws others
  OPEN  routing      4 of 6 items passed
        fail rules/Short/M3: 3 ... VDD and _02808_ at 34.101 115.830 um, VDD and _02808_ at
        34.101 116.370 um, VSS and _02808_ at 33.849 111.780 um
  SIGNOFF FAIL kf_tile (not signed off): 23 passed; failed: drc, lvs, slack; open: routing

Every other check passed (clocks, electrical, corners, parasitics, ir, power, gatesim, rtl,
mutants, coverage and the rest). So the corner spacings of TH (193 in the routing check, 72
deck markers) are gone: the deck found nothing outside the stock rules on its 36 windows, and the
routing check only the three shorts of ``_02808_``, the net that the first ECO released in its
fifth round and routed in its sixth and last with three iterations. ``_05911_``'s short, left by
the first ECO, is not among them: the second ECO resized ``place7314`` (BUFx2 to BUFx3) and so
routed ``_05911_`` again, clean by its check. The path through that net is the one that misses
setup: the launching register
is free and its QN drives ``_05911_``, the capturing registers sit behind the clock gate of
``u_fit.u_rz.u_na``, about 58 ps earlier (0.2988 ns launch, 0.2414 ns capture at SS), and the
ECOs' setup repair only resizes.

``make check-clock-tile`` on TJ with sign-off's extraction: insertion 308.0 ps and skew 78.1 ps
at SS, 194.8 ps and 52.8 ps at FF, PASS against 80 (no margin to the plan's 50 ps budget).

The mend for the next run (fadcd4f) was tried beside TJ's second ECO on a copy of TJ's
``6_final``, with ten iterations in the first round's session as well: each iteration after the
third took about 8 minutes at ten threads over the router's 1,338 markers, most of them its false
ones against special wiring, and the try was stopped in the fifth iteration. The committed mend
therefore keeps three iterations in the first round. ``held_nets_near`` was read on TJ's
``7_eco`` at the last two shorts: at a margin of 0.5 um it found 93 nets, long wires among them;
at 0.1 um, 15 signal and 3 clock nets besides the routed ones.


``runs/kf_tile_route.png`` is TJ's routed tile after both ECOs, written by ``make
tile-route-picture`` (``flow/common/picture.tcl``): rows of standard cells with the M5 and M6
grid, the reserved M6 band open across the middle third, the chain pins on the west and east
edges and the south edge's clock, reset and scan pins.

With ``signoff/pending`` updated (the drc row removed, lvs and slack rows added), a partial run on
the same databases, ``signoff run signoff/kf_tile.toml --only slack,lvs,routing,drc``, read drc
PASS (3 of 3 items, 36 windows) and slack, lvs and routing OPEN under their rows: SIGNOFF PARTIAL.
A whole run was not repeated.

A trial of the committed mend (fadcd4f) on a copy of TJ's ``6_final``, beside the landing and not
finished: its first round repeated TJ's exactly (293 nets, 1,792 s, one held net released, 12
markers at the same nets), as the fixed thread count should give. Its second round ran ten
iterations (router's count 1,052 after the first, 832 after the tenth, most of them false ones
against special wiring) in 2,244 s, against TJ's 1,047 s with three, and left 7 markers at routed
nets against TJ's 14. Seven markers repeated from the first round, and 34 held signal nets lay
within 0.1 um of them and were released for the third round, which was stopped at the session's
end. So the mend halves the second round's markers at twice its time; whether the releases end
the repeated shorts was not seen.

The first ECO's leftover markers, and threshold swaps on the extraction (run TK)
--------------------------------------------------------------------------------

Run TK keeps TJ's tile through its first ECO: the ECO route code went back to that of 85cc91f,
which made TJ's ``7_eco``, so its stamp matched and ``make`` did not run the first ECO again.
The mend of fadcd4f (more iterations in later rounds, held neighbours released) was withdrawn
for time: its trial doubled the second round's route time. Two changes took its place.

Second ECO (flow 96d6bd9). TJ's sign-off found the three M3 shorts of ``_02808_`` that the first
ECO left after its six rounds; the second ECO routed only the nets it changed, and its checks
never looked at that net again. Now it reads the first ECO's report of leftover markers and
routes their signal nets again (a clock net would be kept and named in the log; there was
none), and its setup repair may buffer. Its log:

.. code-block:: text

   eco2: 39 new or resized cells, 0 removed, 117 nets rerouted
   eco2: net _02808_ at a marker the first ECO left (Short on M3) routed again
   eco2: 122 nets to route, 51917 routed nets held (1039 clock nets)
   eco2: round 1, 122 + 0 nets: 122 routed, check 9 markers at routed nets      (route 1,601 s)
   eco2: round 2, 8 + 0 nets: 8 routed, check 1 markers at routed nets          (route 890 s)
   eco2: round 3, 1 + 1 nets: 2 routed, check 0 markers at routed nets          (route 384 s and 1,058 s)
   eco2: 126 nets routed in 3 rounds, 4 of them released from the held set; all 51913 held wires
         unchanged, 1039 of them clock nets; 0 markers left at routed nets

Its setup repair (37 endpoints under the 3 ps margin, worst -3.96 ps on the first ECO's
extraction) made 37 resizes, 32 of them threshold swaps, and one buffer, and reported +3.07 ps.
The extraction of its result read -5.9 ps at SS on the same path as TJ's (free
``u_fit.u_rz.u_predicted.g_slice[2].select[4]`` into the registers behind
``u_fit.u_rz.u_na``'s clock gate, whose clock comes 57 ps earlier), TNS -27.1 ps. The cause:
every net at a resized cell loses its extracted parasitics inside the repair and is timed by the
wire-load model, which has no wire (EST-0027 in the log), so a resize there looks faster than it
is. A whole sign-off run on this database (``8_eco``) read routing and lvs clean but for their
pending rows, drc PASS, and slack OPEN at -5.9 ps on 9 endpoints.

Third ECO (flow c418f3d, ``flow/kf_tile/eco3.tcl``, ``9_eco``). Threshold swaps only, LVT to
the SLVT cell of the same footprint, made in the database (``swapMaster``), so that every wire
and extracted parasitic stays and the timing after each swap is the extraction's. On the worst
path, each LVT data cell is tried in turn and the best kept, until the worst slack reaches
3 ps; a swap that took hold below the smaller of 10 ps and its value before would be undone.
No cell moves and no net is routed:

.. code-block:: text

   eco3: worst setup -5.9 ps at SS, worst hold 10.0 ps; hold floor 10.0 ps
   eco3: _62321_ MAJx2_ASAP7_75t_L to MAJx2_ASAP7_75t_SL, worst setup -5.9 to 2.5 ps, worst hold 10.0 ps
   eco3: _54728_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, worst setup 2.5 to 2.5 ps, worst hold 10.0 ps
   eco3: _62412_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_SL, worst setup 2.5 to 2.6 ps, worst hold 10.0 ps
   eco3: _57927_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, worst setup 2.6 to 3.0 ps, worst hold 10.0 ps
   eco3: 4 threshold swaps, worst setup -5.9 to 3.0 ps at SS, worst hold 10.0 ps

Its figures: setup +3.0 ps at SS, hold +19.3 ps at SS and +10.0 ps at FF, 3,600 SLVT cells
(1.88%).

Sign-off of TK
~~~~~~~~~~~~~~

``signoff run signoff/kf_tile.toml --out build/signoff/kf_tile -j 9 --record`` on ``9_eco``
(flow c418f3d), with the tile's routing, lvs and slack rows removed from ``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS kf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.003028 hold_slack_ns=0.010015 power_mw=10.624 cell_area_um2=7301.1 ...
   drop/VDD 0.37843 % (at most 0.5), drop/VSS 0.344 %
   drc: the deck ran on 36 of the die's 128 windows

``runs/kf_tile_route.png`` is TK's ``9_eco`` (``make tile-route-picture``).

The project's own tile checks on TK (``make checks-tile``, sign-off's extraction): clock
insertion 308.0 ps and skew 78.1 ps at SS, 194.8 ps and 52.8 ps at FF (PASS against 350 and 80,
still without the plan's 50 ps budget; the wires of the clock nets are TJ's); SLVT 1,099 of
52,367 cells (2.1%); outline, utilization 57.5%; scan, 2 chains of 2,963 flops.

Hold buffers of TK by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in each stage's database of TK (instances named ``hold*`` by the timing repair; cells
without fillers, taps and decaps), with a short OpenROAD script over the stages:

.. code-block:: text

   stage      cells    hold buffers
   3_place    42,817        0
   4_cts      49,815    5,460
   5_1_grt    52,308    7,426
   6_final    52,308    7,426
   7_eco      52,364    7,479
   9_eco      52,367    7,479

So 7,479 of the tile's 52,367 cells (14.3%) are hold buffers: 5,460 from the repair after the
tree, 1,966 at global route and 53 in the first ECO. The chain inputs' own buffers are among
them (``cand_in_valid`` passes four before its first gate). The tile was not rebuilt from the
tree in this round, so the chains are still stitched in global placement, before the tree, and
the effect of stitching after the tree in clock-leaf order is not measured.

Rebuild on a new machine (run TL, stopped in its first ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder came back empty, and ``make`` rebuilt the tile from its synthesis with the flow
of TK (tile flow unchanged since c418f3d; the ECO scripts as of a4243cc, whose single reader of
wire shapes gave the same shapes as the old loops on all 13,064 routed nets of the block's
``6_final`` of this rebuild, checked by a scratch script). This time the stages repeated TH's,
not TJ's and TK's: after the tree the same 49,815 cells and 5,460 hold buffers; at global
route 52,904 cells (7,938 hold buffers), setup -1.2 ps at SS, hold +6.5 ps at FF; detailed
route pass for pass as TH (22,115, 6,694, 6,040, 458, 69, 31, 28, 28, 0) in 1 h 25 min on ten
threads, the router reporting a peak of 44 GB; ``6_final`` setup -2.0 ps at SS, hold +6.1 ps at
FF. Which of the two paths a machine takes was not traced.

The first ECO added or resized 222 cells and routed 539 nets: round 1 in 2,043 s with 46
markers at routed nets, round 2 (59 nets) in 1,842 s with 15. At about 35 minutes a round, its
two ECOs would not have ended in time for the block's sign-off in this session, so the run was
stopped in round 3 and the machine given to the SLVT tree below. TL therefore has no sign-off.

Clock tree in SLVT (runs TX and TM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's clock check fails on the derates of the whole insertion, and the tile's tree is
half of it. The tile's stock tree is built of LVT buffers. On TL's placed tile, the tree step
alone (``flow/kf_tile/cts.tcl`` up to the gate trim, placement parasitics, two threads each,
a scratch script; in the SLVT rows the trim buffer was SLVT too, where the flow keeps its LVT
BUFx4, which gave a mean of 215.7 ps in TX below) gave, as mean of early and late:

.. list-table::
   :header-rows: 1

   * - tree buffers
     - SS arrival after trim (ps)
     - spread at SS (ps)
     - FF arrival (ps)
     - spread at FF (ps)
   * - LVT BUFx8 and BUFx12f, root BUFx16f (TK's flow)
     - 235.6 to 263.6, mean 248.6
     - 28.0
     - 140.0 to 158.2
     - 18.1
   * - SLVT, the same sizes
     - 207.6 to 230.8, mean 217.7
     - 23.2
     - 131.5 to 147.6
     - 16.1
   * - SLVT BUFx12f and BUFx16f
     - mean 224.1
     - 23.9
     - 135.0 to 157.2
     - 22.2
   * - SLVT, clusters of 30 sinks within 80 um
     - mean 216.4
     - 26.0
     - 131.5 to 150.3
     - 18.8

Run TX took the SLVT tree (same sizes) through the flow's tree step and global route on six
threads, in a scratch build:

.. code-block:: text

   stage      cells    hold buffers   (TL, LVT tree)
   4_cts      49,322    5,031          49,815   5,460
   5_1_grt    50,104    5,518          52,904   7,938

Global route: setup +7.3 ps at SS (TL -1.2), hold +30.2 ps at SS and +10.0 ps at FF. The
global-route models' clock tree path at SS is 174.7 ps (min) to 231.1 ps (max), against 207.4
to 302.5 ps for TL's, and at FF 119.7 to 158.5 against 130.8 to 202.6 ps; the clock pin slew
is at most 34.5 ps at SS. TX's detailed route was stopped at once, since beside the first ECO's
route session (20 GB) the machine had no memory for it.

The flow now builds the tile's tree in SLVT (``flow/kf_tile/settings_backend.tcl``), and run TM
is the tile rebuilt from the tree with it at the flow's thread counts. Its global route repeated
TX's (50,104 cells, setup +7.3 ps). Detailed route (ten threads, beside the block's at seven)
went 20,795, 6,074, 5,651, 372, 55, 26, 24, 23, 23, 1, 1 and 0 violations in about 1 h 40 min.
``6_final``: setup +1.1 ps at SS, hold +7.4 ps at FF, before the ECOs.

``checks/clock_tree.tcl`` on TM's ``6_final`` with its own extraction (not sign-off's, and before
the first ECO's clock balance; TK's figures are after it, on sign-off's extraction):

.. code-block:: text

   CLOCK_TREE PASS kf_tile: SS insertion 256.7 ps (limit 350), skew 79.5 ps (limit 80), 5926 sinks, 1347 buffers, SPEF
   CLOCK_TREE PASS kf_tile: FF insertion 167.5 ps (limit 350), skew 52.1 ps (limit 80), 5926 sinks, 1347 buffers, SPEF

Against TK's 308.0 ps, the latest register comes 51.3 ps earlier at SS; the skew, earliest
early (177.2 ps) to latest late, has no margin. TM's first ECO, started at the end of the
session that built it, added or resized 335 cells and routed 645 nets; round 1 took 2,103 s and
left 50 markers at routed nets, round 2's route took 1,332 s; it had not ended when this record
was written. ``runs/kf_tile_tm_final.png`` is TM's ``6_final`` (``flow/common/picture.tcl``, at
half size).

Rebuild from an empty build folder (runs TN and BQ)
---------------------------------------------------

``make -j2 signoff`` on the flow of 13ecbcf, stopped in the tile's second ECO. The tools' own lines:

.. code-block:: text

   grt: setup_wns_SS_ps 5.3
   grt: hold_wns_FF_ps 7.7
   route: detail route: no violations
   final: setup_wns_SS_ps -4.0
   final: hold_wns_FF_ps 5.4
   balance_after: SS clock arrival 196.8 to 230.0 ps, skew 33.2 ps
   balance_after: FF clock arrival 125.9 to 149.8 ps, skew 23.8 ps
   eco: 148 new or resized cells, 183 nets rerouted
   eco: 336 nets routed in 6 rounds, 25 of them released from the held set; all 49411 held wires unchanged, 1013 of them clock nets; 0 markers left at routed nets
   eco: no routing violations
   setup_wns_SS_ps -5.0
   hold_wns_FF_ps 9.8
   eco2: 60 new or resized cells, 0 removed, 157 nets rerouted
   eco2: round 1, 164 + 0 nets: 164 routed, check 18 markers at routed nets, 0 held clock nets at markers
   eco2: round 2, 25 + 0 nets: 25 routed, check 16 markers at routed nets, 0 held clock nets at markers
   eco2: round 3, 8 nets at markers in two rounds running routed on their own, 10 iterations [line cut]
   eco2: round 3, 4 + 8 nets: 12 routed, check 8 markers at routed nets, 0 held clock nets at markers
   eco2: round 4, 4 nets at markers in two rounds running routed on their own, 10 iterations [line cut]
   eco2: round 4, 1 + 4 nets: 5 routed, check 7 markers at routed nets, 2 held clock nets at markers
   block final: setup_wns_SS_ps 66.0
   block final: hold_wns_FF_ps -2.1
   block route: detail route: WARNING 1 violations left, see build/kf_block/reports/route_drc.rpt
