Release 1.0
===========

Release 1.0 of Heilbronn-KF is commit 2314ee9. Both levels pass the sign-off command on it,
the block on the signed-off tile's views and GDS. The block is not signed off against every
target of the specification: its clock skew and the agreement of flat timing with the tile
models miss their limits (below, and ``signoff/pending``).

What it contains
----------------

- The RTL of the block (``kf_block``) and of its tile (``kf_tile``), with the SRAM simulation
  models, the reference model, the benches and generated vectors.
- The constraints of both levels in function and shift mode, the flow of both levels from
  synthesis to GDS, the sign-off configurations with the specification's limits, and the
  project's own checks.
- The hand-off rules (``make handoff``): the tile's GDS, LEF and Liberty at SS, TT and FF; the
  block's GDS, LEF, netlists with and without physical cells, SPEF at each corner and SDC for
  each mode. None of these views is committed; ``make`` builds them from the committed files.
- The specification (``doc/plan.rst``, ``doc/interface.rst``, ``doc/fit.rst``), the design
  review, and the integration notes for the chip team.

How it was built
----------------

From committed files with ``make``: the tile through global route, routing and three ECOs (run
TK: the first ECO of flow 85cc91f, the second of 96d6bd9, the third of c418f3d), its views and
GDS; the block through routing on the tile's global-route views and its two ECOs on the routed
tile's views (run BN: flow c418f3d, the second ECO's narrowed M4 jogs of bb0bf74). The build
machine had 15 cores; every stage runs at the thread count in its stamp, and a stage is built
again only when the content of its inputs changes.

Sign-off
--------

``signoff run --release`` ran on both levels from a clean checkout of commit 2314ee9, with the
build folder of the runs below (``--out build/signoff/release_kf_tile`` and
``release_kf_block``):

.. code-block:: text

   SIGNOFF PASS kf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kf_block: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs before it: the tile's run TK (``SIGNOFF PASS kf_tile: 27 passed``, flow c418f3d) and
the block's run BN (``SIGNOFF PASS kf_block: 29 passed``, flow bb0bf74), recorded in
``runs/signoff.csv``. The project's own checks on the same databases: the tile's clock tree,
SLVT share, outline and scan pass; the block's SLVT share, outline, scan and hand-off
abstracts pass; the block's clock tree (113.2 ps at SS against 100) and flat timing (50.4 ps at
SS against 10) fail.

What was not run, or does not pass
----------------------------------

- The block's clock tree misses its skew limit (113.2 ps at SS and 111.9 ps at FF against
  100, run BN), and flat timing differs from the tile models by up to 32.0 ps at SS and 25.8 ps
  at FF against 10. Both stand in ``signoff/pending`` with their causes; the block is therefore
  not signed off against every target of the specification.
- The deck runs on a sample of windows (36 of 128 on the tile, 510 of 2,550 on the block), as
  the sign-off command draws them; other draws were not run.
- The SRAMs are the kit's placeholder macros with a typical-only Liberty and no layout; every
  figure that rests on them (their clock arrivals, power and static drop) is an estimate.
- No clean machine rebuilt the release from an empty build folder: the databases signed off
  are those that ``make`` built in this build folder from the committed files, stage by stage
  over several commits, each stage's stamp matching the release's files.
