Interface
=========

``kf_block`` takes track candidates from the track finder on ``cand_``, fits each one in one of
N identical ``kf_tile`` instances (N = 16) and returns the results on ``res_`` in the order in
which the candidates were accepted. Software sets the chi-square threshold and the layer
constants, and reads status and counters, over the APB3 port. The fit itself is specified in
the fit arithmetic note.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``clk_apb``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 2 ``clk_core`` cycles
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 2 ``clk_apb`` cycles
   * - ``cand_valid``, ``cand_ready``, ``cand_last``
     - in, out, in
     - 1
     - core
     - candidate handshake, a beat moves when valid and ready are both high; ``cand_valid``
       may fall, and ``cand_data`` change, before the beat is taken
   * - ``cand_data``
     - in
     - 64
     - core
     - candidate beat
   * - ``res_valid``, ``res_ready``, ``res_last``
     - out, in, out
     - 1
     - core
     - result handshake, ``res_last`` on beat 1
   * - ``res_data``
     - out
     - 64
     - core
     - result beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - chains 0 to 7 on ``clk_core``, chain 8 on ``clk_apb``

Candidate frame on ``cand_``
----------------------------

A candidate is eight beats: two header beats and six stub beats, one per layer, in layer
order. ``cand_last`` is high on beat 7 and low on every other beat. Reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0 (header 0)
     - 17:0, 35:18, 53:36
     - seed curvature, seed phi0, seed tan lambda (18-bit signed each)
   * - 0
     - 63:54
     - reserved
   * - 1 (header 1)
     - 17:0
     - seed z0 (18-bit signed)
   * - 1
     - 21:18
     - eta sector (0 to 15)
   * - 1
     - 37:22
     - finder track id
   * - 1
     - 63:38
     - reserved
   * - 2 to 7 (stub of layer 0 to 5)
     - 0
     - stub valid
   * - 2 to 7
     - 3:1
     - layer slot (0 to 7)
   * - 2 to 7
     - 15:4
     - r (12-bit unsigned, 10 fraction bits)
   * - 2 to 7
     - 33:16
     - phi (18-bit signed)
   * - 2 to 7
     - 51:34
     - z (18-bit signed)
   * - 2 to 7
     - 54:52
     - resolution code (0 to 7)
   * - 2 to 7
     - 63:55
     - reserved

A frame ends at the first beat with ``cand_last`` high. A frame of exactly eight beats is
accepted. Any other frame is dropped whole and counted in ``FRAME_ERRORS`` (a long frame at its
eighth beat), and the next beat starts a new frame. Beats after the eighth of a long frame are
discarded until its last beat.

Result frame on ``res_``
------------------------

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 5:0
     - tag
   * - 0
     - 6
     - refit flag (a stub was dropped and the track refitted)
   * - 0
     - 12:7
     - hit mask, bit i for layer i's stub used in the final fit
   * - 0
     - 28:13
     - total chi-square (16-bit unsigned, 4 fraction bits)
   * - 0
     - 44:29
     - finder track id
   * - 0
     - 62:45
     - fitted curvature
   * - 0
     - 63
     - 0
   * - 1
     - 17:0, 35:18, 53:36
     - fitted phi0, tan lambda, z0
   * - 1
     - 63:54
     - 0

``res_last`` is high on beat 1. The tag is the block's own 6-bit sequence number and counts
up by one for each accepted candidate, from 0 after a core reset. ``res_valid`` stays high
and ``res_data`` stays unchanged while ``res_ready`` is low.

Order and rates
---------------

- Results leave in the order in which their candidates' last beats were accepted.
- Each result leaves at most 448 cycles after its candidate's last beat, when candidates
  arrive at most one per 24 cycles and ``res_ready`` is high.
- With candidates always offered and ``res_ready`` high, the block accepts one candidate per
  24 cycles or faster on average (384 / N).
- ``cand_ready`` is high whenever the 32-candidate FIFO has room for a frame and the core is
  out of reset. It falls only between frames.
- While ``res_ready`` is low, finished results wait in the 64-entry reorder buffer. Once 64
  results are in flight (dispatched and not yet sent), the dispatcher stops, the FIFO fills
  and ``cand_ready`` falls after its 32nd candidate. A stall loses and reorders no result.
- The dispatcher sends each candidate to the lowest-numbered free tile, in the numbering of
  ``STATUS``.

Registers
---------

