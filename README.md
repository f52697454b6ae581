# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 as two hardened levels: the compute tile `c3d_tile` (two
output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight times, and the
top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring). The current
releases are the 16-lane part in two speed grades from the same RTL, 1.2 GHz (release 3.1) and 1.0 GHz (release
2.1), whose tops were laid out again on the released tiles of releases 3.0 and 2.0, and an 8-lane derivative at 1.0
GHz in smaller tiles and a smaller die (release 4.0). Releases 3.0 and 2.0 stay buildable on main.

<img src="doc/images/c3d_top_3_1.png" width="240" alt="The routed top of release 3.1: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Release 3.1 (build of commit 8c2be54) is the 16-lane part at 1.2 GHz, release 2.1 (build of 8207911) the 16-lane part
at 1.0 GHz, and release 4.0 (build of 1fa4a4e) the 8-lane derivative at 1.0 GHz; all three are signed off. Releases
3.1 and 2.1 keep the tiles of releases 3.0 and 2.0 as hard macros, built again from the same files with the same DEF
checksums (tile `76739d28` and `8e8a4978`), and lay out only the top again: the tiles' clock pins get a symmetric tree
of their own whose root is set to the tile's insertion delay at SS, so that the eight pins arrive within 2.6 ps (3.1)
and 1.8 ps (2.1) of each other against 17.8 and 21.3 ps in the releases they replace, and each reset pin's path is
bounded to half the period, which leaves the chip 616 to 866 ps (`cfg_rst_n` had 119.6 ps in 3.0 and 282 ps in 2.0).
The top keeps its die, pins, tile places and budgets (`doc/plan.rst`, section Top respin, and
`runs/respin_3_1_2_1.rst`). Release 4.0 runs the RTL of release 2.0 with `LANES` = 8 in a tile of 107.352 x 98.280
um and a die of 270.810 x 433.620 um (`doc/plan.rst`, section 8-lane derivative, and `runs/lanes8_4_0.rst`).

One `make -k signoff` from a clean checkout of 8c2be54, pinned to eight cores (0 to 7), built the tile of release 2.0
(whose boundary the released tile keeps), the tile and top of release 3.0 (whose boundary the new top keeps) and the
new top with its spares, and passed the sign-off of `c3d_tile_3_0` and `c3d_top_3_1` with their goals, both idle
runs with their goals, flat timing in both modes at SS and FF with every tile port budget, the scan shift, both
four-state checks and the floorplan and top pin checks with their self-tests, in 54 minutes, beside the release runs
of release 2.1 on the other cores. One `make -k signoff-2-1` of 8207911, pinned to the other seven cores (8 to 14),
did the same for release 2.1 in 57 minutes, beside a first build of release 3.1 whose flat timing failed (the run
record gives it). The release runs (`signoff run --release`) passed on those builds: on that of 3.1 the tile's with 30
checks in 38 minutes and the top's with 31 in 52, on that of 2.1 the tile's with 30 in 34 minutes and the top's with
31 in 48, each beside other runs. `make handoff-3-1` and `make handoff-2-1` wrote their views, 752 spare and tie cells
each in `spares.csv`. The figures below come from those runs; those of
release 4.0 from its build of 1fa4a4e, and those of releases 3.0 and 2.0 from their own builds. `.ci/run` in a clean
clone of e3710e2, whose build and test inputs are those of main's head (later commits change documents and records),
passed in 23 minutes with an empty HOME.

On main, `make -k signoff` builds and signs off release 3.1, `make -k signoff-2-1` release 2.1, `make -k signoff-4-0`
release 4.0, and `make -k signoff-3-0` and `make -k signoff-2-0` releases 3.0 and 2.0; the builds of 3.1 and 2.1
rebuilt the layouts of 3.0 and 2.0 with their DEF checksums (3.0: tile `76739d28`, top `a4444106`; 2.0: tile
`8e8a4978`, top `6fc0f0f7`), whose sign-off runs were not repeated except the tiles'. Release 1.2 is the build of
2bc23cf (`make -k signoff-1-2` on main), 1.1 that of 63fc401 and 1.0 that of b71fbb1.

