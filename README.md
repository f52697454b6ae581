# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 as two hardened levels: the compute tile `c3d_tile` (two
output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight times, and the
top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring). The current
releases are the 16-lane part in two speed grades from the same RTL, 1.2 GHz (release 3.2) and 1.0 GHz (release
2.2), built on the released tiles of releases 3.0 and 2.0, and an 8-lane derivative at 1.0 GHz in smaller tiles and
a smaller die (release 4.1, on the tile of release 4.0). Earlier releases stay buildable on main.

<img src="doc/images/c3d_top_3_2.png" width="240" alt="The routed top of release 3.2: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Releases 3.2 (1.2 GHz), 2.2 (1.0 GHz) and 4.1 (8 lanes, 1.0 GHz) are the builds of commit 9abd93d; all three are
signed off. They are releases 3.1, 2.1 and 4.0 with the register ring's handshakes mended: a sender no longer holds a
transfer across a reset of the receiving side, which had let the ring read a status from before its own reset and the
core raise `in_ready` on a control word from before its reset (*Campbell-C3D design review*, row 46). The change is in
the top alone, as a patch in `eco/handshake` with its two testbench cases, so each release keeps the tile of the
release that it replaces, built again from the same files with the same DEF checksum (`76739d28`, `8e8a4978`,
`492e9035`), and lays out the top again with the settings of the top that it replaces. Release 3.2 holds the tiles'
outputs to 35 ps in the top's hold repair in place of 25, since with 25 ps four exchange outputs of every tile fell up
to 59.9 ps under their minimum in flat timing (run record *Register ring handshakes, releases 3.2, 2.2 and 4.1*). The
same work made two of the flow's own checks able to fail: the SLVT share check, whose status a pipe into `tee` had
hidden, and flat timing, which passed without a level's parasitics.

Three `make -k` runs from clean checkouts of 9abd93d, side by side on the fifteen cores, built each release and passed
the sign-off of the tile and the new top with their goals, both idle runs with their goals, flat timing in both modes
at SS and FF with every tile port budget, the scan shift, both four-state checks and the floorplan and top pin checks
with their self-tests: `make -k signoff` (release 3.2) on cores 0 to 7 in 115 minutes, `make -k signoff-2-2` on cores
8 to 14 in 122 minutes and `make -k signoff-4-1` on all cores in 100 minutes. The first builds, of bb970a2, failed
only the new tops' design check, since the two new bench cases made 13 runs against the sign-off's 12; they now run
together. The release runs (`signoff run --release`) of the new tops passed on those builds, each with 31 checks, in
59 (3.2), 55 (2.2) and 57 minutes (4.1) beside other runs; the tiles' release runs were not repeated, since the tiles
and their configurations are those of releases 3.0, 2.0 and 4.0, whose release runs passed. `make handoff-3-2`,
`handoff-2-2` and `handoff-4-1` wrote their views on those builds. The figures below come from those runs. `.ci/run`
passed with an empty HOME in clean clones of 9abd93d in 53 minutes, beside the three builds, of 3ce24e3 in 32 minutes,
beside the release runs, and of 90257f6 in 25 minutes alone; their build and test inputs are those of main's head,
whose later commits change documents, records and a comment.

On main, `make -k signoff` builds and signs off release 3.2, `make -k signoff-2-2` release 2.2 and `make -k
signoff-4-1` release 4.1. Releases 3.1, 2.1 and 4.0 are the builds of 8c2be54, 8207911 and 1fa4a4e and are rebuilt by
`make -k signoff-3-1`, `signoff-2-1` and `signoff-4-0`, outside CI; releases 3.0 and 2.0 by `make -k signoff-3-0` and
`signoff-2-0`, release 1.2 (2bc23cf) by `make -k signoff-1-2`; 1.1 is the build of 63fc401 and 1.0 that of b71fbb1.
The three builds made the layouts of releases 3.0, 2.0 and 4.0 again with their DEF checksums.

