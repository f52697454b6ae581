# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 at 1.0 GHz as two hardened levels: the compute tile
`c3d_tile` (two output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight
times, and the top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring).

<img src="doc/images/c3d_top_routed.png" width="240" alt="The routed top: eight tiles in two columns around the spine, the PLL keep-out at the south edge">

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, the testbenches are described in `doc/verification.rst`, and the hand-off views
and integration data are in `doc/integration.rst`.

## Status

Release 1.2 (build of commit 2bc23cf) is the signed-off design. It is release 1.1 with spare cells for fixes in metal
alone: 28 islands of 13 spares and a tie cell in each tile, and 18 islands of 14 spares and a tie cell in the top,
placed in free sites of the routed layouts of release 1.1 by a scripted stage at each level. Neither level was laid
out again: the top kept its layout of 1.1, took its own spares and was signed off on the tile with spares. Every free site of the tile's core lies
within 16.3 um of a spare of every kind. A trial fix on a scratch copy of the tile, which holds `xg_error` for a
second cycle on three spares with new wires alone, passed its own sign-off with every cell and filler in place, and is
not part of the release (`doc/plan.rst`, section Spare cells, and `runs/spares_1_2.rst`).

One `make -k signoff` from a clean checkout of 2bc23cf built releases 1.1 and 1.2 of both levels and the trial,
passed the sign-off of the tile and the top with spares and of the trial, flat timing and the project's own checks.
The release runs (`signoff run --release`) and `make handoff` passed on that build. The figures below come from those
runs (`runs/spares_1_2.rst`). `make -k signoff` took 68 minutes for release 1.2 on eight cores, with a CI run
beside it for 35 of them, against 62 minutes for release 1.1. `.ci/run` in a clean clone of c26ae97
passed in 22 minutes with nothing beside it.

Release 1.1 is the build of commit 63fc401 (`runs/eco_1_1.rst`), and release 1.0 the build of commit b71fbb1
(`runs/c3d_closure.rst`, `runs/release_1_0.rst`). Each is still built and signed off by checking out its commit and
running `make -k signoff` there. On main, make builds the layouts of release 1.1 unchanged (`make tile-eco-gds
top-gds`) as the start of release 1.2, and `make signoff-tile-eco signoff-top` signs them off.

| target | limit | release 1.2 | release 1.1 | run |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 29 checks; release run PASS, 30 checks | both sign-off runs and release runs of each build |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; release run PASS, 31 checks | PASS, 29 checks; release run PASS, 30 checks | the same |
| spare cells | about 2% per level; in the tile every free site within 20 um of each kind; none in the keep-out | tile 364 spares and 28 tie cells (1.8% and 2.0% of 19,734), every free site within 16.3 um of each kind; top 252 and 18 (2.0% and 2.1% of 12,674) along the spine and the middle channel, 95% of its cells within 29 um of each kind, none in the keep-out | none | `scripts/spares.py check` in each spare stage |
| spare stage | none moved or resized, added from the plan, setup within 5 ps and hold within 3 ps of 1.1, drop as in 1.1 | tile 364 added, 0 moved or resized, 46 nets rerouted; top 252 added, 0 moved or resized, 23 nets rerouted; slack and drop as in 1.1 | | both sign-off runs, goals and frozen tables |
| trial fix in metal alone | its own sign-off passes with every cell in place | PASS, 29 checks: 3 spares of one island, 8 nets changed on M1 to M6, no cell added, moved or removed | | trial sign-off run, `runs/spares_1_2.rst` |
| frame time at 16 lanes | at most 17,500 cycles | 16,074 cycles (31,751 at 8 lanes) | the same | testbench `+test=workload`, both sign-off runs |
| lanes per tile | 8 to 16 | 16 | 16 | `runs/c3d_tile_first_placement.rst` |
| setup and hold, routed, SS and FF, both modes | no negative slack | tile +31.9 ps and +8.2 ps, top +118.6 ps and +9.0 ps | the same | both sign-off runs |
| flat timing across both levels, every tile port budget | met | `func` setup +31.9 ps at SS, hold +8.1 ps at FF, all 1,664 tile port budgets held; `shift` met | the same | `make -k signoff` |
| static IR drop | 1.0% tile, 2.0% top (3% in all) | 0.39% tile, 1.68% top (estimates, 2.5 mW per SRAM) | the same | both sign-off runs |
| clock-pin slew at TT | at most 60 ps | 33.5 ps tile, 33.3 ps top | the same | both sign-off runs |
| tile outline | 12,100 to 12,110 um2 | 115.560 x 104.760 um, 12,106.1 um2 | the same | tile sign-off run |
| top outline, aspect, channels | at most 132,000 um2, about 1.6:1, at most 12 um | 287.226 x 459.540 um, 131,992 um2, 1.600:1, 11.976 um | the same | top sign-off run, `make check-floorplan` |
| tile cells | 52,000 limit | 16,699 synthesized, 20,126 placed with spares | 16,699 and 19,734 | tile sign-off run |
| top cells of its own | 24,000 limit | 6,878 synthesized, 12,944 placed with spares | 6,878 and 12,674 | top sign-off run |
| SLVT cells | at most 35% per level | tile 5.8%, top 3.1% | 5.9%, 3.2% | `scripts/vt_share.py` on the final netlists |
| tile starting utilization | 54% | 53.3% at the floorplan, 56.4% routed with spares | 53.3%, 56.1% | tile sign-off run |
| function checks | bench, 90% coverage, mutant bars (26 of 30, 14 of 20) | top: 100% lines, 99.2% branches, 29 of 30 and 17 of 20; tile: 100% and 100%, 29 of 30 and 18 of 20 with the tile bench, 26 of 30 and 17 of 20 without it | the same | both sign-off runs and release runs |

