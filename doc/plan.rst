Plan
====

Heilbronn-KF fits track candidates from the track finder with a Kalman filter, smooths each
fit, rejects the worst stub once and refits. We build it in ASAP7 at 1.06 GHz (``clk_core``,
943 ps) as one block, ``kf_block``, for one detector phi sector. The chip carries four.

The block holds N identical fit tiles, ``kf_tile``, hardened once and placed in two rows of
N/2, and a control region at its west end with the candidate FIFO, the dispatcher, the
collector, the registers and five SRAMs. N is 16. The specification's dispatcher feeds two
rows of eight tiles in an outline of about 2.5:1, and its throughput of one candidate per
384 / N cycles gives 24 cycles at 16 (32 at 12). Twelve tiles in two rows of six would give an
outline of about 1.8:1. The larger tile therefore grows the outline rather than cutting N
(DR-17).

The planned size is about 50,000 placed cells a tile and about 11,000 at the top, about 810,000
in the block, from the routed levels (runs TG and BH). The first plan's 24,000 and 14,000
(398,000 in the block) came before the third multiplier per plane and the four-entry history
were counted.

What the ports and registers do is specified in `Interface <interface.rst>`__. The fit, bit by
bit, is in `Fit arithmetic <fit.rst>`__. This plan gives the structure, the budgets and the
physical design.

All sizes and delays below are the plan's estimates unless a run is named. The first
synthesis and the first placed tile replace them.

Data flow
---------

- The finder writes a candidate as eight beats on ``cand_``. The candidate FIFO
  (``kf_cand_fifo``) checks the framing and holds up to 32 candidates in two
  ``fakeregfile_128x64``.
- The dispatcher picks a free tile, reads the candidate and the six layer-constant words for
  its eta sector and stub slots from ``fakeram7_128x64``, and sends a nine-beat chain frame on
  that row's candidate chain. The header carries the destination hop count, the tag and the
  chi-square threshold, so the tiles need no configuration port.
- Each tile registers the frame at its west port and again at its east port, decrementing the
  hop count between, and takes the frame whose hop count is zero. The tile at chain position p
  (0 to 7) is 1 + 2p cycles from the dispatcher's output register.
- A tile returns a two-beat result on the result chain, which runs west, inserting it only into
  an empty two-cycle slot so that frames are never split.
- The collector holds each row's result, writes both beats in one cycle into the reorder
  buffer (two ``fakeregfile_64x64``, addressed by tag) with the rows taking turns, and sends
  results on ``res_`` in acceptance order.
- Flow control is by credit. A tile is busy from the send of its frame until the collector has
  its result, and a tag is issued only while the reorder buffer has a free entry. Nothing in
  the block can overflow, so the chains have no back pressure.

Data moves along a chain of units rather than being broadcast to all of them, as in "A Hardware
Implementation of Bag of Words and Simhash for Image Recognition", section III.A.2 (Parallel
Calculation). Every wire between tiles is then a flop, 10 um of channel and a flop, whatever N
is.

Tile
----

The tile fits one candidate at a time and keeps the whole filter history in flops. It has no
SRAM.

- **Ports and unpacker.** Every port but ``scan_en`` is registered. The unpacker collects the
  nine beats of a taken frame into the candidate registers, which stay stable for the whole
  fit, and pulses the engine's start.
- **Sequencer.** One sequencer steps both planes through the forward pass, the smoother, the
  stub chi-squares, the decision and the refit. A step counter drives a static schedule that
  selects operands and enables results.
- **Two planes.** The r-phi plane (phi0, curvature) and the r-z plane (z0, tan lambda) have
  identical datapaths, one module instantiated twice and set by the plane (sign of the lever
  arm, V table, q scaling, measurement).