| target | limit | release 3.1, 16 lanes, 1.2 GHz | release 2.1, 16 lanes, 1.0 GHz | release 4.0, 8 lanes, 1.0 GHz | release 3.0, 1.2 GHz | release 2.0, 1.0 GHz | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | `c3d_tile_3_0` PASS, 29 checks; release run PASS, 30 | `c3d_tile_2_0` PASS, 29; release run PASS, 30 | `c3d_tile_l8` PASS, 28 checks; release run PASS, 29 | PASS, 29 checks; release run PASS, 30 | PASS, 29; release run PASS, 30 | sign-off and release runs of each build |
| top sign-off | SIGNOFF PASS | `c3d_top_3_1` PASS, 30 checks; release run PASS, 31 | `c3d_top_2_1` PASS, 30; release run PASS, 31 | `c3d_top_l8` PASS, 29 checks; release run PASS, 30 | PASS, 30 checks; release run PASS, 31 | PASS, 30; release run PASS, 31 | the same |
| tile outline, die | 4.0: at most 11,000 and 122,000 um2 (goals); 1.6:1, channels at most 12 um | the same as 3.0 | the same as 3.0 | 10,551 um2; 117,429 um2, 1.601:1, channels 11.928 um | 12,106 um2; 131,992 um2, 1.600:1, 11.976 um | the same as 3.0 | goals; `scripts/check_floorplan.py` |
| clock period, `func` | 1.0 ns; 3.0 and 3.1: at most 0.8334 ns | 0.833 ns | 1.0 ns | 1.0 ns | 0.833 ns | 1.0 ns | both sign-off runs |
| setup at SS with OCV, hold at FF, both modes | no negative slack | tile as 3.0; top +38.3 ps and +12.3 ps | tile as 2.0; top +50.2 and +4.6 ps | tile +43.3 ps and +10.6 ps, top +41.8 ps and +12.8 ps | tile +22.3 and +8.8, top +28.7 and +10.8 | +33.7 and +10.4, +47.4 and +12.3 | both sign-off runs |
| flat timing across both levels, every tile port budget | met in both modes at SS and FF | `func` setup +22.3 ps at SS, hold +8.8 ps at FF; `shift` met; every port budget held, least outside 4.5 ps | +33.7 and +10.4 ps, least outside 4.8 ps | `func` setup +40.7 ps at SS, hold +10.6 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 14.3 ps | +19.8 and +8.8 ps, least outside 6.6 ps | +33.7 and +10.4 ps, 8.4 ps | `make signoff-checks-4-0`, `-3-0`, `-2-0` |
| tile clock pins against the top's registers | 4.0, 3.1, 2.1: spread within 10 ps at SS | spread 2.6 ps, 177.9 to 180.5 ps ahead at SS (tile 175.0 ps), 76.1 to 77.4 ps at FF (tile 107.4 ps) | spread 1.8 ps, 170.9 to 172.6 ps ahead (tile 165.3 ps), 83.5 to 84.6 ps at FF (101.6 ps) | spread 0.9 ps, 163.9 to 164.8 ps ahead (tile 164.8 ps) | 17.8 ps; tiles 6 and 7 about 15 ps behind the others | 21.3 ps | the top's clock reports |
| reset pins, time left to the chip at SS | 4.0, 3.1, 2.1: at least half the period | `rst_n` 616 ps, `cfg_rst_n` 689 ps | 776 and 866 ps | `rst_n` 780 ps, `cfg_rst_n` 649 ps | 650 and 119 ps | 859 and 282 ps | hand-off's `c3d_top_resets.sdc` |
| frame | at most 17,500 cycles at 16 lanes, 35,000 at 8 | 16,074 cycles (13.39 us) | 16,074 cycles (16.07 us) | 31,751 cycles at 8 lanes (31.75 us) | 16,074 cycles (13.39 us) | 16,074 cycles (16.07 us) | top bench `+test=workload` |
| workload power | recorded | tile as 3.0; top 317.41 mW | tile as 2.0; top 285.28 mW | tile 27.58 mW (12.58 mW less the SRAM estimate), top 224.72 mW | 39.05 (24.05) mW, 317.47 mW | 35.13 (20.13) mW, 285.27 mW | both sign-off runs |
| workload energy per frame | 3.0 and 3.1: at most 10% above 2.0 | tile as 3.0; top 18,324 nJ | tile as 2.0; top 19,576 nJ | tile 3,621 nJ, top 29,510 nJ | 2,254 nJ, 18,327 nJ | 2,410 nJ, 19,575 nJ | both sign-off runs |
| idle power less the SRAM estimate and leakage | 75% below 1.2 (6.63 mW tile, 54.93 mW top) | tile 0.055 mW, top 7.94 mW | 0.042 mW, 7.66 mW | tile 0.058 mW, top 7.80 mW | 0.055 mW, 7.96 mW | 0.042 mW, 7.64 mW | idle runs, `scripts/check_goals.py` |
| leakage | stated | tile as 3.0; top's own cells 0.0068 mW | tile as 2.0; 0.0064 mW | tile 0.780 mW, top's own cells 0.0068 mW | 0.787 mW, 0.0071 mW | 0.782 mW, 0.0065 mW | both sign-off runs |
| SLVT cells | at most 35% per level | tile as 3.0; top 1.4% | tile as 2.0; top 1.3% | tile 0.9%, top 1.3% | 3.2%, 1.5% | 1.9%, 1.3% | `scripts/vt_share.py` on the final netlists |
| static IR drop | 1.0% tile, 2.0% top | tile as 3.0; top 1.43% | tile as 2.0; top 1.29% | 0.25%, 1.30% (estimates) | 0.48%, 1.43% | 0.35%, 1.29% | both sign-off runs |
| cells | 4.0: 37,600 tile, 24,000 top; 2.0 and 3.0: 52,000 tile, 24,000 top | tile as 3.0; top 6,808 and 13,189 | tile as 2.0; top 6,799 and 12,809 | tile 12,455 synthesized, 14,766 placed; top 6,808 and 13,484 | 17,454 and 21,068; 6,808 and 13,065 | 17,059 and 20,117; 6,799 and 12,887 | both sign-off runs |
| hold buffers | stated | tile as 3.0; top 1,276 (485 on the tile inputs) | tile as 2.0; top 846 | tile 994, top 991 | 1,338, 1,103 | 1,147, 855 | final DEFs |
| spare cells | about 2% per level | tile as 3.0; top 24 islands, 360 cells, every top cell within 39.4 um | tile as 2.0; top 24 islands, 57.1 um | tile 23 islands, 322 cells, every free site within 16.2 um of each kind; top 24 islands, 360 cells, every top cell within 40.9 um | 28 and 24 islands, 16.0 and 39.4 um | 28 and 24 islands, 57.2 um | `scripts/spares.py check` |
| function checks | bench, 90% coverage, mutant bars (85% of all, 70% of control) | tile as 3.0; top 28 of 30 and 15 of 20, 100% lines, 99.2% branches | tile as 2.0; top the same as 3.1 | at 8 lanes: tile 100% lines and branches, 28 of 30 and 16 of 20; top 100% lines, 99.6% branches, 28 of 30 and 15 of 20 | tile 29 of 30 and 16 of 20; top 28 of 30 and 15 of 20 | the same as 3.0 | both sign-off runs |