| target | limit | release 3.2, 16 lanes, 1.2 GHz | release 2.2, 16 lanes, 1.0 GHz | release 4.1, 8 lanes, 1.0 GHz | run |
| --- | --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | tile of 3.0, `c3d_tile_3_0` PASS, 29 checks | tile of 2.0, `c3d_tile_2_0` PASS, 29 | tile of 4.0, `c3d_tile_l8` PASS, 28 checks | sign-off runs of each build |
| top sign-off | SIGNOFF PASS | `c3d_top_3_2` PASS, 30 checks; release run PASS, 31 | `c3d_top_2_2` PASS, 30; release run PASS, 31 | `c3d_top_4_1` PASS, 30 checks; release run PASS, 31 | the same |
| tile outline, die | 4.0: at most 11,000 and 122,000 um2 (goals); 1.6:1, channels at most 12 um | 12,106 um2; 131,992 um2, 1.600:1, channels 11.976 um | the same as 3.2 | 10,551 um2; 117,429 um2, 1.601:1, channels 11.928 um | goals; `scripts/check_floorplan.py` |
| clock period, `func` | 1.0 ns; 3.2: at most 0.8334 ns | 0.833 ns | 1.0 ns | 1.0 ns | both sign-off runs |
| setup at SS with OCV, hold at FF, both modes | no negative slack | tile +22.3 and +8.8 ps, top +32.7 and +13.7 ps | tile +33.7 and +10.4 ps, top +41.2 and +9.5 ps | tile +43.3 and +10.6 ps, top +45.2 and +12.8 ps | both sign-off runs |
| flat timing across both levels, every tile port budget | met in both modes at SS and FF | `func` setup +22.3 ps at SS, hold +8.8 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 18.9 ps | `func` setup +33.7 ps at SS, hold +10.4 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 0.8 ps | `func` setup +44.5 ps at SS, hold +10.6 ps at FF; `shift` met; all 1,664 port budgets held, least time outside a tile 11.3 ps | `make signoff-checks-3-2`, `-2-2`, `-4-1` |
| tile clock pins against the top's registers | spread within 10 ps at SS | spread 1.7 ps, 182.3 to 184.0 ps ahead at SS (tile 175.0 ps), 86.2 to 87.5 ps at FF (tile 107.4 ps) | spread 0.8 ps, 174.8 to 175.6 ps ahead (tile 165.3 ps), 90.0 to 90.5 ps at FF (101.6 ps) | spread 2.3 ps, 172.1 to 174.4 ps ahead (tile 164.8 ps), 89.7 to 90.9 ps at FF | the top's clock reports |
| reset pins, time left to the chip at SS | at least half the period | `rst_n` 599 ps, `cfg_rst_n` 689 ps | `rst_n` 812 ps, `cfg_rst_n` 822 ps | `rst_n` 734 ps, `cfg_rst_n` 648 ps | hand-off's `c3d_top_resets.sdc` |
| frame | at most 17,500 cycles at 16 lanes, 35,000 at 8 | 16,074 cycles (13.39 us) | 16,074 cycles (16.07 us) | 31,751 cycles at 8 lanes (31.75 us) | top bench `+test=workload` |
| workload power | recorded | tile 39.05 mW (24.05 mW less the SRAM estimate), top 317.67 mW | tile 35.13 (20.13) mW, top 285.29 mW | tile 27.58 (12.58) mW, top 224.64 mW | both sign-off runs |
| workload energy per frame | 3.2: at most 10% above 2.0 (21,532 nJ) | tile 2,254 nJ, top 18,338 nJ | tile 2,410 nJ, top 19,576 nJ | tile 3,621 nJ, top 29,499 nJ | both sign-off runs |
| idle power less the SRAM estimate and leakage | 75% below 1.2 (6.63 mW tile, 54.93 mW top) | tile 0.055 mW, top 8.05 mW | 0.042 mW, 7.67 mW | tile 0.058 mW, top 7.72 mW | idle runs, `scripts/check_goals.py` |
| leakage | stated | tile 0.787 mW, top's own cells 0.0076 mW | 0.782 mW, 0.0059 mW | tile 0.780 mW, top's own cells 0.0068 mW | both sign-off runs |
| SLVT cells | at most 35% per level | tile 3.2%, top 1.4% | 1.9%, 1.3% | tile 0.9%, top 1.3% | `scripts/vt_share.py` on the final netlists |
| static IR drop | 1.0% tile, 2.0% top | tile 0.48%, top 1.43% | 0.35%, 1.29% | 0.25%, 1.30% | both sign-off runs (estimates) |
| cells | 4.1: 37,600 tile, 24,000 top; 3.2 and 2.2: 52,000 tile, 24,000 top | tile 17,454 synthesized and 21,068 placed; top 6,889 and 14,043 | 17,059 and 20,117; 6,800 and 12,743 | tile 12,455 and 14,766; top 6,804 and 13,380 | both sign-off runs |
| hold buffers | stated | tile 1,338; top 2,042 (809 on the tile inputs, 616 before the gather registers) | 1,147; 865 | tile 994, top 993 | final DEFs |
| spare cells | about 2% per level | tile 28 islands; top 24 islands, 360 cells, every top cell within 39.4 um | 28 and 24 islands, 62.2 um | tile 23 islands, 322 cells; top 24 islands, 360 cells, every top cell within 43.0 um | `scripts/spares.py check` |
| function checks | bench, 90% coverage, mutant bars (85% of all, 70% of control) | tile 29 of 30 and 16 of 20; top 28 of 30 and 15 of 20, 100% lines, 99.2% branches | the same as 3.2 | at 8 lanes: tile 100% lines and branches, 28 of 30 and 16 of 20; top 100% lines, 99.6% branches, 28 of 30 and 15 of 20 | both sign-off runs |

