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

Release 1.1 (build of commit 63fc401) is the signed-off design. It is release 1.0 with one functional ECO on the
tile for design review row 15: `ld_ready` now also counts the requantization words due for each ring write queue, a
load word that finds no room sets `xg_error`, and the load source keeps its beats after a fall of `ld_ready` within
16 edges (*Campbell-C3D interface*, Ring write queues). The frozen RTL is changed only by the patch in `eco/`, applied
to a copy, and the released tile layout only by the scripted ECO stage, which keeps its floorplan, placement, clock
tree, pins and outline. The top was laid out again on the tile after the ECO, with the floorplan and every pin of
release 1.0. The hand-off views now leave the PLL keep-out open below M8 and carry no setup or hold check on the
asynchronous resets.

One `make -k signoff` from a clean checkout of 63fc401 built the release tile, applied the ECO and passed both
sign-off runs, flat timing and the project's own checks. The release runs (`signoff run --release`) and `make
handoff` passed on that build. The figures below come from those runs, recorded in `runs/eco_1_1.rst`. `make -k
signoff` took 64 minutes for release 1.0 in its recorded run and 95 minutes on eight cores of another machine.
For release 1.1 it took 62 minutes on eight cores, which includes the ECO. `.ci/run` in a clean clone of f0b7631
passed in 25 minutes, with the top's release run beside it for its first 17 minutes.

Release 1.0 is the build of commit b71fbb1 (`runs/c3d_closure.rst`, `runs/release_1_0.rst`). It is still built, and
signed off, by checking out b71fbb1 and running `make -k signoff` there. On main, make builds the release tile
unchanged (`make tile-gds`) as the start of the ECO.

| target | limit | release 1.1 | release 1.0 | run |
| --- | --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 28 checks; release run PASS, 29 checks | both sign-off runs and release runs of each build |
| top sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 29 checks; release run PASS, 30 checks | the same |
| frame time at 16 lanes | at most 17,500 cycles | 16,074 cycles (31,751 at 8 lanes) | 16,074 cycles | testbench `+test=workload`, both sign-off runs |
| lanes per tile | 8 to 16 | 16 | 16 | `runs/c3d_tile_first_placement.rst` |
| setup and hold, routed, SS and FF, both modes | no negative slack | tile +31.9 ps and +8.2 ps, top +118.6 ps and +9.0 ps | tile +31.9 ps and +8.2 ps, top +81.4 ps and +2.6 ps | both sign-off runs |
| flat timing across both levels, every tile port budget | met | `func` setup +31.9 ps at SS, hold +8.1 ps at FF, all 1,664 tile port budgets held; `shift` met | `func` +31.9 ps and +8.2 ps, all budgets held; `shift` met | `make -k signoff` |
| static IR drop | 1.0% tile, 2.0% top (3% in all) | 0.39% tile, 1.68% top (estimates, 2.5 mW per SRAM) | 0.39%, 1.68% | both sign-off runs |
| clock-pin slew at TT | at most 60 ps | 33.5 ps tile, 33.3 ps top | 33.4 ps, 32.5 ps | both sign-off runs |
| tile outline | 12,100 to 12,110 um2 | 115.560 x 104.760 um, 12,106.1 um2 | the same | tile sign-off run |
| top outline, aspect, channels | at most 132,000 um2, about 1.6:1, at most 12 um | 287.226 x 459.540 um, 131,992 um2, 1.600:1, 11.976 um | the same | top sign-off run, `make check-floorplan` |
| tile cells | 52,000 limit | 16,699 synthesized, 19,734 placed | 16,746 and 19,564 | tile sign-off run |
| top cells of its own | 24,000 limit | 6,878 synthesized, 12,674 placed | 6,809 and 12,737 | top sign-off run |
| SLVT cells | at most 35% per level | tile 5.9%, top 3.2% | 5.9%, 3.4% | `scripts/vt_share.py` on the final netlists |
| tile starting utilization | 54% | 53.3% at the floorplan, 56.1% routed | 53.3%, 56.0% | tile sign-off run |
| function checks | bench, 90% coverage, mutant bars (26 of 30, 14 of 20) | top: 100% lines, 99.2% branches, 29 of 30 and 17 of 20; tile: 100% and 100%, 29 of 30 and 18 of 20 with the tile bench, 26 of 30 and 17 of 20 without it | top: the same; tile 29 and 18, 28 and 17 | both sign-off runs and release runs |
| ECO of the tile | cells and nets bounded from the patch, setup within 5 ps and hold within 3 ps of the release | 173 cells added, 3 removed, none resized or moved, 295 nets rerouted, setup and hold as released | | tile sign-off run, goals and frozen table |

The engine has 8 x 19,734 + 12,674 = 170,546 placed cells and 48 SRAM macros, not the 220,000 cells of the first
estimate; `doc/plan.rst`, section Planned size, gives the reason. Figures through the SRAM macros rest on their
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
  `make check-top-pins`. Nothing stands in a pending list.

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

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of the released tile, of the tile after the ECO and of the top, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan check and the constraint check with their self-tests, the top pin check on the floorplan, the testbenches at 8 lanes, and the load-port checker, each check with its self-test |
| `make -k signoff` | both levels from a clean checkout to GDS, the tile's functional ECO, the full sign-off of the tile after the ECO and of the top with their figures recorded, flat timing, the scan shift, the four-state checks and the floorplan check (62 to 95 minutes on eight cores) |
| `make tile-eco-layout`, `make tile-eco-equiv`, `make tile-eco-picture` | the ECO on the routed release tile, its proof against the patched RTL, and its picture |
| `make ci-lanes8`, `make check-load-rule` | the released and patched benches at 8 lanes, and the load-port checker on every tile inside the top |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from the final databases |
| `make tile-gds`, `make top-gds` | each level through routing to its GDS |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