Registers are 32 bits wide on the APB port and live in the core clock domain. Bits that the
table does not name read 0. Unmapped addresses end with ``apb_pslverr`` and read 0. Writes to read-only registers are ignored
without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - rw
     - 0x1
     - bit 0 ``DISPATCH_EN``: when 0 no new candidate is sent to a tile. Bit 1 ``CLEAR``:
       writing 1 clears the four counters, reads 0
   * - 0x004
     - ``THRESHOLD``
     - rw
     - 0x190
     - bits 15:0, chi-square threshold for the reject step (25.0)
   * - 0x008
     - ``STATUS``
     - ro
     -
     - bits 5:0 candidates in the FIFO (0 to 32), bits 14:8 results in flight (0 to 64),
       bits 31:16 tile busy mask (tile t at bit 16 + t, where tile t sits in row t / 8 at
       chain position t mod 8)
   * - 0x00C
     - ``INFO``
     - ro
     - 0x402010
     - bits 7:0 N, bits 15:8 FIFO depth (32), bits 23:16 reorder entries (64)
   * - 0x010
     - ``CANDIDATES``
     - ro
     - 0
     - candidates accepted
   * - 0x014
     - ``RESULTS``
     - ro
     - 0
     - results sent (counted at beat 1)
   * - 0x018
     - ``REFITS``
     - ro
     - 0
     - results sent with the refit flag
   * - 0x01C
     - ``FRAME_ERRORS``
     - ro
     - 0
     - candidate frames dropped
   * - 0x020
     - ``CONST_ADDR``
     - rw
     - 0
     - bits 6:0, constants word index = 8 x eta sector + layer slot
   * - 0x024
     - ``CONST_LO``
     - rw
     -
     - write: stage bits 31:0 and set the loaded flag. Read: bits 31:0 of the word at
       ``CONST_ADDR``
   * - 0x028
     - ``CONST_HI``
     - rw
     -
     - write: with the loaded flag set, write {data, staged} to the word at ``CONST_ADDR`` and
       clear the flag, else end with ``apb_pslverr`` and write nothing. Read: bits 63:32.
       Writing ``CONST_ADDR`` leaves the flag as it is

The counters wrap at 2^32 and clear on a core reset. A ``CLEAR`` write wins over a counter event in
the same cycle, and that event is not counted. ``THRESHOLD`` is copied into each frame
as it is sent to a tile, so a write applies from the next dispatched candidate. A candidate in
flight keeps the threshold that it was sent with.

Where an access meets the core's own work, the outcome is as follows.

- Every ``CTRL`` write sets ``DISPATCH_EN`` from its bit 0, so software that clears the
  counters while traffic runs writes 0x3.
- Clearing ``DISPATCH_EN`` stops new dispatches only. A frame already being sent to a tile is
  sent whole.
- A ``THRESHOLD`` write that meets a dispatch applies to that candidate or to the next one, and
  the order is free. Software that needs an exact boundary clears ``DISPATCH_EN`` before the
  write and sets it again after.
- A read of a counter or of ``STATUS`` that meets an event returns the value before or after
  it, and the order is free.
- Reads of ``CONST_LO`` and ``CONST_HI`` leave the loaded flag as it is. A second
  ``CONST_LO`` write replaces the staged half.

Layer constants
---------------

The constants RAM holds 128 words of 64 bits, indexed by 8 x eta sector + layer slot. A word
holds the 10-bit multiple-scattering variance for six curvature bins, bin b in bits
10b + 9 to 10b. A candidate's curvature bin is ``min(|seed curvature| >> 14, 5)``. The RAM is
not reset and keeps its contents through a core reset. It comes up with unknown contents,
so software writes all 128 words before enabling traffic.

The dispatcher reads six words for each candidate. An APB access to the window waits for a
cycle in which the dispatcher does not read, so a constants access takes longer under traffic
but always completes. The dispatcher reads a candidate's six words in consecutive cycles, six
of every ten while it dispatches, so a window access waits at most six ``clk_core`` cycles for
the RAM. A window write therefore lands before or after all six reads of a candidate, which
sees either the old word or the new one throughout.

Register access timing
----------------------

An access is carried to the core by a four-phase request and acknowledge with held address
and data. The crossing holds at any ratio of the two clock frequencies, and every access has the
same outcome and response whichever clock is the faster, within the limit on APB resets under
Resets. With ``clk_core`` at 943 ps and ``clk_apb`` at 10 ns or slower, an access ends with
``apb_pready`` high within eight ``clk_apb`` cycles of the setup phase, and later when a
constants access waits for the dispatcher. The request and the acknowledge each wait for edges
of the other clock, so a slower ``clk_core`` makes every access longer, and a faster ``clk_apb``
makes it take more ``clk_apb`` cycles.
Either clock may stop while no reset is asserted; an access then waits for it.

Resets
------

- ``rst_core_n`` alone empties the FIFO, the tiles and the reorder buffer, returns the
  registers and counters to their reset values, clears the loaded flag and restarts tags at
  0. The constants RAM keeps its contents. ``cand_ready`` and ``res_valid`` fall within two
  ``clk_core`` edges of ``rst_core_n`` falling, the synchronizer's latency, and stay low until
  every tile is out of reset. At power-up ``rst_core_n`` is low from the start and has no
  falling edge: the outputs are undefined until the reset has taken hold, and a beat on the
  result port while the power-up reset lasts is no result; the receiver ignores it. A result cut after beat 0 is never completed:
  the receiver sees a beat 0 without ``res_last`` and discards it.
- A candidate frame cut by a core reset is lost. If the finder goes on with it after the
  reset, its remaining beats form a short frame, which is dropped and counted in
  ``FRAME_ERRORS``.