Against the releases that they replace, the new tops' power and energy move by less than 0.1%, since the tiles and
their runs are the same and the top's own cells draw about 4 mW of the top's figure. Release 3.2's top has 854 more
placed cells than release 3.1's (14,043 against 13,189), most of them the 766 more hold buffers that its 35 ps
reserve brings; release 2.2 has 865 hold buffers (2.1: 846) and release 4.1 993 (4.0: 991). Figures through the SRAM
macros rest on their typical-only models and are estimates, as are power and drop. The engine has 8 x 21,068 + 14,043
= 182,587 placed cells in release 3.2, 8 x 20,117 + 12,743 = 173,679 in release 2.2 and 8 x 14,766 + 13,380 =
131,508 in release 4.1, with 48 SRAM macros in each.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f and changed since only by the patches in
  `eco/`; the derivative's patch sets `LANES` to 8.
- Testbenches: the self-checking top-level bench with eleven runs at 16 and 8 lanes (twelve in releases 3.2, 2.2 and
  4.1, with the handshake reset cases), the tile-level bench, the load-port checker on every tile inside the top, the
  idle bench with twelve runs (taking its period by `+period_ns`), and the clock gate check with its mutant self-test.
- Releases 1.0, 1.1, 1.2, 2.0, 3.0, 3.1, 2.1 and 4.0, each from one `make -k` sign-off of its commit, with release
  runs and hand-off.
- Release 4.0, the 8-lane derivative (plan section 8-lane derivative, design review rows 33 to 40), and releases 3.1
  and 2.1, the top respin of both 16-lane grades on their released tiles (plan section Top respin, design review rows
  41 to 45, `runs/respin_3_1_2_1.rst`).
- Releases 3.2, 2.2 and 4.1: the handshake fix as a patch with its two testbench cases, which fail without it and pass
  with it at 16 and 8 lanes (design review row 46, `runs/handshake_3_2_2_2_4_1.rst`); the three tops laid out again on
  their releases' tiles with their spares; SIGNOFF PASS of the tiles' configurations and of `c3d_top_3_2`,
  `c3d_top_2_2` and `c3d_top_4_1` with their goals, the idle goals, flat timing in both modes at SS and FF with every
  tile port budget, the scan shift, both four-state checks and the floorplan and top pin checks with their self-tests,
  from one `make -k` of 9abd93d each; the release runs of the new tops and the hand-off of each. The specification's
  sections on packet handling, output packets, ordering, the register ring and resets state the timing that the design
  has.
