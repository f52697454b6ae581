# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 in two speed grades, 1.2 GHz (release 3.0) and 1.0 GHz
(release 2.0), from the same RTL, as two hardened levels: the compute tile
`c3d_tile` (two output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight
times, and the top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring).

<img src="doc/images/c3d_top_3_0.png" width="240" alt="The routed top of release 3.0: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Release 3.0 (build of commit f26c8bc) is the 1.2 GHz grade and release 2.0 (build of commit 83283ed) the 1.0 GHz
grade; both are signed off. Release 3.0 runs the RTL of release 2.0 at an 833 ps clock at the same corner, derates,
uncertainties and absolute stream and ring budgets. No path called for an RTL change: both levels were synthesized
and laid out anew for 833 ps on the floorplans, pins and scripts of release 2.0, with the tile's functional ports at
450 ps outside the tile (550 ps before) and, at the top, 45 ps more hold uncertainty at the tiles' clock pins so that
every tile input keeps its 0 ps minimum outside the tile at FF. The frame keeps its 16,074 cycles, 13.4 us at 1.2 GHz
(`doc/plan.rst`, section Speed grade, and `runs/speed_3_0.rst`).

One `make -k signoff` from a clean checkout of f26c8bc built both levels of release 2.0, whose DEFs have the checksums
of the 2.0 build, and both levels of release 3.0, and passed the sign-off of both levels at 1.2 GHz, the idle runs of
both levels at 833 ps with their goals, flat timing and the project's own checks in 71 minutes on eight cores. The
release runs (`signoff run --release`) of both levels and `make handoff-3-0` passed on that build. The figures below
come from those runs; those of release 2.0 from its own build. `.ci/run` in a clean clone of bbaddee, whose build
inputs are those of f26c8bc but for the hand-off's pin table, passed in 29 minutes with an empty HOME, beside the
top's release run.

On main, `make -k signoff` builds and signs off release 3.0 and `make -k signoff-2-0` release 2.0; its layouts
rebuilt on main have the DEF checksums of the 2.0 build (tile `8e8a4978`, top `6fc0f0f7`, seen in the 3.0 build).
Release 1.2 is the build of 2bc23cf (`make -k signoff-1-2` on main), 1.1 that of 63fc401 and 1.0 that of b71fbb1.

| target | limit | release 3.0, 1.2 GHz | release 2.0, 1.0 GHz | run |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 29; release run PASS, 30 | sign-off and release runs of each build |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; release run PASS, 31 checks | PASS, 30; release run PASS, 31 | the same |
| clock period, `func` | at most 0.8334 ns (goal) | 0.833 ns | 1.0 ns | both sign-off runs |
| setup at SS with OCV, hold at FF, both modes | no negative slack | tile +22.3 ps and +8.8 ps, top +28.7 ps and +10.8 ps | +33.7 and +10.4, +47.4 and +12.3 | both sign-off runs |
| flat timing across both levels, every tile port budget | met in both modes at SS and FF | `func` setup +19.8 ps at SS, hold +8.8 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 6.6 ps | +33.7 and +10.4 ps, 8.4 ps | `make signoff-checks-3-0` |
| frame | at most 17,500 cycles at 16 lanes, 35,000 at 8 | 16,074 cycles (13.39 us); 31,751 at 8 lanes | 16,074 cycles (16.07 us); 31,751 | top bench `+test=workload`; `make ci-lanes8` at 833 ps |
| workload energy | at most 10% above 2.0 (2,651 nJ tile, 21,532 nJ top) | tile 2,254 nJ, top 18,327 nJ | 2,410 nJ, 19,575 nJ | both sign-off runs, goals |
| workload power | recorded | tile 39.05 mW (24.05 mW less the SRAM estimate), top 317.47 mW | 35.13 (20.13) mW, 285.27 mW | both sign-off runs |
| idle power less the SRAM estimate and leakage, at 833 ps | 75% below 1.2 (6.63 mW tile, 54.93 mW top) | tile 0.055 mW, top 7.96 mW | 0.042 mW, 7.64 mW | idle runs, `scripts/check_goals.py` |
| leakage | stated | tile 0.787 mW, top's own cells 0.0071 mW | 0.782 mW, 0.0065 mW | both sign-off runs |
| SLVT cells | at most 35% per level | tile 3.2%, top 1.5% | 1.9%, 1.3% | `scripts/vt_share.py` on the final netlists |
| static IR drop | 1.0% tile, 2.0% top | 0.48%, 1.43% (estimates) | 0.35%, 1.29% | both sign-off runs |
| cells | 52,000 tile, 24,000 top | tile 17,454 synthesized, 21,068 placed; top 6,808 and 13,065 | 17,059 and 20,117; 6,799 and 12,887 | both sign-off runs |
| spare cells | about 2% per level | tile 28 islands, 392 cells, every free site within 16.0 um of each kind; top 24 islands, 360 cells, every top cell within 39.4 um | tile 28, top 24 islands, 57.2 um | `scripts/spares.py check` |
| outlines, pins | those of 2.0 | kept; `make check-top-pins` passes | | frozen tables of both sign-off runs |
| function checks | bench, 90% coverage, mutant bars (26 of 30, 14 of 20) | tile: 100% lines and branches, 29 of 30 and 16 of 20; top: 100% lines, 99.2% branches, 28 of 30 and 15 of 20 | the same | both sign-off runs |

