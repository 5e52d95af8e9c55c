Design review
=============

The plan was reviewed before any design work by readers who had no part in writing it and had
only the requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and reported only faults that they could show. Each row below gives the failing case,
the fix that went into the plan and the test or run that covers it. DR-16 to DR-18 were found
the same way when the plan was written up as this specification, and DR-19 to DR-22 by a
second reading of the plan.

Bench runs are named by their plusargs, in the tile bench (``kf_tile_tb``) or the block bench
(``kf_block_tb``). A finding stays open until its covering runs have passed. A later change to
the architecture gets the same review, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 26 19 14 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - runs
     - status
   * - DR-01
     - high
     - Both rows hand the collector a result in the same cycle. Each reorder macro has one
       write port, so one result is lost, its tag never fills, the output waits on it for ever
       and the block deadlocks. With the tag in beat 1, beat 0 could not be written on arrival
       either.
     - A two-beat holding register per row. Both beats of a result are written in one cycle,
       the rows taking turns. The tag moves to beat 0.
     - Scoreboard and watchdog at saturation, where both rows deliver together. Every result
       must arrive, in acceptance order.
     - block ``test=workload``, ``test=sustained``; ``make unit`` (collector)
     - passes on the RTL and in the block's sign-off run BH; one write per macro per cycle is not visible at the ports, and no committed test checks it
   * - DR-02
     - medium
     - The far tile's credit loop. Passing a tile costs two cycles, so tile 7 is 15 cycles away
       each way. With a 352-cycle tile the loop is 388 cycles, over the 384 that the sustained
       rate allows, and the FIFO slowly fills.
     - The tile is held at 348 cycles and the forward step at 21 at most. The loop is budgeted
       as 15 + tile + 15 + 6.
     - Sustained rate with layer-0 drops forced on many candidates, FIFO level flat, latency
       figure against 448. Saturated interval figure against 24.
     - block ``test=sustained``, ``test=workload``
     - passes in the block's sign-off run BH (14.81 cycles a candidate in ``test=workload``; latency 360 cycles and FIFO level at most 1 in ``test=sustained``)
   * - DR-03
     - high
     - Six stubs, and the stub of layer 3 is dropped. The refit restarts from layer 2's stored
       state, but the history held no chi-square sum, so the total leaves out layers 0 to 2
       (and is 0 for a drop at layer 5).
     - Every layer's history entry holds the 16-bit running sum, and the refit starts from it.
     - A drop at each of layers 0 to 5, bit-exact against the reference model, whose own test
       compares the refit with a fresh pass without that stub.
     - tile ``test=drop``
     - passes on the RTL
   * - DR-04
     - high
     - A well-measured stub among coarse ones. Rounding in P_s drives R_s = V - H P_s H' to zero
       or below, the reciprocal is undefined, the stub's chi-square saturates and a good stub is
       dropped. The predicted covariance's determinant has the same hazard.
     - Every reciprocal operand (S, D, R_s) is clamped to its floor in the fit arithmetic
       note, and an operand at or below zero gets the floor's reciprocal.
     - The precise-stub case, a sweep of resolution codes and missing layers, saturating values,
       all against the model. Clean tracks are not refitted.
     - tile ``test=extreme``
     - passes on the RTL
   * - DR-05
     - high
     - An APB write is in flight when ``rst_core_n`` pulses for less than a ``clk_apb``
       period. The core's acknowledge never rises, the bridge may never see the reset, and a
       core that dropped the request in reset leaves ``apb_pready`` low for ever.
     - A request that the core finds high when it leaves reset is acknowledged with an error
       flag and has no effect. The core's response register is not reset.
     - Core reset pulses from the specified minimum to 30 cycles, at every core edge of an APB
       read and of a write. Each access ends with data or ``apb_pslverr`` within a bound, and
       the next access completes.
     - block ``test=core_reset``
     - passes on the RTL
   * - DR-06
     - medium
     - A short ``rst_apb_n`` just after an access. The bridge's acknowledge synchronizer still
       shows the old acknowledge after the reset, so the next access completes at once with
       stale data and every later one is a step out of phase.
     - After its reset the bridge raises no request until it has seen the acknowledge low. That
       holds only within the interface's limit on APB resets: when ``rst_apb_n`` cuts an access,
       ``clk_core`` runs at least twice as fast as ``clk_apb``. At a closer ratio the core can
       raise the cut request's acknowledge after the bridge has left its wait, and each later
       access gets the response of the one before it.
     - ``rst_apb_n`` during and right after an access, then an access in the first cycle after
       the reset, with its data checked.
     - block ``test=apb_reset``, at ``clk_core`` 943 ps and ``clk_apb`` 10 ns
     - passes on the RTL
   * - DR-07
     - medium
     - Software writes the low half of a constants word, a core reset follows, then the high
       half. The staged low half is lost, and the high-half write commits a wrong word without
       an error.
     - A loaded flag, set by the low-half write and cleared by a core reset and by each commit.
       A high-half write without it ends with ``apb_pslverr`` and writes nothing.
     - Exactly that sequence. ``apb_pslverr`` on the high half, and all 128 words unchanged on
       read-back.
     - block ``test=registers``
     - passes on the RTL
   * - DR-08
     - medium
     - A core reset after beat 0 of a result has been taken. The receiver, which was not reset,
       pairs the next result's beat 0 with the cut one, and every later result is misaligned.
     - ``res_last`` on beat 1. The receiver discards a beat 0 without it.
     - ``res_ready`` held low after beat 0, then a core reset. The bench's receiver finds every
       later result intact.
     - block ``test=core_reset``
     - passes on the RTL
   * - DR-09
     - medium
     - The FIFO wraps at the 33rd candidate, or a tag is reused after 64. The kit's Verilog for
       the register files ORs new data into old and has other ports, and the constants RAM
       ships an empty model.
     - Each SRAM wrapper carries its own behavioral model with the Liberty pin set and a plain
       masked write.
     - Runs of well over 64 candidates. Sign-off's macro check of LEF, Liberty and model pins,
       and the gate-level runs.
     - block ``test=workload``; signoff macros and gatesim on kf_block
     - passes: the bench on the RTL, and sign-off's macro check (LEF, Liberty and model pins of the three SRAM kinds) and gate-level runs in the block's sign-off run BH
   * - DR-10
     - low
     - The layer-0 stub chi-square leaves the smoother last and gates the decision. At two
       stages a multiply the drain is longer than the 10 cycles first budgeted.
     - The line is set to 14 cycles (tile total 327). See DR-18.
     - Tile latency figure for six stubs with a layer-0 drop, against the budget table.
     - tile ``test=drop``
     - passes on the RTL (worst 345 cycles, 323 with a free slot)
   * - DR-11
     - high
     - With ``clk_core`` entering near the control region, the top tree runs about 780 um to
       the farthest tap (320 to 420 ps), and with 350 ps in the tile the block passes its
       595 ps.
     - The pin is on the south edge below the middle of the rows, with a riser on M7 and
       balanced trunks. Budgets of 300 ps in the tile and 280 ps at the top.
     - Trial clock tree of kf_block on the placed tile's abstract, latency at SS, before the
       tile is frozen. The project's latency script at both levels.
     - trial clock trees of kf_block, runs BA to BD (runs/block_clock_tree.rst); ``checks/clock_tree.tcl`` on both levels (``make check-clock-tile``, ``make check-clock-block``)
     - passes on insertion: the block's latest register at 574.8 ps at SS against 595 (run BH) and the tile's at 287.2 ps against 350 (run TG), each on sign-off's extraction
   * - DR-12
     - medium
     - An SRAM under a reserved M6 band at the west end can be fed only along M5 and drops
       about 2.2% at 2 mW.
     - No SRAM under a band. The SRAMs stand in the free stretches between the bands.
     - CI floorplan check of the macro boxes against the band coordinates. Static IR drop of
       kf_block with each SRAM at 2 mW.
     - the block's floorplan check (``flow/kf_block/check_floorplan.tcl`` in its floorplan and placement stages, ``make kf_block-check``); signoff ir on kf_block
     - the floorplan check passes, no SRAM lies under a band; ir fails: the block drops 2.72% on VDD at the SRAM u_collector.u_beat0.u_macro against its 1.5% share, the SRAM fed by two thin M5 straps a supply (run BH; estimate, the SRAM counted at its typical-only Liberty power plus the 2 mW budget); open in signoff/pending
   * - DR-13
     - medium
     - Top flops balanced to the tiles through buffers alone track the corners differently from
       the wire-heavy trunk. At FF the dispatcher launches about 40 ps before tile 0 captures,
       and about 130 candidate-chain bits miss hold by about 40 ps.
     - The dispatcher's and collector's chain flops are clocked from a tap of their row's
       trunk. The tile's minimum input delay leaves at least 45 ps of hold margin inside the
       tile.
     - Hold at FF and SS on the block, and the flat timing against the tile models on the
       dispatcher-to-tile and tile-to-collector paths.
     - signoff timing of kf_block, hold at FF and SS; ``checks/flat_timing.tcl`` (``make check-flat``)
     - passes: hold in the block's sign-off of BN on the tile's table models is +11.8 ps at SS and +11.5 ps at FF (flow d366166), and flat timing agrees with the tile models within 8.1 ps at SS and 4.1 ps at FF against the 10 ps allowed, compared without clock reconvergence credit (runs/block_closure.rst)
   * - DR-14
     - medium
     - Cells under the tile's M6 band are fed along stock M5 straps over about 44 um. At 6.5
       to 10 mW a tile the drop at the band's centre is 1.0 to 1.5%, the tile's whole share or
       more.
     - The tile's M5 straps are made dense or wide enough to keep the band-centre drop well
       inside 1%.
     - Static IR drop of kf_tile with the workload's activity, and where its worst point lies.
     - signoff ir on kf_tile
     - passes: 0.373% on VDD and 0.336% on VSS at 10.22 mW against the tile's 0.5% share, worst at the clock root by the band (tile sign-off run TG)
   * - DR-15
     - low
     - Skew. A tile at its 80 ps limit leaves 20 ps of the block's 100 ps for 16 taps on two
       trunks and the top flops, at every corner.
     - Budgets of 50 ps inside the tile and 50 ps for the trunks and the top.
     - The project's skew script at both levels, at SS and FF.
     - ``checks/clock_tree.tcl`` (``make check-clock-tile``, ``make check-clock-block``), SS and FF
     - open: the tile reads 78.1 ps at SS and 52.8 ps at FF against 80, without the 50 ps budget (run TK); the block reads 113.2 ps at SS and 111.9 ps at FF against 100, of which the tiles' registers alone span 104.2 ps (run BN, clock_tree_block)
   * - DR-16
     - medium
     - The chain flops clocked straight from a trunk tap arrive with the tiles' clock pins,
       but the tile's port registers sit at the end of its own tree, about 250 to 300 ps later
       at SS. The first hop into tile 0 (a flop, 10 um and a flop) then misses hold by about
       170 ps on every candidate-chain bit. A top flop clocked near the root, at about 150 ps,
       is also about 430 ps from a tile flop at 580 ps, against the block's skew limit of
       100 ps.
     - The top's flops are clocked at the tiles' flop arrival. After each trunk tap the top's
       tree carries a delay matched to the tile's insertion, built from the same clock
       buffers. The chain flops take their taps on their own row's trunk, and every other top
       flop is balanced to them, so all lie between 480 and 595 ps.
     - Flat latency and skew of the whole block at SS and FF, hold on the hops into and out
       of the tiles.
     - ``checks/clock_tree.tcl`` and ``checks/flat_timing.tcl`` on kf_block; signoff timing of kf_block, hold at FF
     - open: hold on the hops into and out of the tiles passes in sign-off (BN on the table models, +11.8 ps at SS, +11.5 ps at FF) and flat timing agrees with the models; the block's skew over all registers and SRAMs is 113.2 ps at SS against 100 (run BN, clock_tree_block)
   * - DR-17
     - medium
     - The first synthesis gives a tile above its estimate, and N is set to 12 as the plan
       allowed. The block then takes one candidate per 384 / 12 = 32 cycles, over the locked
       goal of 24, which does not scale with N.
     - N is held at 16 while the goal stands. A larger tile grows the outline instead.
     - Candidate interval at saturation against the goal. ``INFO`` reports N.
     - block ``test=workload``
     - passes in the block's sign-off run BH (14.81 cycles at N = 16)
   * - DR-18
     - low
     - The layer-0 drain, recounted from the fit arithmetic, is six dependent multiplies (two
       for H P_s H', two for the Newton step, two for the chi-square), 12 cycles at two stages
       each, plus normalization, seed lookup, plane sum and decision, about 16 cycles against
       the 14 budgeted. The smoother line, however, counts six backward steps where there are
       five (layers 4 to 0).
     - The smoother and drain lines are budgeted together at 74 cycles, against about 66
       needed. The tile total stays at 327.
     - Tile latency figure, and the fit engine's measured cycle counts per step.
     - tile ``test=drop``
     - passes on the RTL (345 cycles, 323 with a free slot)
   * - DR-19
     - high
     - A tile with its result ready sends beat 0 into an empty cycle, and a frame from the east
       arrives in the next cycle, when beat 1 needs the same output register. Nothing can stall
       the chain, so a beat is lost or a frame split, the tag never fills and the reorder buffer
       waits for ever. Equal-latency traffic never shows it; a mix of refits does.
     - Already in the specification: frames move in fixed two-cycle slots counted from the
       common reset edge, and a tile takes only a slot in which no frame arrives. The tile's
       latency bound now states how many frames may pass ahead of its result.
     - East frames swept over every slot around the tile's own completion, for refits from
       several layers: every frame whole and unchanged, beat 0 only after even edges, the own
       result in the first free slot.
     - tile ``test=slots``
     - passes on the RTL
   * - DR-20
     - high
     - Both rows deliver a result in the same slot and one row has a second result right
       behind; if that row's next beat 0 overwrote its waiting beat 0 before its turn to write,
       the first tag would be lost and output would stop.
     - Already handled: the waiting row writes in the cycle in which its next beat 0 is still
       in the input register, so the holding register is reloaded at the same edge as the
       write. It relies on both rows keeping the same slot grid, which the common reset gives
       and no logic checks.
     - A unit bench of the collector drives both chains in every slot pattern that the grid
       allows, back to back on one or both rows, with output stalls. At the ports, bursts of
       equal fits released from a full FIFO.
     - ``make unit`` (collector); block ``test=collide``
     - passes on the RTL; the ports cannot show how often the collision happened
   * - DR-21
     - high
     - The scattering noise was added to the slope variance alone, which is a kink at the
       reference point. A kink at 500 mm seen at 600 mm then had 36 times its variance, so
       gains and chi-squares were wrong and outliers could pass. A model written from the same
       plan agreed with the RTL.
     - The noise of a layer is q * v * v' with v = (-h', 1) at the layer's radius, so it leaves
       that layer's measurement alone. The smoother gain becomes a full 2 x 2. Each plane gets
       a third multiplier to keep the step and smoother lines (see the fit arithmetic).
     - A statistical test from physics: tracks with real kinks and Gaussian noise, the mean
       total chi-square against its 12 degrees of freedom and the width of the smoothed
       pulls. The old arithmetic read 6.73 and 0.641, the new 12.24 and 1.006.
     - ``make model-test``; ``make unit`` (fit engine); tile and block benches
     - passes on the RTL; the tile places at +22.0 ps and routes globally at +7.2 ps with it
   * - DR-22
     - medium
     - A core reset just after the core commits a constants word could clear the acknowledge
       before the register port sees it, so the port answers with an error while the word was
       written, or changes ``apb_pslverr`` while it is sampled.
     - Already handled: the acknowledge is not reset and follows only the synchronized
       request, the response registers are not reset and hold while it is high, and a RAM
       write needs the core out of reset in the same cycle as the acknowledge. The
       specification now says that an access within a few cycles of a short reset may land on
       either side of it, and that its response tells which.
     - A unit bench of the register port sweeps a 2 to 6 cycle core reset over every core
       cycle of constants and threshold writes at six APB clock phases; at the ports, the same
       sweep with read-back.
     - ``make unit`` (register port); block ``test=commit_word``, ``test=commit_threshold``
     - passes on the RTL

Recomputed and found to close: the tile outline (about 6,700 um2 at 58%), rows of 534 um, the
block latency (about 389 of 448 cycles), 132 chain pins in the north third of each tile edge,
the credit loop at every chain position with upstream results waiting, and a two-stage 18 x 20
multiply with rounding and saturation in LVT at SS (about 740 ps of logic a stage against about
765 ps available), so the SLVT cap does not bind there. The derivations are in the
`Plan <plan.rst>`__.
