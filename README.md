# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 as two hardened levels: the compute tile `c3d_tile` (two
output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight times, and the
top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring). Three releases
are built on main: the 16-lane part in two speed grades from the same RTL, 1.2 GHz (release 3.0) and 1.0 GHz
(release 2.0), and an 8-lane derivative at 1.0 GHz in smaller tiles and a smaller die (release 4.0).

<img src="doc/images/c3d_top_4_0.png" width="240" alt="The routed top of release 4.0: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Release 4.0 (build of commit 1fa4a4e) is the 8-lane derivative at 1.0 GHz, release 3.0 (build of f26c8bc) the 16-lane
part at 1.2 GHz and release 2.0 (build of 83283ed) the 16-lane part at 1.0 GHz; all three are signed off. Release 4.0
runs the RTL of release 2.0 with `LANES` = 8, set by a patch of the package's default, in a tile of 107.352 x 98.280
um derived at 54% starting utilization and a die of 270.810 x 433.620 um (1.601:1), 13% and 11% smaller than the
16-lane part's. The top gives the tiles' clock pins a symmetric tree of their own, so that the eight pins arrive
within 1 ps of each other, and bounds each reset pin's path to half the period (`doc/plan.rst`, section 8-lane
derivative, and `runs/lanes8_4_0.rst`).