- **Multiplier pool.** Each plane has three 20 x 20 signed multipliers, each two pipeline
  stages (partial products and compression, then the final add, rounding, shift and
  saturation). The schedule shares them in time. Two carry the forward step. The third takes
  the noise terms, the gain's reciprocal and its share of the smoother, whose full 2 x 2 gain
  needs 17 multiplies a layer besides the stub chi-square's 8, which two multipliers could not
  fit into the 10-cycle line.
- **Reciprocal unit.** One a plane, with the 256-entry seed table and the truncated Newton
  step. It serves the innovation variance S and the predicted covariance determinant D in the
  forward step and the smoothed residual variance R_s in the stub chi-square. Every operand is
  clamped to its floor first.
- **History.** For every layer and plane we keep the filtered state and covariance, the
  four-entry smoother gain and the predicted covariance, and for every layer the 16-bit running
  chi-square sum.
  The refit restarts from the stored values of the layer before the dropped one.
- **Smoother.** Fixed-interval smoothing back to layer 0. The gains are computed during the
  forward pass, off its recurrence, so the backward recurrence is two dependent multiplies a
  layer.
- **Reject and refit.** The worst stub above the threshold is dropped once, if at least five
  stubs are valid, and the forward filter reruns from that layer.

The forward recurrence P, PHt, S, 1/S, K, P holds six dependent multiplies, so a forward step
cannot be shorter than 12 cycles of multiply plus the adds, the normalization and the seed
lookup. We plan 20 cycles a step and allow 21 at most.

Each pipeline stage has about 765 ps of logic at SS. That is 943 ps less 28 ps of setup
uncertainty, about 80 ps of clock-to-output and 30 ps of setup for the kit's LVT scan flop, with
the 5% late derate on what is left. The second multiply stage is estimated at 740 ps in LVT, so
SLVT is not needed there.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``kf_cand_fifo``
     - 32 x 8-beat FIFO in the two ``fakeregfile_128x64``, framing check on ``cand_last``
   * - ``kf_dispatcher``
     - tile credits, tags, constants read and packing, frame send on both chains
   * - ``kf_collector``
     - result receive from both chains, 64-entry reorder buffer, ``res_`` output
   * - ``kf_regs``
     - registers and counters in ``clk_core``, constants window below the dispatcher's reads
   * - ``kf_apb_bridge``
     - APB3 slave in ``clk_apb``, four-phase request and acknowledge to ``kf_regs``
   * - ``kf_sync``
     - two-flop synchronizer
   * - ``kf_clock_gate``
     - ICG with test enable
   * - SRAM wrappers
     - one per macro kind, each with its own behavioral model with the Liberty pin set

Cycle budgets
-------------

Tile latency
~~~~~~~~~~~~

Worst case, first beat in to last result beat out, six stubs and a drop at layer 0:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - unpack, 9 beats through the registered port
     - 10
   * - forward pass, 6 layers x 20
     - 120
   * - smoother, 6 layers x 10
     - 60
   * - layer-0 stub chi-square drain and decision
     - 14
   * - refit, 6 layers x 20
     - 120
   * - result, 2 beats through the registered port
     - 3
   * - total
     - 327

We hold the tile at 348 cycles, not at the 384 of its port limit, because of the credit loop
below. A forward step of 21 cycles gives 339, and one of 22 gives 351, which breaks the loop.

The smoother runs five backward steps (layers 4 to 0, layer 5 being its own smoothed state), so
its line has one step spare. The drain's dependent chain is six multiplies (two for H P_s H',
two for the Newton step, two for the chi-square), about 16 cycles with the normalization, seed
lookup, plane sum and decision. We therefore budget the two lines together at 74 cycles
(DR-18). The fit engine's measured counts replace these lines.

Credit loop
~~~~~~~~~~~

At one candidate per 384/N cycles every tile gets a new candidate every 384 cycles, whatever N
is, so each tile's whole loop must fit in 384. For the tile at chain position p, with tile
latency T:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - dispatcher output register to the tile
     - 1 + 2p
   * - tile, free slot
     - T
   * - wait for upstream results (at most one from each tile to the east)
     - 2 (7 - p) at most
   * - tile to the collector's input register
     - 1 + 2p
   * - collector credit release, dispatcher turnaround
     - 6

