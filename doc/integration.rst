Integration notes
=================

``kf_block`` is the track fitter for one detector phi sector, and the chip carries four of
them, each beside its track finder. It is a hard block of 749.952 x 330.480 um in ASAP7, with 16
instances of the hardened tile ``kf_tile`` (76.302 x 152.820 um) in two rows, the lower row R0
and the upper MX, and its control logic and five SRAM macros at the west end. It runs on
``clk_core`` at 943 ps and has an APB3 register port on ``clk_apb``.

What the ports and registers do is specified in `Interface <interface.rst>`__, and the
structure, floorplan and budgets in the `Plan <plan.rst>`__. These notes give what the chip
team needs to place, connect, time and power the block.

Both levels pass the sign-off command: the tile on run TK and the block on run BN, on TK's
views and GDS (`Runs <../runs/index.rst>`__). The block is not signed off against every target
of the specification: its clock skew misses its limit (known weaknesses below). Flat timing
agrees with the tile models within 8.1 ps at SS and 4.1 ps at FF (limit 10). Every figure below names its run. Figures from the
hand-off views are from ``make handoff`` on the databases of runs TK and BN. All of them will
change with the next rebuild.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from each level's last database, so
nothing here is committed. Each stage is stamped by the content of its scripts and inputs.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kf_tile/kf_tile.gds``
     - layout of the routed tile after its third ECO (``9_eco``)
   * - ``kf_tile/kf_tile.lef``
     - abstract of the tile, with M6 left open in the reserved band
   * - ``kf_tile/kf_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models from the extracted tile, each corner written in a session of its own and
       without a driving cell on the ports: setup and hold of each input as tables of the
       clock pin's and the input's slew, with the sign-off derates; for each output a longest
       and a shortest clock-to-output arc, the shortest marked ``sdf_cond : "shortest_path"``
       so that sta keeps both (``flow/kf_tile/view_tables.tcl``)
   * - ``kf_block/kf_block.gds``
     - layout of the block with the tile's layout merged in
   * - ``kf_block/kf_block.lef``
     - abstract of the block: signal pins on M4 and M5, supply pins on M8 and M9, obstructions
       on M1 to M7 with M6 open in both bands, nothing else above M7
   * - ``kf_block/kf_block.v``
     - netlist for simulation and timing, without fill, tap cells and supplies
   * - ``kf_block/kf_block_pg.v``
     - netlist for LVS, with every cell and the supply connections
   * - ``kf_block/kf_block_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the block's own nets, with the tiles and SRAMs as macros
   * - ``kf_block/kf_block_func.sdc``, ``kf_block_shift.sdc``
     - constraints of each mode, arranged by clock and interface, each exception with its
       reason

- The SRAMs are the kit's placeholder macros. They have no layout, so they are empty cells in
  the GDS, and their Liberty is typical only.
- The kit has one set of extraction rules, so the three SPEF files hold the same extraction,
  the block's own (``make handoff``), not sign-off's.
- The block's netlists instantiate ``kf_tile`` and the SRAMs as cells. A timing run of the block
  reads the tile's Liberty at the same corner.
- ``make check-handoff-lef`` reads both abstracts as the chip reads them and fails on a pin off
  its edge or layer, an east pin that does not match its west twin, a band under a third of
  the tile's M6 tracks, or a shape above M7 that is not supply. On the hand-off of runs TK and
  BN it passes: the tile 76.302 x 152.820 um with 132 twin pins matched and M6 open from
  50.848 to 101.920 um (797 of 2,388 tracks, 33.4%); the block 749.952 x 330.480 um, top
  obstruction M7, VDD and VSS each with 30 pins on M8 and 207 on M9, M6 open in both bands
  (795 tracks each).

Outline and pins
----------------