The energy per frame falls while the power rises because the frame is shorter and the sign-off counts the SRAM
estimate (2.5 mW a macro) and the leakage as constant power; less the SRAM estimate, the energy per frame is within
0.5% of release 2.0's. Figures through the SRAM macros rest on their typical-only models and are estimates, as are
power and drop. The engine has 8 x 21,068 + 13,065 = 181,609 placed cells and 48 SRAM macros.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f and changed since only by the patches in
  `eco/`.
- Testbenches: the self-checking top-level bench with eleven runs at 16 and 8 lanes, the tile-level bench, the
  load-port checker on every tile inside the top, the idle bench with twelve runs (taking its period by
  `+period_ns`), and the clock gate check with its mutant self-test.
- Releases 1.0, 1.1, 1.2 and 2.0, each from one `make -k signoff` of its commit, with release runs and hand-off.
- Release 3.0, the 1.2 GHz grade: release 2.0 timed at 833 ps at both levels and flat (`make speed-before-tile
  speed-before-top speed-before-flat`) with its failing paths by class and where their delay goes, and the cause of
  the top's fall from +118.6 to +47.4 ps at 1.0 GHz (release 2.0's threshold voltage recovery); the plan's section
  Speed grade; design review rows 27 to 32; new layouts of both levels at 833 ps with their spares; SIGNOFF PASS of
  both levels, the idle goals at 833 ps, flat timing in both modes at SS and FF with every tile port budget, the
  scan shift through every chain, both four-state checks, the floorplan and top pin checks, from one `make -k signoff`
  of f26c8bc; release runs of both levels and `make handoff-3-0` on that build. Nothing stands in a pending list.

### Open

- The tile's power less all macro power (its cells alone) fell only 3.9% in release 2.0, 8.50 to 8.17 mW; its
  target was met on its power less the SRAM estimate, as the target's stated base of 30.81 mW reads.
- The mutant draws of releases 2.0 and 3.0 (the same RTL) leave survivors that keep a root gate open and change
  only power. The sign-off counts them, and `make gate-check` fails on each. The top's draw also leaves a tile's
  reset register held at 1, which no bench at the top's ports shows; the gate check fails on it too.
- The top's own sequencer, exchange, streams and register ring keep their clocks while idle, about 1 mW of the
  top's idle power.
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given.
- Glitch power is not counted, since the sign-off's activity comes from zero-delay simulation.
- The locked top and tile benches round their half period to the picosecond, so at `+period_ns=0.833` their clock
  runs at 834 ps: release 3.0's bench power and energy are taken at a clock 0.1% slower than the sign-off's period.
- In release 3.0 tiles 6 and 7 are clocked about 20 ps later than the other tiles against the top's registers; the
  top's hold reserve at the tiles' inputs covers it with hold cells rather than a balanced tree.
- In release 3.0 `cfg_rst_n` takes 713.7 ps of its 833 ps bound inside the top to the core's ring-reset
  synchronizer, through hold cells for the shift mode, which leaves the chip 119.6 ps (`c3d_top_resets.sdc`).
- The sign-off's mutant check cannot take the tile bench at 8 lanes; those runs, and the idle bench at 8 lanes, are
  the project's own (`make ci-lanes8`, `make idle-bench-3-0-lanes8`).
- Each spare island has one flop, and the scan flop is stood in for by the plain flop when a fix's cones are taken.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of both levels of release 3.0 (benches clocked at 833 ps), both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan and constraint checks with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the top and tile benches on the RTL of release 3.0 at 8 lanes at 833 ps, the idle bench at 833 ps, the clock gate check and its self-test, the trial's bench run, and the load-port checker |
| `make -k signoff` | both levels of release 2.0 and of release 3.0 from a clean checkout to GDS, the full sign-off of both levels of release 3.0 beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks on release 3.0 (71 minutes in the release 3.0 build on eight cores) |
| `make -k signoff-2-0`, `make -k signoff-1-2` | release 2.0 and release 1.2 as their own builds made them |
| `make release-3-0`, `make release-2-0` | both levels of each release with their spares |
| `make speed-before-tile`, `make speed-before-top`, `make speed-before-flat`, `make speed-paths` | release 2.0's databases timed at 833 ps at each level and flat, and the path class tables of `runs/speed_3_0_classes.rst` |
| `make idle-bench-3-0`, `make gate-check-3-0`, `make ci-lanes8` | the idle bench, the clock gate check and the top and tile benches at 8 lanes on the RTL of release 3.0 at 833 ps |
| `make power-1-2`, `make idle-bench`, `make gate-check` | the workload and idle power of release 1.2; the idle bench and the clock gate check on the RTL of release 2.0 |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make check-load-rule` | the load-port checker on every tile inside the top |
| `make handoff-3-0`, `make handoff-2-0` | the hand-off views of both levels of release 3.0 in `build/handoff_3_0`, and of release 2.0 in `build/handoff`, with the lists of spare cells |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16 [--period NS]` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