The sum is at most (1 + 2p) + T + 2(7 - p) + (1 + 2p) + 6 = 22 + 2p + T, largest for the far tile
(p = 7), which waits for nobody: 15 + T + 15 + 6 = 36 + T. With T at most 348 the loop is at
most 384. T includes the alignment to the next slot boundary (at most one cycle). At the
planned T of 327 the loop is 363, which leaves 21 cycles.

Block latency
~~~~~~~~~~~~~

From a candidate's last input beat to its last result beat, at the sustained rate:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - FIFO write, framing check, dispatch to the first beat out
     - 5
   * - hops out, far tile
     - 15
   * - tile, at most
     - 348
   * - hops back, far tile
     - 15
   * - reorder buffer write, read and output
     - 6
   * - total, against the limit of 448
     - 389

A result waits only for older results, each of which had the same bound from an earlier
acceptance, so the bound holds in acceptance order. At the sustained rate a tile is free when a
candidate arrives. A tile is held for a loop of at most 363 cycles at the planned T, so at most
15 earlier candidates (363 / 24 = 15.1) still hold tiles.

Throughput
~~~~~~~~~~

With every tile's loop within 384 cycles, N tiles take one candidate per 384 / N cycles, 24 at
N = 16. The common resources run well below that rate:

- candidate chain, 9 cycles a frame on each of two rows,
- constants RAM, 6 reads a candidate,
- reorder buffer, one write a result and two output cycles a result.

Clocks, resets and test
-----------------------

- Two clocks only. ``clk_core`` clocks everything but the APB bridge, which runs on
  ``clk_apb``. The two are asynchronous.
- Crossings use ``kf_sync`` and the four-phase request and acknowledge with held address and
  data. Their paths are bounded by ``set_max_delay -ignore_clock_latency`` of at most one
  ``clk_core`` period, with the hold check removed, each with its written reason.
- Each reset is asynchronous at the pin and passes through its own ``kf_sync``, then is used
  synchronously, because the kit's scan flops have no asynchronous reset. Each tile registers
  its reset port, and every tile gets the same synchronized reset, so all leave reset on one
  edge. The result slot rule depends on that.
- What each reset does alone is specified in `Interface <interface.rst>`__ (Resets).
- Full scan. Every flop but the synchronizers' is a scan flop, swapped in after the floorplan
  and stitched by location after global placement. No chain ends on a synchronizer's first
  stage.
- The tile has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). The block has nine. Chains 0
  to 7 are on ``clk_core``, each threading four tile chains in floorplan order and a share of
  the top's core flops. Chain 8 is on ``clk_apb`` and holds the bridge's flops.
- At an estimated 4,100 flops a tile, a tile chain is about 2,050 flops and a block core chain
  about 8,500, so a full shift takes about 85 us at 100 MHz.