The north and east edges of the block have no pins. Every signal port has a buffer at its pin,
and every data port is registered close to it. The positions below are pin centres from the
block's LEF.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position
   * - ``cand_valid``, ``cand_ready``, ``cand_last``, ``cand_data[63:0]``
     - west
     - M4
     - y = 69.180 to 100.860 um at a 0.48 um pitch, level with the lower band
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[63:0]``
     - west
     - M4
     - y = 230.652 to 262.332 um, level with the upper band
   * - ``clk_apb``, ``rst_apb_n``, ``apb_*``
     - south
     - M5
     - x = 19.932 to 47.484 um, under the control region
   * - ``rst_core_n``, ``scan_en``, ``scan_in[8]``, ``scan_out[8:0]``
     - south
     - M5
     - x = 47.820 to 51.516 um
   * - ``scan_in[k]``, k = 0 to 7
     - south
     - M5
     - x = 65.052 + 85.968 k um, beside the scan input of lower-row tile k
   * - ``clk_core``
     - south
     - M5
     - x = 396.492 um, in the channel between lower-row tiles 3 and 4
   * - ``VSS``, ``VDD``
     - top
     - M9, M8
     - straps 1.6 um wide, each net at a 21.6 um pitch with ``VSS`` 3.2 um before ``VDD``.
       35 a net on M9 over the full height (x = 5.36 to 742.96 um), 15 a net on M8 over the
       full width (y = 5.36 to 310.96 um)

Inside the block the tile's chain pins sit on M4 in the north third of its west and east
edges (y = 114.78 to 139.93 um in the tile), each east pin at the offset and layer of its west
twin. Its clock, reset and scan pins are on its south edge on M5, and its supply pins are its
M6 straps outside the band.

Reserved M6 band
----------------

The chip's stub bus from the finder to the next block crosses the block from west to east on
M6. The block keeps two bands free of M6 over its whole width, the middle third of each tile
row.

.. list-table::
   :header-rows: 1

   * - band
     - y in the block LEF
     - M6 tracks at 64 nm, whatever the track offset
   * - lower row
     - 59.580 to 110.520 um
     - 795
   * - upper row
     - 221.040 to 271.980 um
     - 795

- No block shape lies on M6 inside a band. The hand-off script checks every wire, via and strap
  of the routed block before it writes the abstract.
- The tile's own abstract leaves M6 open from 50.848 to 101.920 um, 797 of the 2,388 M6 tracks
  over its height (33.4%), and each block band lies inside its tiles' bands.
- The bus runs straight through, and nothing in the block can be reached from inside a band.
- The block's M5 and M7 wires run under and over the bands. The block was extracted without
  the stub bus, so their coupling to it is not in the block's timing.

Clocks
------

