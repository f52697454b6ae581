# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 at 1.0 GHz as two hardened levels: the compute tile
`c3d_tile` (two output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight
times, and the top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring).

<img src="doc/images/c3d_top_2_0.png" width="240" alt="The routed top of release 2.0: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Release 2.0 (build of commit 83283ed) is the signed-off design. It recovers the power that release 1.2 spent on clock
edges that did no work: every SRAM macro's clock is gated by its access, and each tile's clock is gated at its root
and stops 64 cycles after the tile's last command, load beat or reset cycle, waking in the cycle in which the next
arrives, so that no latency changes. Both levels were laid out anew from the RTL of release 2.0 on the floorplans of
release 1.0, with the ports, pins and outlines of release 1.2, a tile clock tree with fewer buffers, threshold
voltage recovery after routing at both levels, and spare cells as in release 1.2 plus six islands of the top at the
channel ends and beside the keep-out (`doc/plan.rst`, section Power, and `runs/power_2_0.rst`).

One `make -k signoff` from a clean checkout of 83283ed built the layouts of release 1.2, whose boundaries the new
ones keep, and both levels of release 2.0, and passed the sign-off of both levels, the idle runs of both levels with
their goals, flat timing and the project's own checks in 60 minutes on eight cores. The release runs
(`signoff run --release`) and `make handoff-2-0` passed on that build. The figures below come from those runs.
`.ci/run` in a clean clone of d9553ba, whose build inputs are those of 83283ed, passed in 24 minutes with an empty
HOME, beside the top's release run.

Release 1.2 is the build of commit 2bc23cf (`runs/spares_1_2.rst`), release 1.1 that of 63fc401 (`runs/eco_1_1.rst`)
and release 1.0 that of b71fbb1 (`runs/release_1_0.rst`). Each is built and signed off by checking out its commit and
running `make -k signoff` there. On main, `make -k signoff-1-2` builds and signs off release 1.2 as before. Its
layouts rebuilt on main (the tile after the ECO, and both levels with spares) have the DEF checksums of the 1.2
build; its sign-off was not run again on main, but its workload and idle power were, by `make power-1-2`.