- Clock gates are ``kf_clock_gate`` instances (the kit's ICG) on the wide load-enabled banks,
  the filter history above all. Their test enable is ``scan_en``, so every flop shifts with
  ``scan_en`` high.
- ``scan_en`` is the one tile port that is not registered.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - port budgets
   * - ``func``
     - ``clk_core`` 943 ps, ``clk_apb`` 10 ns, asynchronous
     - ``scan_en`` = 0
     - ``cand_`` 420 ps, ``res_`` 380 ps, ``apb_`` 5 ns
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1
     - 20% of the period on every port

Both modes use 28 ps setup and 8 ps hold uncertainty and 5% derates, early and late, on cells
and nets. Setup and hold are timed in both modes at SS and FF.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cells
     - estimate, with about 4,100 flops (history, candidate registers, ports, multiply pipelines)
     - about 24,000
   * - cell area
     - estimate, at placement with scan flops
     - about 3,900 um2
   * - core area
     - 3,900 / 0.58
     - 6,720 um2
   * - core outline, 1:2
     - w x 2w = 6,720, so w = 58
     - 58 x 116 um
   * - rows, sites
     - 116 / 0.27 and 58 / 0.054
     - 429 rows of 1,074 sites
   * - reserved M6 band
     - middle third of 116 um, at 64 nm pitch
     - 38.7 um, about 604 tracks
   * - chain pins per side edge
     - 66 candidate and 66 result
     - 132 on M4

We hold the tile to 58% at placement with scan flops, before the clock tree, where the floorplan
check reads it. The tree and repair are expected to add 8 to 24% of cell area after that, so
the routed tile may end near 63 to 72%.

- Signals use M1 to M6. The middle third of the tile's height carries no M6 at all (a routing
  blockage and no straps), and the tile's LEF leaves that band unobstructed on M6 for the chip's
  stub bus.
- The chain pins sit in the north third of the west and east edges on M4. The west edge holds
  ``cand_in_*`` and ``res_out_*``, the east edge ``cand_out_*`` and ``res_in_*``, and each east
  pin has exactly the y offset and layer of its west twin, so neighbours connect straight
  across the channel. At a pitch of four M4 tracks (0.192 um) the 132 pins of an edge take
  25.3 um of the 38.7 um third.
- ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are on the south edge.
- The port registers are placed next to their pins, so the candidate chain's pass from the
  west register to the east register crosses the tile's 58 um width in one cycle.

Block outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - row length
     - 8 x 58 + 7 x 10
     - 534 um
   * - rows and middle channel
     - 2 x 116 + 10
     - 242 um
   * - west control region
     - the reorder pair (2 x 8.36 + 12 = 28.7 um), then the logic facing the rows
     - 55 um
   * - strips for trunks and pin buffers
     - south and north of the rows, and east of them
     - 5 um each
   * - outline, with a 2 um core margin
     - 2 + 55 + 534 + 5 + 2 by 2 + 5 + 242 + 5 + 2
     - about 598 x 256 um, 2.3:1
   * - lower row's band
     - 7 + 38.7 to 7 + 77.3
     - y = 45.7 to 84.3 um
   * - upper row's band
     - 133 + 38.7 to 133 + 77.3
     - y = 171.7 to 210.3 um

- The lower row is placed R0 and the upper row MX, so both rows' chain pins face the middle
  channel (y = 84.3 to 123 um in the lower row, 133 to 171.7 um in the upper). Tile p of a row
  spans x = 57 + 68p to 115 + 68p. The floorplan script snaps these to the row and track grids,
  which moves them by up to about 2 um, and the LEF then gives the final figures.
- The block keeps both bands free of M6 over its whole width, the control region and the
  channels included, so the stub bus crosses the block from west to east.
- No SRAM lies under a band, because an SRAM there could be fed only along M5 (DR-12). Along
  the west edge the free stretches are 43.7 um (y = 2 to 45.7), 87.4 um (84.3 to 171.7) and
  43.7 um (210.3 to 254) high.
- The constants RAM (16.72 x 21.6 um) stands in the south stretch near the register port. The
  two FIFO register files (8.36 x 33.6 um each) are stacked in the middle stretch beside the
  dispatcher, 69.4 um with their gap. The two reorder register files (8.36 x 28.0 um each) stand
  side by side in the north stretch, 12 um apart so that the western one's pins can escape.
  Every macro is placed MY, so that its pins, which the kit puts on the west edge, face east.
- The dispatcher and collector sit in the middle stretch, next to the first tile of each row.
- The control region is only about 26% used (about 2,240 um2 of cells for 14,000 cells and
  1,390 um2 of macros in 55 x 252 um), because its height is that of the rows. The spare room
  takes the top's clock delay (DR-16) and the hold buffers.