``clk_core`` enters at its south pin, rises on M7 to the middle channel and splits into a
trunk along each row. The top's flops are delayed to the tiles' flop arrival, so that the whole
block shares one window. The figures come from ``checks/clock_tree.tcl`` on sign-off's
extraction, whose skew spans the earliest arrival with the 5% early derate to the latest with
the 5% late derate.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - SS
     - FF
     - run
   * - tile, clock pin to any flop
     - 350 ps
     - 308.0 ps
     - 194.8 ps
     - TK
   * - tile skew
     - 80 ps
     - 78.1 ps
     - 52.8 ps
     - TK
   * - block, ``clk_core`` pin to any flop
     - 595 ps
     - 566.0 ps
     - 410.4 ps
     - BN
   * - block skew
     - 100 ps
     - 113.2 ps (miss)
     - 111.9 ps (miss)
     - BN
   * - mean arrival at the top's ``clk_core`` registers (sign-off)
     -
     - 507.0 ps
     - 331.8 ps (394.5 ps at TT)
     - BN
   * - port registers, furthest from that mean (sign-off)
     - 47 ps (sign-off's bar)
     - 16.3 ps
     -
     - BN

The earliest sinks of the block at SS are the SRAMs' clock pins (452.7 ps early), which rest
on the typical-only SRAM model and so are estimates; the latest is a dispatcher chain register
(566.0 ps late). The tiles' clock pins arrive 244.4 to 256.2 ps early and 284.9 to 298.7 ps
late, and the tile model's clock tree path adds 211.1 ps (min) to 261.0 ps (max).

``clk_apb`` reaches only the APB bridge, with a mean arrival of 69.6 ps at SS and no latency
budget. Each access crosses to ``clk_core`` by a four-phase request and acknowledge through
two-flop synchronizers, with the address, data and response held while the handshake crosses.
The SDC bounds each crossing to one ``clk_core`` period with ``set_max_delay
-ignore_clock_latency`` and removes its hold check. The two clocks need no phase relation,
and both must run whenever a reset is asserted, because the resets are synchronized inside.
Either may stop while no reset is asserted; an access then waits for it. When ``rst_apb_n``
cuts an access, ``clk_core`` must run at least twice as fast as ``clk_apb`` (the interface,
Resets).

Port timing budgets
-------------------

The budgets are the specification's and count from the mean clock arrival at the block's own
registers, not from the pin. The chip's tree must therefore reach the block's ``clk_core`` pin
about one mean arrival (507.0 ps at SS, 331.8 ps at FF in run BN) ahead of the finder's and
the merger's flops.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (func)
     - min
   * - ``cand_valid``, ``cand_last``, ``cand_data`` in, ``cand_ready`` out
     - ``clk_core``
     - 420 ps
     - 0
   * - ``res_valid``, ``res_last``, ``res_data`` out, ``res_ready`` in
     - ``clk_core``
     - 380 ps
     - 0
   * - ``apb_*``
     - ``clk_apb``
     - 5 ns
     - 0
   * - ``rst_core_n``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 189 ps (20%)
     - 0
   * - ``rst_apb_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``clk_apb``
     - 2 ns (20%)
     - 0

In shift mode both clocks run at 10 ns and every port has 2 ns. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. The committed SDC measures the mean arrival with
the sign-off command's helper, which the chip team does not have, so the hand-off SDC names
a reference register for each clock instead, the one whose clock pin lies nearest that mean
at SS and FF. On the hand-off of run BN these are ``u_collector.g_row[0].u_first.q[57]`` for
``clk_core`` and ``u_bridge.request_data[17]`` for ``clk_apb``, and the hand-off SDC read alone
gives the worst slacks of the block's own extraction (setup +49.9 ps at SS, hold +11.7 ps at FF
in func; sign-off's extraction of BN reads +51.8 ps and +11.3 ps).

Resets
------

Both resets are asynchronous at their pins, active low, at least two cycles of their own
clock, and synchronized inside. What each does alone is specified in
`Interface <interface.rst>`__ (Resets). For the chip:

- A core reset alone empties the FIFO, the tiles and the reorder buffer and keeps the layer
  constants, so software writes only ``THRESHOLD`` and ``CTRL`` again where it had changed them.
- A core reset can cut a result after beat 0. The merger takes a result as a beat with
  ``res_last`` high together with the beat just before it, and drops any other beat.
- A candidate frame cut by a core reset is lost, and its rest ends as a counted frame error.
- An APB reset alone leaves the traffic running. An access that it cut may or may not have
  taken effect, so software repeats it. When it cuts an access, ``clk_core`` must run at least
  twice as fast as ``clk_apb``; at a closer ratio we assert it only between accesses.
- At power-up we assert both resets together and release them in either order. ``cand_ready``
  rises once the core and every tile are out of reset.

Scan
----

Shift runs both clocks at 10 ns with ``scan_en`` high, which is also the clock gates' test
enable, so every gated flop shifts. Every flop but the synchronizers' is in a chain. The
lengths come from ``make check-scan-block`` on the last databases (runs BN and TK): 9 chains,
eight of 11,991 flops on ``clk_core`` and one of 81 on ``clk_apb``, and every chain shifted
through a 12,055-bit pattern.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - content
   * - 0 to 7
     - ``clk_core``
     - 11,991 each
     - four tile chains of 2,963 flops in floorplan order and 139 of the top's flops
   * - 8
     - ``clk_apb``
     - 81
     - the APB bridge

No chain inverts its data. A full shift of the core chains takes 11,991 cycles, about 120 us
at 100 MHz.

Power and static drop
---------------------

The supply nets are ``VDD`` and ``VSS``. The chip joins them on the block's M9 straps, and the
M8 straps under them belong to the same pins. The specification shares the 2% static drop per
rail as 0.5% inside the tile, from its M6 pins, and 1.5% in the block, from its M9 pins. The
chip's own drop up to those pins comes on top and needs a budget of its own.

.. list-table::
   :header-rows: 1

   * - level and place
     - share
     - VDD
     - VSS
     - run
   * - tile, worst cell (clock root by the band)
     - 0.5%
     - 0.378%
     - 0.344%
     - TK
   * - block, worst instance (SRAM ``u_collector.u_beat0.u_macro``, estimate)
     - 1.5%
     - 0.652%
     - 0.679%
     - BN

- The tile draws 10.62 mW at TT on the bench workload (run TK). The block draws 210.8 mW
  (run BN), with each tile counted at its own run's figure; 206.4 mW of it is in the tiles and
  SRAMs. The SRAMs' figure is their typical Liberty's power plus the specification's 2 mW
  budget, so it is an estimate, and so is every drop that rests on it.
- A tile cell sees at most about 0.68% + 0.378%, about 1.1%, from the block's pins.

Start-up
--------

The constants RAM comes up with unknown contents, and ``CTRL.DISPATCH_EN`` is set out of reset,
so software programs the block before the finder sends candidates:

#. Start both clocks, apply both resets and release them.
#. Read ``INFO`` to check N, the FIFO depth and the reorder entries.
#. If the finder may already offer candidates, clear ``CTRL.DISPATCH_EN``. Candidates then wait
   in the FIFO, and ``cand_ready`` falls when it is full.
#. Write all 128 constants words, each as ``CONST_ADDR``, then ``CONST_LO``, then ``CONST_HI``.
   An ``apb_pslverr`` on ``CONST_HI`` means the staged low half was lost to a core reset, so that
   word is written again.
#. Read the words back through ``CONST_LO`` and ``CONST_HI`` if the chip's software checks them.
#. Write ``THRESHOLD`` (it resets to 25.0).
#. Set ``CTRL.DISPATCH_EN`` if it was cleared, and start the traffic.

The 384 writes of step 4 take about 8 ``clk_apb`` cycles each, about 31 us in all. A constants
access waits for a cycle in which the dispatcher does not read, so it takes longer under
traffic.

Known weaknesses
----------------

Each item below stands in ``signoff/pending`` or was read in the runs named.

- The block's clock skew is 113.2 ps at SS and 111.9 ps at FF against 100 (run BN). The tiles'
  registers alone span 104.2 ps at SS: 49.9 ps inside the tile's own tree and the rest the 5%
  derates on the trunk to the tiles' pins. The mend is a tighter tile tree and a shorter trunk.
- The tile's clock skew is 78.1 ps at SS against 80, and its setup slack at SS 3.0 ps (run TK).
- Flat timing and the tile's models agree within 8.1 ps at SS and 4.1 ps at FF (runs BN and TK,
  models of flow d366166), compared without clock reconvergence credit in either view. A model
  cannot remove the pessimism of the tile's own tree: a path that leaves a tile and comes back
  into it reads about 24 ps more pessimistic on the models than flat at SS with that credit
  (the scan hop from ``scan_out[0]`` to ``scan_in[1]`` of one tile). The models' tables span
  clock slews of 5 to 60 ps and input slews of 5 to 400 ps; beyond them sta extrapolates.
- The block's short double-width M4 jogs of the trunk and reset tree (five on BN) are drawn at
  M4's default width by the block's second ECO, to keep the deck's even-width rule.
- The collector relies on the register files holding their read data while their read enable
  is low. The simulation models do, and the kit's Liberty says nothing either way.
- The two result chains must keep the same two-cycle slot grid, which the common release of
  all tiles from reset gives and no logic checks.
- The hand-off SDC's reference registers are picked on the layout that is handed off, so
  their names can change with each rebuild.