- The SLVT share check fails its recipe through the pipe into `tee` (every recipe runs with `pipefail`), and flat
  timing fails without either level's parasitics; each has a self-test that is seen to fail on a bad input.
- Nothing stands in a pending list.

### Open

- Release 3.2 keeps a hold reserve of 20 ps at the tiles' inputs, as release 3.1 did, and holds the tiles' outputs to
  35 ps, so its top has 2,042 hold buffers against release 3.1's 1,276 and release 3.0's 1,103 (809 on the tile
  inputs, 616 before the gather registers). Neither is a sign-off item (so no pending row). Cause of the input
  reserve: the tiles' symmetric tree has three stages of long wires, which scale less between SS and FF than the
  registers' tree, so with the lead set at SS the tiles' registers run behind the top's at FF. Cause of the output
  reserve: with 25 ps, the tree fit of the new top led the tiles by 6 to 7 ps more at SS, the hold repair left
  `xg_data` bits 0, 1, 2 and 5 of every tile without hold cells, and flat timing found them up to 59.9 ps under their
  minimum outside the tile (`runs/handshake_3_2_2_2_4_1.rst`). Fitting the rows form on the routed wires was not
  tried (`runs/respin_3_1_2_1.rst`).
- Release 2.2 holds the tiles' outputs to 35 ps in the top's hold repair (release 4.1: 25 ps), as release 2.1 did,
  and its top's hold slack at FF is +9.5 ps (release 2.0: +12.3 ps). Its least time outside a tile in flat timing is
  0.8 ps at FF (`ld_data[0]` of tile 3), against 4.8 ps in release 2.1.
- No bench run sweeps a core reset over the phases of a status transfer; the plan argues why the ring never loads a
  word that the core's reset has cleared, and the review of the handshake fix worked such cases by hand only.

- One mutant of the tile's draw at 8 lanes survives: a term of the ring's due-word count that only a second word of
  the same ring macro within nine edges would set, which the interface's command order never sends at 8 lanes. A
  bench copy that breaks that order kills it; it is not a run of the sign-off (`doc/verification.rst`, Release 4.0).
- In release 4.1, as in 4.0, the tiles' clock tree shares only its first buffer with the registers' tree, so the
  timer credits little common path between a tile and the top's registers, and the exchange's gather registers take
  715 hold buffers (4.0: 578). `cfg_rst_n` takes 347 ps of its 500 ps bound inside the top (4.0: 326 ps). The rows
  form, tried at 3.1 and 2.1, is not expected to help without a fit on the routed wires
  (`runs/respin_3_1_2_1.rst`).
- A frame of release 4.1 spends half as much energy again as one of release 2.0, since the frame is twice as long and
  the SRAM estimate, the leakage and the clock trees count over all of it.
- The tile's power less all macro power (its cells alone) fell only 3.9% in release 2.0, 8.50 to 8.17 mW; its
  target was met on its power less the SRAM estimate, as the target's stated base of 30.81 mW reads.
- The mutant draws of releases 2.0 to 4.1 leave survivors that keep a root gate open and change only power. The
  sign-off counts them, and the gate checks (`make gate-check`, `gate-check-3-0`, `gate-check-4-0`) fail on each.
  The top's draws also leave a tile's reset register held at 1, which no bench at the top's ports shows; the gate
  check fails on it too.
- The top's own sequencer, exchange, streams and register ring keep their clocks while idle, about 1 mW of the
  top's idle power.
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given.
- Glitch power is not counted, since the sign-off's activity comes from zero-delay simulation.
- The locked top and tile benches round their half period to the picosecond, so at `+period_ns=0.833` their clock
  runs at 834 ps: the bench power and energy of releases 3.0, 3.1 and 3.2 are taken at a clock 0.1% slower than the
  sign-off's period.