Power falls by 21% at both levels of release 4.0 and the energy of a frame rises by half, because a frame takes twice
the cycles and the sign-off counts the SRAM estimate (2.5 mW a macro) and the leakage as constant power. Figures
through the SRAM macros rest on their typical-only models and are estimates, as are power and drop. The engine has
8 x 14,766 + 13,484 = 131,612 placed cells in release 4.0, 8 x 21,068 + 13,189 = 181,733 in release 3.1 and 8 x
20,117 + 12,809 = 173,745 in release 2.1, with 48 SRAM macros in each.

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
  them.
- Releases 3.1 and 2.1, the top respin of both 16-lane grades on their released tiles: the plan's section Top respin,
  design review rows 41 to 45, thirteen recorded trials of the tiles' tree and the hold reserves
  (`runs/respin_3_1_2_1.rst`), new tops with their spares, SIGNOFF PASS of the released tiles' configurations and of
  `c3d_top_3_1` and `c3d_top_2_1` with their goals, the idle goals, flat timing in both modes at SS and FF with every
  tile port budget, the scan shift, both four-state checks, the floorplan and top pin checks with their self-tests,
  from one `make -k signoff` of 8c2be54 and one `make -k signoff-2-1` of 8207911; release runs of both levels and the
  hand-off of each on those builds. At 2.1 the tile pins arrive within 1.8 ps with no input reserve and 846 top hold
  buffers (2.0: 855); at both grades each reset pin keeps at least half the period outside the top.
- Nothing stands in a pending list.

### Open