One `make -k signoff-4-0` from a clean checkout of 1fa4a4e built both levels of release 4.0 and passed the sign-off of
`c3d_tile_l8` and `c3d_top_l8` with their area and frame goals, the idle runs of both levels with their goals, flat
timing and the project's own checks in 45 minutes on fifteen cores, the layouts on eight. The release runs (`signoff
run --release`) of both levels passed on that build, the tile's with 29 checks in 22 minutes and the top's with 30 in
40, and `make handoff-4-0` wrote its 33 files, with 682 spare and tie cells in `spares.csv`. The figures below come
from those runs; those of releases 3.0 and 2.0 from their own builds. `.ci/run` in a clean clone of 94bda05, whose
build inputs are those of 1fa4a4e, passed in 27 minutes with an empty HOME, its first eight minutes beside the top's
release run. Pinned to eight cores, `make -k signoff-4-0` of b34f6a2, whose build inputs are also those of 1fa4a4e,
passed in 59 minutes with the same DEF checksums (tile `492e9035`, top `a6a1528d`).

On main, `make -k signoff-4-0` builds and signs off release 4.0, `make -k signoff` release 3.0 and `make -k
signoff-2-0` release 2.0. The layouts of releases 2.0 and 3.0, rebuilt on main at 2518259 after the derivative's
changes to the shared scripts, have the DEF checksums of their builds (2.0: tile `8e8a4978`, top `6fc0f0f7`; 3.0: tile
`76739d28`, top `a4444106`); their sign-off runs were not repeated on main. Release 1.2 is the build of 2bc23cf (`make
-k signoff-1-2` on main), 1.1 that of 63fc401 and 1.0 that of b71fbb1.

| target | limit | release 4.0, 8 lanes, 1.0 GHz | release 3.0, 16 lanes, 1.2 GHz | release 2.0, 16 lanes, 1.0 GHz | run |
| --- | --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | `c3d_tile_l8` PASS, 28 checks; release run PASS, 29 | PASS, 29 checks; release run PASS, 30 | PASS, 29; release run PASS, 30 | sign-off and release runs of each build |
| top sign-off | SIGNOFF PASS | `c3d_top_l8` PASS, 29 checks; release run PASS, 30 | PASS, 30 checks; release run PASS, 31 | PASS, 30; release run PASS, 31 | the same |
| tile outline, die | 4.0: at most 11,000 and 122,000 um2 (goals); 1.6:1, channels at most 12 um | 10,551 um2; 117,429 um2, 1.601:1, channels 11.928 um | 12,106 um2; 131,992 um2, 1.600:1, 11.976 um | the same as 3.0 | goals; `scripts/check_floorplan.py` |
| clock period, `func` | 1.0 ns; 3.0: at most 0.8334 ns | 1.0 ns | 0.833 ns | 1.0 ns | both sign-off runs |
| setup at SS with OCV, hold at FF, both modes | no negative slack | tile +43.3 ps and +10.6 ps, top +41.8 ps and +12.8 ps | tile +22.3 and +8.8, top +28.7 and +10.8 | +33.7 and +10.4, +47.4 and +12.3 | both sign-off runs |
| flat timing across both levels, every tile port budget | met in both modes at SS and FF | `func` setup +40.7 ps at SS, hold +10.6 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 14.3 ps | +19.8 and +8.8 ps, least outside 6.6 ps | +33.7 and +10.4 ps, 8.4 ps | `make signoff-checks-4-0`, `-3-0`, `-2-0` |
| tile clock pins against the top's registers | 4.0: spread within 10 ps at SS | spread 0.9 ps, 163.9 to 164.8 ps ahead (tile 164.8 ps) | 17.8 ps; tiles 6 and 7 about 15 ps behind the others | 21.3 ps | the top's clock reports |
| reset pins, time left to the chip at SS | 4.0: at least half the period | `rst_n` 780 ps, `cfg_rst_n` 649 ps | 650 and 119 ps | 859 and 282 ps | hand-off's `c3d_top_resets.sdc` |
| frame | at most 17,500 cycles at 16 lanes, 35,000 at 8 | 31,751 cycles at 8 lanes (31.75 us) | 16,074 cycles (13.39 us) | 16,074 cycles (16.07 us) | top bench `+test=workload` |
| workload power | recorded | tile 27.58 mW (12.58 mW less the SRAM estimate), top 224.72 mW | 39.05 (24.05) mW, 317.47 mW | 35.13 (20.13) mW, 285.27 mW | both sign-off runs |
| workload energy per frame | 3.0: at most 10% above 2.0 | tile 3,621 nJ, top 29,510 nJ | 2,254 nJ, 18,327 nJ | 2,410 nJ, 19,575 nJ | both sign-off runs |
| idle power less the SRAM estimate and leakage | 75% below 1.2 (6.63 mW tile, 54.93 mW top) | tile 0.058 mW, top 7.80 mW | 0.055 mW, 7.96 mW | 0.042 mW, 7.64 mW | idle runs, `scripts/check_goals.py` |
| leakage | stated | tile 0.780 mW, top's own cells 0.0068 mW | 0.787 mW, 0.0071 mW | 0.782 mW, 0.0065 mW | both sign-off runs |
| SLVT cells | at most 35% per level | tile 0.9%, top 1.3% | 3.2%, 1.5% | 1.9%, 1.3% | `scripts/vt_share.py` on the final netlists |
| static IR drop | 1.0% tile, 2.0% top | 0.25%, 1.30% (estimates) | 0.48%, 1.43% | 0.35%, 1.29% | both sign-off runs |
| cells | 4.0: 37,600 tile, 24,000 top; 2.0 and 3.0: 52,000 tile, 24,000 top | tile 12,455 synthesized, 14,766 placed; top 6,808 and 13,484 | 17,454 and 21,068; 6,808 and 13,065 | 17,059 and 20,117; 6,799 and 12,887 | both sign-off runs |
| hold buffers | stated | tile 994, top 991 | 1,338, 1,103 | 1,147, 855 | final DEFs |
| spare cells | about 2% per level | tile 23 islands, 322 cells, every free site within 16.2 um of each kind; top 24 islands, 360 cells, every top cell within 40.9 um | 28 and 24 islands, 16.0 and 39.4 um | 28 and 24 islands, 57.2 um | `scripts/spares.py check` |
| function checks | bench, 90% coverage, mutant bars (85% of all, 70% of control) | at 8 lanes: tile 100% lines and branches, 28 of 30 and 16 of 20; top 100% lines, 99.6% branches, 28 of 30 and 15 of 20 | tile 29 of 30 and 16 of 20; top 28 of 30 and 15 of 20 | the same as 3.0 | both sign-off runs |

Power falls by 21% at both levels of release 4.0 and the energy of a frame rises by half, because a frame takes twice
the cycles and the sign-off counts the SRAM estimate (2.5 mW a macro) and the leakage as constant power. Figures
through the SRAM macros rest on their typical-only models and are estimates, as are power and drop. The engine has
8 x 14,766 + 13,484 = 131,612 placed cells in release 4.0 and 8 x 21,068 + 13,065 = 181,609 in release 3.0, with 48
SRAM macros in each.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f and changed since only by the patches in
  `eco/`; the derivative's patch sets `LANES` to 8.
- Testbenches: the self-checking top-level bench with eleven runs at 16 and 8 lanes, the tile-level bench, the
  load-port checker on every tile inside the top, the idle bench with twelve runs (taking its period by
  `+period_ns`), and the clock gate check with its mutant self-test.
- Releases 1.0, 1.1, 1.2, 2.0 and 3.0, each from one `make -k` sign-off of its commit, with release runs and hand-off.
- Release 4.0, the 8-lane derivative: the plan's section 8-lane derivative (sizes derived from the 8-lane tile at
  54%, the tile's and the top's floorplans, pin places, port budgets, the tiles' own clock tree, the cause of
  release 3.0's reset figure and the reset bound), design review rows 33 to 40, new layouts of both levels with their
  spares, SIGNOFF PASS of `c3d_tile_l8` and `c3d_top_l8` with their area and frame goals, the idle goals, flat timing
  in both modes at SS and FF with every tile port budget, the scan shift through every chain, both four-state checks,
  the floorplan and top pin checks with their self-tests, from one `make -k signoff-4-0` of 1fa4a4e; release runs of
  both levels and `make handoff-4-0` on that build. The function checks of the sign-off run at 8 lanes, and CI runs
  them. Nothing stands in a pending list.

### Open

- One mutant of the tile's draw at 8 lanes survives: a term of the ring's due-word count that only a second word of
  the same ring macro within nine edges would set, which the interface's command order never sends at 8 lanes. A
  bench copy that breaks that order kills it; it is not a run of the sign-off (`doc/verification.rst`, Release 4.0).
- In release 4.0 the tiles' clock tree shares only its first buffer with the registers' tree, so the timer credits
  little common path between a tile and the top's registers, and the exchange's gather registers take 580 hold
  buffers. `cfg_rst_n` still carries eight hold buffers (326 ps at SS) for the shift mode's bypass, within its 500 ps bound.
- A frame of release 4.0 spends half as much energy again as one of release 2.0, since the frame is twice as long and
  the SRAM estimate, the leakage and the clock trees count over all of it.
- The tile's power less all macro power (its cells alone) fell only 3.9% in release 2.0, 8.50 to 8.17 mW; its
  target was met on its power less the SRAM estimate, as the target's stated base of 30.81 mW reads.
- The mutant draws of releases 2.0 to 4.0 leave survivors that keep a root gate open and change only power. The
  sign-off counts them, and the gate checks (`make gate-check`, `gate-check-3-0`, `gate-check-4-0`) fail on each.
  The top's draws also leave a tile's reset register held at 1, which no bench at the top's ports shows; the gate
  check fails on it too.
- The top's own sequencer, exchange, streams and register ring keep their clocks while idle, about 1 mW of the
  top's idle power.
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given.
- Glitch power is not counted, since the sign-off's activity comes from zero-delay simulation.
- The locked top and tile benches round their half period to the picosecond, so at `+period_ns=0.833` their clock
  runs at 834 ps: release 3.0's bench power and energy are taken at a clock 0.1% slower than the sign-off's period.
- In release 3.0 tiles 6 and 7 are clocked about 15 to 20 ps later than the other tiles against the top's registers,
  and the top's hold reserve at the tiles' inputs covers it with hold cells; `cfg_rst_n` takes 713.7 ps of its 833 ps
  bound inside the top, which leaves the chip 119.6 ps. Release 4.0 balances the tiles' pins and bounds the resets;
  release 3.0 keeps its layout.
- Release 3.0 at 8 lanes is run only by the project's own benches (`make ci-lanes8`, `make idle-bench-3-0-lanes8`),
  since the sign-off's mutant check reads the RTL without a bench's defines.
- Each spare island has one flop, and the scan flop is stood in for by the plain flop when a fix's cones are taken.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of both levels of release 4.0 at 8 lanes, the benches of both levels of release 3.0 through its sign-off configurations at 833 ps, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan and constraint checks with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the idle bench at 833 ps, the clock gate check and its self-test at 16 and 8 lanes, the trial's bench run, and the load-port checker |
| `make -k signoff-4-0` | both levels of release 4.0 from a clean checkout to GDS, the full sign-off of both levels beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks with their self-tests (45 minutes on fifteen cores in the release 4.0 build) |
| `make -k signoff` | both levels of release 2.0 and of release 3.0 from a clean checkout to GDS, the full sign-off of both levels of release 3.0 beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks on release 3.0 (71 minutes in the release 3.0 build on eight cores) |
| `make -k signoff-2-0`, `make -k signoff-1-2` | release 2.0 and release 1.2 as their own builds made them |
| `make release-4-0`, `make release-3-0`, `make release-2-0` | both levels of each release with their spares |
| `make lanes8-paths`, `make pictures-4-0`, `make gate-check-4-0` | the path classes of release 4.0 after routing (`runs/lanes8_4_0_classes.rst`), its pictures, and the clock gate check on its RTL |
| `make speed-before-tile`, `make speed-before-top`, `make speed-before-flat`, `make speed-paths` | release 2.0's databases timed at 833 ps at each level and flat, and the path class tables of `runs/speed_3_0_classes.rst` |
| `make idle-bench-3-0`, `make gate-check-3-0`, `make ci-lanes8` | the idle bench, the clock gate check and the top and tile benches at 8 lanes on the RTL of release 3.0 at 833 ps |
| `make power-1-2`, `make idle-bench`, `make gate-check` | the workload and idle power of release 1.2; the idle bench and the clock gate check on the RTL of release 2.0 |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make check-load-rule` | the load-port checker on every tile inside the top |
| `make handoff-4-0`, `make handoff-3-0`, `make handoff-2-0` | the hand-off views of both levels of release 4.0 in `build/handoff_4_0`, of release 3.0 in `build/handoff_3_0`, and of release 2.0 in `build/handoff`, with the lists of spare cells |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16 [--period NS]` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