The engine has 8 x 20,126 + 12,944 = 173,952 placed cells, 3,406 of them spare and tie cells, and 48 SRAM macros,
not the 220,000 cells of the first estimate; `doc/plan.rst`, section Planned size, gives the reason. Figures through the SRAM macros rest on their
typical-only abstract models and are estimates, and so are power and drop, which count 2.5 mW per SRAM macro.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f and changed since only by the patch in `eco/`.
- Self-checking top-level testbench with eleven runs at 16 and 8 lanes, a tile-level testbench with nine runs at
  the tile's own ports, and a checker of the load-port source rule on every tile inside the top.
- Constraints of both levels in both modes, with the reset pins asynchronous in `func`; scan stitching that keeps the
  RTL's tile chain connections; clock trees, routing and GDS of both levels.
- Release 1.0: one `make -k signoff` from a clean checkout of b71fbb1, SIGNOFF PASS at both levels, flat timing, scan
  shift, four-state and floorplan checks, release runs and hand-off.
- Release 1.1: the interface rules for the ring write queues, reviewed by working cases before the patch, with rows
  16 to 21 of the design review; the RTL and bench patches; the model's queue rules; the ECO stage on the routed
  release tile, proved equal to the patched RTL; the tile bench's runs for rows 15 to 21, which pass on the patched
  RTL at 16 and 8 lanes and fail on the release RTL; SIGNOFF PASS of the tile after the ECO and of the top on it from
  one `make -k signoff` of 63fc401, flat timing in both modes at SS and FF with every tile port budget, the scan shift
  through every chain, both four-state checks and the floorplan check on that build; release runs of both levels;
  `make handoff` from the databases after the ECO, whose checks include the PLL keep-out in the top's abstract and
  the absence of reset check arcs in its timing views; the top's pins kept where release 1.0 had them, checked by
  `make check-top-pins`.
- Release 1.2: the plan of the spare cells; the spare stages on the routed tile and top of release 1.1, with the top
  read on the tile's new views and not laid out again; the spare and reach check with its self-test; SIGNOFF PASS of
  the tile and top with spares, each with a frozen table against its 1.1 layout and goals bounded from the plan, from
  one `make -k signoff` of 2bc23cf, with flat timing, the scan shift with the spare flops off every chain, both
  four-state checks, the floorplan and top pin checks on that build; release runs of both levels; `make handoff`
  with the list of every spare; the trial fix on the spares with its bench run, reach self-test and sign-off. Nothing
  stands in a pending list.

### Open

- Thin hold margin inside the tile: +8.2 ps at FF (+8.1 ps in flat timing).
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given, and the chip's
  own grid drop comes on top of the 3%.
- Mutant survivors that no test catches are listed with their reasons in `doc/verification.rst`. The tile bench
  does not count at a release run, where the tile's draw leaves four survivors in all modules and three in control
  logic, four of the seven in the ECO's new logic, which only the tile bench reaches because the top never fills a
  queue.
- The sign-off's mutant check cannot take the tile bench at 8 lanes, since it reads the RTL without a bench's defines;
  those runs are the project's own (`make ci-lanes8`).
- The load-port checker in the top sees beats while `ld_ready` is 0 only in `fullrate`, and no top run resets a tile
  while such beats are pending.
- The top's islands reach 95% of its own cells within 29 um, but the port buffers at the outer ends of the channels
  lie up to 115 um from a spare. A fix there needs a long wire or a spare taken from the spine.
- Each island has one flop, so a fix with more flops in one place takes them from islands farther away. The trial
  covers one change of two gates and a flop beside one island. Synthesis cannot map a register onto the scan flop,
  so the plain flop stands in for it when cones are taken, and the mapper places it on the spare scan flop with its
  scan inputs held low.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of the released tile, of both levels of release 1.2 and of the trial, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan check and the constraint check with their self-tests, the top pin check on the floorplan, the spare check and the trial's reach check with their self-tests, the testbenches at 8 lanes, the trial's bench run, and the load-port checker, each check with its self-test |
| `make -k signoff` | both levels from a clean checkout to GDS in releases 1.1 and 1.2 and the trial, the full sign-off of the tile and top with spares and of the trial with their figures recorded, flat timing, the scan shift, the four-state checks and the floorplan and top pin checks on release 1.2 (68 minutes in the release 1.2 build on eight cores) |
| `make tile-spare-layout`, `make top-spare-layout`, `make spares-check-selftest` | the spare stages of both levels and the self-test of their check |
| `make trial-layout`, `make trial-bench`, `make trial-reach-selftest` | the trial fix on a scratch copy of the tile with spares, its bench runs, and the mapping's failure when the spares in reach are taken |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO of release 1.1 on the routed release tile, its proof against the patched RTL, and its picture |
| `make ci-lanes8`, `make check-load-rule` | the released and patched benches at 8 lanes, and the load-port checker on every tile inside the top |
| `make handoff` | the hand-off views of both levels of release 1.2 in `build/handoff`, with the list of spare cells |
| `make tile-gds`, `make tile-eco-gds`, `make top-gds` | the released tile, the tile after the ECO and the top of release 1.1, each through routing to its GDS |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