| target | limit | release 2.0 | release 1.2 | run |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 29 checks; release run PASS, 30 checks | sign-off and release runs of each build |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; release run PASS, 31 checks | PASS, 30 checks; release run PASS, 31 checks | the same |
| tile workload power less the SRAM estimate | 10% below 1.2 (at most 27.73 mW) | 20.13 mW (-34.7%); 35.13 mW with it | 30.81 mW; 45.81 mW | tile sign-off run, goal |
| top workload power | 6% below 1.2 (at most 348.58 mW) | 285.27 mW (-23.1%) | 370.83 mW | top sign-off run, goal |
| energy on the workload run | lower in step | tile 2,410 nJ, top 19,575 nJ | 3,143 nJ, 25,446 nJ | both sign-off runs, goals |
| leakage | not above 1.2 | tile 0.782 mW, top's own cells 0.0065 mW | 0.791 mW, 0.0115 mW | both sign-off runs, goals |
| idle power less the SRAM estimate and leakage | 75% below 1.2 | tile 0.042 mW (-99.8%), top 7.64 mW (-96.5%, tiles' leakage kept in) | 26.53 mW, 219.70 mW | idle runs of each level, `scripts/check_goals.py` |
| frame time at 16 lanes | at most 16,074 cycles (17,500 in the specification) | 16,074 cycles; a frame after 10 us of idle takes as long as one from busy | 16,074 | testbenches `+test=workload` and `+test=idle` |
| setup and hold, routed, SS and FF, both modes | no negative slack | tile +33.7 ps and +10.4 ps, top +47.4 ps and +12.3 ps | +31.9 and +8.2, +118.6 and +9.0 | both sign-off runs |
| flat timing across both levels, every tile port budget | met | `func` setup +33.7 ps at SS, hold +10.4 ps at FF, all 1,664 tile port budgets held; `shift` met, the scan entries 8.4 ps or more inside their budget | `func` +31.9 ps at SS, +8.1 ps at FF | `make signoff-checks-2-0` |
| static IR drop | 1.0% tile, 2.0% top | 0.35% tile, 1.29% top (estimates) | 0.39%, 1.68% | both sign-off runs |
| spare cells | about 2% per level; tile: every free site within 20 um of each kind; none in the keep-out | tile 28 islands, 392 cells; top 24 islands, 360 cells, every top cell within 57.2 um of a spare of each kind | tile 28, top 18 islands, top cells up to 115 um away | `scripts/spares.py check` in each spare stage |
| tile outline, pins | those of 1.2 | kept | | tile sign-off run, frozen table |
| top outline, pins | those of 1.2 | kept | | top sign-off run, frozen table, `make check-top-pins` |
| cells | 52,000 tile, 24,000 top | tile 17,059 synthesized, 20,117 placed; top 6,799 and 12,887 | tile 16,699 and 20,126; top 6,878 and 12,944 | both sign-off runs |
| SLVT cells | at most 35% per level | tile 1.9%, top 1.3% | 5.8%, 3.1% | `scripts/vt_share.py` on the final netlists |
| function checks | bench, 90% coverage, mutant bars (26 of 30, 14 of 20) | tile: 100% lines and branches, 29 of 30 and 16 of 20; top: 100% lines, 99.2% branches, 28 of 30 and 15 of 20 | tile 100% and 100%, 29 and 18; top 100%, 99.2%, 29 and 17 | both sign-off runs |

Figures through the SRAM macros rest on their typical-only abstract models and are estimates, and so are power and
drop, which count 2.5 mW per SRAM macro on top of the macros' own Liberty power. The engine has 8 x 20,117 + 12,887
= 173,823 placed cells and 48 SRAM macros.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f and changed since only by the patches in
  `eco/`.
- Testbenches: the self-checking top-level bench with eleven runs at 16 and 8 lanes, the tile-level bench, the
  load-port checker on every tile inside the top, the idle bench with twelve runs, and the clock gate check with its
  mutant self-test.
- Releases 1.0, 1.1 and 1.2, each from one `make -k signoff` of its commit, with release runs and hand-off.
- Release 2.0: the power analysis of release 1.2 on the workload and idle runs at both levels; the plan's Power
  section with each lever and its estimate, written before the patch; design review rows 22 to 26; the patch with the
  macro access gates and the tiles' root gates; the idle bench and the gate check; new layouts of both levels with
  their spares, the tile's tree for power and recovery at both levels; SIGNOFF PASS of both levels and the idle goals
  from one `make -k signoff` of 83283ed, with flat timing, the scan shift through every chain, both four-state checks,
  the floorplan and top pin checks; release runs of both levels and `make handoff-2-0` on that build. Nothing stands
  in a pending list.

### Open

- The tile's power less all macro power (its cells alone) fell only 3.9%, 8.50 to 8.17 mW. The tile's target is met
  on its power less the SRAM estimate, as the target's stated base of 30.81 mW reads; the macros' own clock power is
  what the workload wasted.
- The mutant draws leave survivors that keep a root gate open and change only power. The sign-off counts them, and
  `make gate-check` fails on each. The top's draw also leaves a tile's reset register held at 1, so that its units
  are never reset, which no bench at the top's ports shows; the gate check fails on it too, on an unknown enable.
- The top's own sequencer, exchange, streams and register ring keep their clocks while idle, 1.0 mW of the top's
  idle power.
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given.
- Glitch power is not counted, since the sign-off's activity comes from zero-delay simulation.
- The sign-off's mutant check cannot take the tile bench at 8 lanes; those runs, and the idle bench at 8 lanes, are
  the project's own (`make ci-lanes8`, `make idle-bench-lanes8`).
- Each spare island has one flop, and the scan flop is stood in for by the plain flop when a fix's cones are taken.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of both levels of release 2.0, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan and constraint checks with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the top and tile benches on the RTL of release 2.0 at 8 lanes, the idle bench, the clock gate check and its self-test, the trial's bench run, and the load-port checker |
| `make -k signoff` | the layouts of release 1.2 and both levels of release 2.0 from a clean checkout to GDS, the full sign-off of both levels of release 2.0 beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks on release 2.0 (60 minutes in the release 2.0 build on eight cores) |
| `make -k signoff-1-2` | release 1.2 as its own build made it: releases 1.1 and 1.2 of both levels, the trial, their sign-off and checks |
| `make release-2-0`, `make power-1-2`, `make idle-bench`, `make gate-check` | both levels of release 2.0 with their spares; the workload and idle power of release 1.2; the idle bench on the RTL of release 2.0; the clock gate check |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make ci-lanes8`, `make check-load-rule` | the top and tile benches on the RTL of release 2.0 at 8 lanes, and the load-port checker on every tile inside the top |
| `make handoff-2-0` | the hand-off views of both levels of release 2.0 in `build/handoff`, with the list of spare cells (`make handoff` makes those of release 1.2) |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
