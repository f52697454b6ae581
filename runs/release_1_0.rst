Release 1.0
===========

The release runs of the sign-off were made on the build of commit b71fbb1, the one that ``make -k signoff`` made from
a clean clone and that passed there (run record *Closure of both levels on one build*, second build). Each ran from
the clone's root, which also holds the recorded figures of that build, with seven threads on cores 8 to 14::

  taskset -c 8-14 signoff run signoff/c3d_tile.toml --release -j 7 --out build/signoff/c3d_tile.release
  taskset -c 8-14 signoff run signoff/c3d_top.toml --release -j 7 --out build/signoff/c3d_top.release

The tile's release run started once the tile's own sign-off of the build had passed, while the top's ran. The top's
release run started after the top's own sign-off had passed. Both ended in a pass::

  SIGNOFF PASS c3d_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS c3d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the whole runs of the same build, the release runs also compared the project with the locked limits (lock)
and its figures with ``runs/signoff.csv`` (record), and both passed. The tile bench does not count at a release, so
the tile's mutant figures there come from the top-level bench alone: 28 of 30 and 17 of 20, against the bars of 26
and 14. The two survivors of the whole draw are ``c3d_clock_gate.sv:8`` (the weight buffer's parameter gate, test
enable stuck at 1) and ``c3d_ring.sv:161`` (the full-queue condition of the requantization word), which the tile
bench catches or shows equivalent under an interface rule (``doc/verification.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - verdict of the release run
     - PASS, 29 checks
     - PASS, 30 checks
   * - setup and hold slack, worst over modes and corners
     - +31.9 ps, +8.2 ps
     - +81.4 ps, +2.6 ps
   * - static drop (estimate)
     - 0.39%
     - 1.68%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.2%

``make handoff`` then built the hand-off views of that build in 7.6 minutes, and its check passed (31 files, flat
timing of both modes at SS and FF on the handed-off netlists and parasitics). The generated tables of *Campbell-C3D
integration* came out the same as those committed.