- The ``cand_`` pins are on the west edge level with the lower band, between the constants RAM
  and the FIFO, and the ``res_`` pins level with the upper band, just below the reorder buffer.
  Both groups are on M4, which the bands leave free.
- APB, ``clk_apb``, the resets and scan are on the south edge of the control region, on M5.
  ``clk_core`` is on the south edge below the middle of the rows (x = 324 um, in the channel
  between tiles 3 and 4), also on M5.
- Signals use M1 to M7. Over a tile only M7 (vertical) is free, so the block's horizontal
  wiring runs in the channels and the 5 um strips. The lower row's clock trunk, reset and scan
  hops run along the south strip, and the upper row's along the north strip.

Power grid and IR drop
----------------------

- Tile: M1 rails and M2 followpins, M5 vertical straps over the whole height, M6 horizontal
  straps only outside the band. The tile's power pins are its M6 straps. Cells under the band are
  fed along M5 from the M6 straps on either side, so the M5 straps are made dense or wide enough
  that the drop at the band's centre stays well inside the tile's share (DR-14).
- Block: M7 vertical straps over the tiles and the control region, connected to the tiles' M6
  pins outside the bands, and the M8 and M9 mesh above. The block's supply pins are its M9
  straps. The control region uses the tile's scheme (M2, M5, M6 outside the bands, M7), so its
  cells under the bands are fed along M5 as well, and its SRAMs get M5 straps over their M4
  supply pins.
- The 2% static drop per rail is split as 0.5% inside the tile, from its M6 pins, and 1.5% in
  the block, from its M9 pins to the tiles' pins and to its own cells and SRAMs. The tile reads
  0.37%, and the block needs the larger share for its SRAMs at the west edge.
- The block's die is at most 255,000 um2 and the tile's at most 11,700 um2 (its 58% outline at
  1:2), which bounds the channels at 10 um and the west end at about 75 um.
- Each SRAM is budgeted at 2 mW (3.2 mA). A tile draws an estimated 6.5 to 10 mW, and the top
  logic, scaled from the tiles by cell count, about 4 to 6 mW, so the block draws about 120 to
  180 mW (0.19 to 0.28 A).

Clock plan
----------

``clk_core`` enters on the south edge below the middle of the rows. A riser on M7 takes it to
the block's middle (y = 128 um), where it splits into a trunk along the south strip for the
lower row's clock pins and one along the north strip for the upper row. Each trunk is a
balanced tree over its eight taps. The farthest tap is about 240 um along the trunk from the
middle, so the path from the pin is about 128 + 123 + 240 = 491 um. With the pin near the
control region it would be about 780 um (DR-11).

.. list-table::
   :header-rows: 1

   * - budget, SS
     - limit
     - plan
     - margin
   * - tile insertion, tile pin to any tile flop
     - 350 ps
     - 300 ps
     - 50 ps
   * - tile skew
     - 80 ps
     - 50 ps
     - 30 ps
   * - top, block pin to any tile's clock pin
     - within the 595 ps
     - 280 ps
     - see below
   * - block pin to any flop
     - 595 ps
     - 280 + 300 = 580 ps
     - 15 ps
   * - block skew, tile and trunks with the top
     - 100 ps
     - 50 + 50 = 100 ps
     - none

The skew budget has no margin, which is why the trunks are balanced trees of equal layers and
buffers and why the tile's own skew is held to 50 ps.

The top's flops are clocked at the tiles' flop arrival, not at the tiles' clock pins, so that
the whole block stays in one 100 ps window (DR-16). After each trunk tap, the top's tree
carries a delay matched to the tile's measured insertion to its port registers, made of the
same clock buffers as the tile's tree. The dispatcher's and collector's chain flops take their
taps on the trunk of their own row (DR-13), and every other top flop is balanced to them. The
top's flops then arrive at about 530 to 580 ps, inside the window of 480 to 595 ps that the tile
flops leave.

