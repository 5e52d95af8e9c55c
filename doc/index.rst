Heilbronn-KF
============

Heilbronn-KF is a hardened track Kalman fitter with outlier rejection for the level-1 track
trigger, built in ASAP7 at 1.06 GHz.

- `Plan <plan.rst>`__: the specification, with the floorplan and clocking
- `Interface <interface.rst>`__: ports, frames, registers and resets
- `Fit arithmetic <fit.rst>`__: the tile's arithmetic, bit by bit
- `Design review <design_review.rst>`__: findings and the runs that cover them
- `Integration notes <integration.rst>`__: views, pins, power, clocks and start-up for the chip
- `Release 1.0 <release.rst>`__: what the release contains, how it was built, and what was not run