- Release 3.1 misses two targets of its respin, neither a sign-off item (so no pending row): it keeps a hold reserve
  of 20 ps at the tiles' inputs, and its top has 1,276 hold buffers against release 3.0's 1,103 (485 on the tile
  inputs, 404 before the gather registers). Cause: the tiles' symmetric tree has three stages of long wires, which
  scale less between SS and FF than the registers' tree of about eleven stages, so with the lead set at SS the
  tiles' registers run 31 ps behind the top's at FF, and without the reserve 53 tile inputs missed their 0 ps minimum
  by up to 11.7 ps. Best figures of the other forms: the rows form (each row from the registers' tree) met every
  input with 917 hold buffers, but its rows ended 12.9 ps apart after routing, over the 10 ps asked, and its release
  build left tile 7's `scan_out[0]` 0.6 ps over its 550 ps budget at SS; a faster tree of BUFx24 gave 1,159 hold
  buffers and a lead at FF only 8 ps longer (`runs/respin_3_1_2_1.rst`). Fitting the rows again on the routed wires
  was not tried.
- Release 2.1 holds the tiles' outputs to 35 ps in the top's hold repair (release 4.0: 25 ps): with 25 ps, the
  exchange's `xg_data[12]` of tiles 4 and 5, the shortest path to a gather register, fell 3.2 ps under its minimum at
  SS. Its top's hold slack at FF is +4.6 ps (release 2.0: +12.3 ps).

- One mutant of the tile's draw at 8 lanes survives: a term of the ring's due-word count that only a second word of
  the same ring macro within nine edges would set, which the interface's command order never sends at 8 lanes. A
  bench copy that breaks that order kills it; it is not a run of the sign-off (`doc/verification.rst`, Release 4.0).
- In release 4.0 the tiles' clock tree shares only its first buffer with the registers' tree, so the timer credits
  little common path between a tile and the top's registers, and the exchange's gather registers take 580 hold
  buffers. `cfg_rst_n` still carries eight hold buffers (326 ps at SS) for the shift mode's bypass, within its 500 ps
  bound; in releases 3.1 and 2.1 it carries none. The rows form, tried at 3.1 and 2.1, is not expected to help 4.0
  without a fit on the routed wires (`runs/respin_3_1_2_1.rst`).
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
  runs at 834 ps: the bench power and energy of releases 3.0 and 3.1 are taken at a clock 0.1% slower than the
  sign-off's period.
- In release 3.0 tiles 6 and 7 are clocked about 15 to 20 ps later than the other tiles against the top's registers,
  and the top's hold reserve at the tiles' inputs covers it with hold cells; `cfg_rst_n` takes 713.7 ps of its 833 ps
  bound inside the top, which leaves the chip 119.6 ps. Release 3.1 replaces that top; release 3.0 keeps its layout.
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
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of both levels of release 4.0 at 8 lanes, the benches of the tile of release 3.0 and the top of release 3.1 through their sign-off configurations at 833 ps, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan and constraint checks with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the idle bench at 833 ps, the clock gate check and its self-test at 16 and 8 lanes, the trial's bench run, and the load-port checker |
| `make -k signoff-4-0` | both levels of release 4.0 from a clean checkout to GDS, the full sign-off of both levels beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks with their self-tests (45 minutes on fifteen cores in the release 4.0 build) |
| `make -k signoff` | release 3.1 from a clean checkout: the tile of release 2.0, the tile and top of release 3.0, the new top with its spares, the full sign-off of the tile and the new top beside their idle runs, with their figures recorded, the idle goals, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks with their self-tests (54 minutes on eight cores in the release 3.1 build) |
| `make -k signoff-2-1` | release 2.1 the same way, from the tile of release 1.2 and the tile and top of release 2.0 (57 minutes on seven cores in the release 2.1 build) |
| `make -k signoff-3-0` | release 3.0 as its own build made it (71 minutes in the release 3.0 build on eight cores) |
| `make -k signoff-2-0`, `make -k signoff-1-2` | release 2.0 and release 1.2 as their own builds made them |
| `make release-3-1`, `make release-2-1`, `make release-4-0`, `make release-3-0`, `make release-2-0` | the new tops of releases 3.1 and 2.1 with their spares, and both levels of each earlier release with their spares |
| `make respin-paths`, `make respin-hold-cells`, `make pictures-3-1-2-1`, `make respin-3-1-step STEP=FILE` | the path classes of both new tops (`runs/respin_3_1_2_1_classes.rst`), their hold cells by where they sit, their pictures, and one stage of a new top |
| `make lanes8-paths`, `make pictures-4-0`, `make gate-check-4-0` | the path classes of release 4.0 after routing (`runs/lanes8_4_0_classes.rst`), its pictures, and the clock gate check on its RTL |
| `make speed-before-tile`, `make speed-before-top`, `make speed-before-flat`, `make speed-paths` | release 2.0's databases timed at 833 ps at each level and flat, and the path class tables of `runs/speed_3_0_classes.rst` |
| `make idle-bench-3-0`, `make gate-check-3-0`, `make ci-lanes8` | the idle bench, the clock gate check and the top and tile benches at 8 lanes on the RTL of release 3.0 at 833 ps |
| `make power-1-2`, `make idle-bench`, `make gate-check` | the workload and idle power of release 1.2; the idle bench and the clock gate check on the RTL of release 2.0 |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make check-load-rule` | the load-port checker on every tile inside the top |
| `make handoff-3-1`, `make handoff-2-1`, `make handoff-4-0`, `make handoff-3-0`, `make handoff-2-0` | the hand-off views of releases 3.1 and 2.1 in `build/handoff_3_1` and `build/handoff_2_1`, of release 4.0 in `build/handoff_4_0`, of release 3.0 in `build/handoff_3_0`, and of release 2.0 in `build/handoff`, with the lists of spare cells |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16 [--period NS]` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