- An APB access whose request reaches the core while the core is in reset waits, and ends
  with ``apb_pslverr`` and no effect once the core leaves reset. An access that the core had
  already completed before the reset ends with its own response. The request takes about two
  ``clk_core`` cycles to cross, and the core's reset as many after ``rst_core_n`` changes, so an
  access that starts within a few cycles of a short core reset can land on either side of it.
  Either way its response tells whether it took effect.
- ``rst_apb_n`` alone resets only the register port. ``apb_pready`` falls within three
  ``clk_apb`` edges of ``rst_apb_n`` falling, and an access that ends before then ends with its
  own response; ``apb_pready`` then stays low until the reset ends. At power-up the port's
  outputs are undefined until the reset has taken hold. When ``rst_apb_n`` cuts an access,
  ``clk_core`` must run at least twice as fast as ``clk_apb``. At a closer ratio, assert
  ``rst_apb_n`` only between accesses. Within that limit, an access that the core has already
  taken completes in the core, so a write may or may not take effect, and its response is
  discarded; the next access after the reset completes normally, also in the first cycle after
  it.
- The two resets are independent. They can be asserted and released in either order, and
  each does only what is stated above.

Scan enable
-----------

``scan_en`` must be held low in functional operation. It selects the scan input of every flop
but the synchronizers' and is the test enable of every clock gate, so while it is high every flop
but the synchronizers' shifts. (In the RTL, which has no scan flops, it opens only the clock
gates.) The fit of a candidate that is in a tile while ``scan_en`` is high is then corrupted: its
result, if one is sent, is not defined, and the results after it can be held back until the next
core reset. The register port, the registers, the counters and ``STATUS`` are not defined, and
the constants RAM can be written. Candidates must not be offered, nor accesses made, while
``scan_en`` is high. After ``scan_en`` falls, both resets and a rewrite of the constants return
the block to normal.

Tile ports
----------

Edge 0 below is the clock edge at which the tile's reset register captures ``rst_core_n``
high. Beats sampled at edge 0 are ignored, and a beat on a port in the cycle after it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - south
     - clock and synchronous reset, active low, registered in the tile
   * - ``cand_in_valid``, ``cand_in_last``, ``cand_in_data``
     - in
     - 1, 1, 64
     - west
     - candidate chain from the west neighbour or the dispatcher
   * - ``cand_out_valid``, ``cand_out_last``, ``cand_out_data``
     - out
     - 1, 1, 64
     - east
     - candidate chain to the east neighbour
   * - ``res_in_valid``, ``res_in_last``, ``res_in_data``
     - in
     - 1, 1, 64
     - east
     - result chain from the east neighbour
   * - ``res_out_valid``, ``res_out_last``, ``res_out_data``
     - out
     - 1, 1, 64
     - west
     - result chain to the west neighbour or the collector
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - south
     - two scan chains

Every tile port but ``scan_en`` is registered. The chains have no back pressure.

Chain frame
-----------

The dispatcher sends each candidate to one tile as a nine-beat frame on consecutive cycles: the two header beats
with three fields filled in, the six stub beats as received, and one constants beat.
``cand_in_last`` is high on beat 8.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 60:54
     - 0
   * - 0
     - 63:61
     - hop count
   * - 1
     - 43:38
     - tag
   * - 1
     - 59:44
     - chi-square threshold
   * - 1
     - 63:60
     - 0
   * - 8
     - 10i + 9 : 10i
     - scattering variance v for the stub of layer i (i = 0 to 5), from its layer slot's word
       and the candidate's curvature bin
   * - 8
     - 63:60
     - 0

A tile registers each beat at its west port. A frame whose hop count is 0 at the west
register is taken by the tile and not passed on. Any other frame is passed to the east port
one cycle later with the hop count decremented by one and every other bit unchanged. The tile
at chain position p therefore takes frames sent with hop count p, 1 + 2p cycles after the
dispatcher's output register. A tile is busy from the first beat of the
frame that it takes until beat 1 of its result has left ``res_out``. A frame that reaches a
busy tile is discarded; the dispatcher never sends one.

Result chain
------------

A tile sends its result as a two-beat frame in the result format above, with
``res_out_last`` on beat 1, and passes frames from its east neighbour to the west, each beat
two cycles from ``res_in`` to ``res_out``.

Result frames move in fixed two-cycle slots. Counting from edge 0, beat 0 of every frame leaves ``res_out`` after an even
edge and beat 1 after the next, odd, edge. A frame on ``res_in`` must keep the same slots
(beat 0 on the port during the cycle after an even edge), which the neighbouring tiles do
because the block releases every tile from reset on the same edge. A tile inserts its own
result into the first slot in which no frame arrives from the east, so frames are never split.

The tile's latency, from the cycle in which beat 0 of its frame is on ``cand_in`` to the cycle
in which beat 1 of its result is on ``res_out`` (the difference of the two cycle numbers), is at
most 348 cycles when no frame arrives on ``res_in`` while the result waits. Each frame that
arrives in the slot that the result would take delays it by one slot of two cycles, so the
latency stays within 384 cycles while at most 18 frames pass ahead of it. In the block at most
seven can, one from each tile east of it, because a tile holds one candidate at a time.