Hold between tiles and from the top into a tile is set by the skew between neighbouring taps and
by the tile's minimum input delay, which leaves at least 45 ps of hold margin inside the tile.
At FF that margin must cover the launch side's 5% early derate on its own clock path (about
9 ps for a tile tree of about 170 ps there), the derate on the two branches from the trunk and
the skew between neighbouring taps (planned at 20 ps at most). The flat comparison against the
tile's models reads that margin on every tile-to-tile and tile-to-top path.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered, so a hop is the neighbour's clock-to-output, its output buffer,
the channel wire and the input buffer, within one cycle. The budgets count from the mean clock
arrival at the tile's registers.

The tile's constraints (``constraints/kf_tile_ports.sdc``) give every chain, reset and scan
port these budgets, counted from the mean clock arrival at the tile's registers, with 28 ps of
setup and 8 ps of hold uncertainty and 5% derates on cells and wires:

.. list-table::
   :header-rows: 1

   * - ports
     - maximum (SS)
     - minimum (FF)
     - derivation
   * - chain, reset and scan inputs
     - 370 ps
     - -25 ps
     - the neighbour launches at most 350 ps after the clock and the channel and tap skew add
       up to 20 ps; the minimum leaves 45 ps of hold margin below the neighbour's 20 ps
   * - chain and scan outputs
     - 565 ps
     - -20 ps
     - the rest of the 943 ps cycle after the neighbour's input budget, less its setup

Hand-off views
~~~~~~~~~~~~~~

The block is built on the tile's views from global route (``make tile-views-grt``): the
abstract, whose pins are fixed at the floorplan, and Liberty at SS and FF with global-route
parasitics. The block can so be placed and routed while the tile routes. The routed tile's
abstract has the same pins and band; only its cover reaches 0.53 um higher (152.294 against
151.763 um, inside the 152.82 um outline), where the routed tile has wires. The block is
signed off, and its flat timing read, on the routed tile's views: GDS, abstract, and Liberty at
SS, TT and FF from the extracted tile after its ECO, each corner written in a session of its
own and without the ports' driving cell. The block's hold margin at global route (35 ps)
covers the difference between the two sets of views, and the block's ECO stage repairs what is
left on the routed tile's views.

Both levels end in two scripted ECO stages on the routed, filled database (``7_eco``, then
``8_eco``), and the GDS, the views and the sign-off take the second. The first reads the
level's own extraction, repairs slew and hold (the tile to a 10 ps hold margin, for the 4 to
6 ps by which hold inside a hardened block reads worse in flat timing), legalizes only new and
resized cells and routes only their nets. The second mends what sign-off read on the first:
in the tile, input pins within 20 ps of the 320 ps slew limit get a buffer halfway along their
wire; in the block, a register clock pin far from its leaf driver gets a clock buffer of its
own, a net shorted against the band is kept below M6 by its route guides, and a reset-tree net
that broke a deck rule is routed again.

Vt rules
--------

- Synthesis maps to LVT, RVT and SLVT, LVT listed first, so flops and clock buffers are LVT.
- SLVT is at most 25% of the cells at each level. We read the share on the synthesized netlist
  and again after repair, because timing repair can swap cells to SLVT.
- RVT and LVT are free.

RTL freeze
----------

The RTL is frozen at commit 4b7343f, the RTL with which both levels were taken to GDS and
through their sign-off runs. The benches pass at both levels, coverage is 99.88% of lines and 99.82% of branches in
the tile and 99.91% and 99.86% in the block, and the tile's bench catches 28 of 30 mutants. The
block's bench catches 24 of 30 against the specification's 26 (25 with the corners case added
after the freeze, a test change only), a miss that stands in ``signoff/pending`` with each
survivor. From here an RTL change needs a reason from a report,
a review or a failing test, and that reason is recorded with the change.
