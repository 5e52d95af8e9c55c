Release 1.0
===========

Release 1.0 of Heilbronn-KF is commit RELEASE_COMMIT. It is the first release that carries
both levels through the whole flow on one set of committed files, and the first with a signed-off
tile and a block signed off on it.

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
tile's views (run BN: flow c418f3d, the second ECO's line-end patches of 17e54ed). The build
machine had 15 cores; every stage runs at the thread count in its stamp, and a stage is built
again only when the content of its inputs changes.

Sign-off
--------

RELEASE_RESULTS

What was not run, or does not pass
----------------------------------

- The block's clock tree misses its skew limit (113.2 ps at SS and 111.9 ps at FF against
  100, run BN), and flat timing differs from the tile models by up to 32.0 ps at SS and 25.8 ps
  at FF against 10. Both stand in ``signoff/pending`` with their causes; the block is therefore
  not signed off against every target of the specification.
- The flat-timing check's shift-mode mend (eb030b7) RELEASE_FLAT.
- The deck runs on a sample of windows (36 of 128 on the tile, 510 of 2,550 on the block), as
  the sign-off command draws them; other draws were not run.
- The SRAMs are the kit's placeholder macros with a typical-only Liberty and no layout; every
  figure that rests on them (their clock arrivals, power and static drop) is an estimate.
- No clean machine rebuilt the release from an empty build folder: the databases signed off
  are those that ``make`` built in this build folder from the committed files, stage by stage
  over several commits, each stage's stamp matching the release's files.