- In release 3.0 tiles 6 and 7 are clocked about 15 to 20 ps later than the other tiles against the top's registers,
  and the top's hold reserve at the tiles' inputs covers it with hold cells; `cfg_rst_n` takes 713.7 ps of its 833 ps
  bound inside the top, which leaves the chip 119.6 ps. Releases 3.1 and 3.2 replace that top; release 3.0 keeps its
  layout.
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
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of the tile of release 4.0 and the top of release 4.1 at 8 lanes, the benches of the tile of release 3.0 and the top of release 3.2 through their sign-off configurations at 833 ps, the SLVT share check's self-test, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan and constraint checks with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the idle bench at 833 ps, the clock gate check and its self-test at 16 and 8 lanes, the trial's bench run, and the load-port checker |
| `make -k signoff` | release 3.2 from a clean checkout: the tile of release 2.0, the tile and top of release 3.0, the new top with its spares, the full sign-off of the tile and the new top beside their idle runs, with their figures recorded, the idle goals, flat timing with its self-test, the scan shift, the four-state checks and the floorplan and top pin checks with their self-tests (115 minutes on eight cores in the release 3.2 build, beside the other two) |
| `make -k signoff-2-2` | release 2.2 the same way, from the tile of release 1.2 and the tile and top of release 2.0 (122 minutes on seven cores) |
| `make -k signoff-4-1` | release 4.1: both levels of release 4.0 and the new top with its spares, then the same sign-off and checks (100 minutes on fifteen cores shared with the other two builds) |
| `make -k signoff-3-1`, `make -k signoff-2-1`, `make -k signoff-4-0` | releases 3.1, 2.1 and 4.0 as their own builds made them (54, 57 and 45 minutes in those builds) |
| `make -k signoff-3-0` | release 3.0 as its own build made it (71 minutes in the release 3.0 build on eight cores) |
| `make -k signoff-2-0`, `make -k signoff-1-2` | release 2.0 and release 1.2 as their own builds made them |
| `make release-3-2`, `make release-2-2`, `make release-4-1`, `make pictures-handshake`, `make handshake-step RELEASE=3_2 STEP=FILE` | the new tops of releases 3.2, 2.2 and 4.1 with their spares, their pictures, and one stage of a new top |
| `make release-3-1`, `make release-2-1`, `make release-4-0`, `make release-3-0`, `make release-2-0` | the tops of releases 3.1 and 2.1 with their spares, and both levels of each earlier release with their spares |
| `make respin-paths`, `make respin-hold-cells`, `make pictures-3-1-2-1`, `make respin-3-1-step STEP=FILE` | the path classes of the tops of releases 3.1 and 2.1 (`runs/respin_3_1_2_1_classes.rst`), their hold cells by where they sit, their pictures, and one stage of such a top |
| `make lanes8-paths`, `make pictures-4-0`, `make gate-check-4-0` | the path classes of release 4.0 after routing (`runs/lanes8_4_0_classes.rst`), its pictures, and the clock gate check on its RTL |
| `make speed-before-tile`, `make speed-before-top`, `make speed-before-flat`, `make speed-paths` | release 2.0's databases timed at 833 ps at each level and flat, and the path class tables of `runs/speed_3_0_classes.rst` |
| `make idle-bench-3-0`, `make gate-check-3-0`, `make ci-lanes8` | the idle bench, the clock gate check and the top and tile benches at 8 lanes on the RTL of release 3.0 at 833 ps |
| `make power-1-2`, `make idle-bench`, `make gate-check` | the workload and idle power of release 1.2; the idle bench and the clock gate check on the RTL of release 2.0 |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make vt-share-selftest`, `make flat-timing-selftest` | the SLVT share check stopping a recipe on a netlist over the limit; flat timing failing with a tightened clock and without the tile's parasitics |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make check-load-rule` | the load-port checker on every tile inside the top |
| `make handoff-3-2`, `make handoff-2-2`, `make handoff-4-1`, `make handoff-3-1`, `make handoff-2-1`, `make handoff-4-0`, `make handoff-3-0`, `make handoff-2-0` | the hand-off views of releases 3.2, 2.2 and 4.1 in `build/handoff_3_2`, `build/handoff_2_2` and `build/handoff_4_1`, of releases 3.1 and 2.1 in `build/handoff_3_1` and `build/handoff_2_1`, of release 4.0 in `build/handoff_4_0`, of release 3.0 in `build/handoff_3_0`, and of release 2.0 in `build/handoff`, with the lists of spare cells |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16 [--period NS]` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
