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

Release 1.0 (commit b71fbb1) is the signed-off design. Release 1.1, a functional ECO on the tile for design review
row 15, is in progress on main and not declared: its patch, its layout stage and its sign-off configuration are in,
and its open items are listed below. The table gives release 1.0's figures. `make signoff` on main now builds the
release tile, applies the ECO and signs off the tile after the ECO and the top on it; release 1.0 itself is rebuilt
by checking out b71fbb1 and running `make -k signoff` there. Its recorded build took 64 minutes on eight cores, and
95 minutes on eight cores of another machine.

Release 1.0 is the build of commit b71fbb1, made by one `make -k signoff` from a clean checkout. Both levels are
signed off on that build: each passed its whole sign-off run and its release run (`signoff run --release`, with
nothing pending), and flat timing and the project's own checks passed on it. The figures below come from those
runs, recorded in `runs/c3d_closure.rst` and `runs/release_1_0.rst`. The commits after b71fbb1 add release 1.1's
patch, flow and checks without changing the frozen RTL or the release's tile scripts.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 28 checks; release run PASS, 29 checks | `runs/c3d_closure.rst`, `runs/release_1_0.rst`, build of b71fbb1 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | `runs/c3d_closure.rst`, `runs/release_1_0.rst`, build of b71fbb1 |
| frame time at 16 lanes | at most 17,500 cycles | 16,074 cycles | testbench `+test=workload`, both sign-off runs, b71fbb1 |
| lanes per tile | 8 to 16 | 16 | `runs/c3d_tile_first_placement.rst` |
| setup and hold, routed, SS and FF, both modes | no negative slack | tile +31.9 ps and +8.2 ps, top +81.4 ps and +2.6 ps | both sign-off runs, b71fbb1 |
| flat timing across both levels, every tile port budget | met | `func` at SS setup +31.9 ps, hold +8.2 ps at FF, all 1,664 tile port budgets held; `shift` met | `make -k signoff`, b71fbb1 |
| static IR drop | 1.0% tile, 2.0% top (3% in all) | 0.39% tile, 1.68% top (estimates, 2.5 mW per SRAM) | both sign-off runs, b71fbb1 |
| clock-pin slew at TT | at most 60 ps | 33.4 ps tile, 32.5 ps top | both sign-off runs, b71fbb1 |
| tile outline | 12,100 to 12,110 um2 | 115.560 x 104.760 um, 12,106.1 um2 | tile sign-off run, b71fbb1 |
| top outline, aspect, channels | at most 132,000 um2, about 1.6:1, at most 12 um | 287.226 x 459.540 um, 131,992 um2, 1.600:1, 11.976 um | top sign-off run, `make check-floorplan`, b71fbb1 |
| tile cells | 52,000 limit | 16,746 synthesized, 19,564 placed | tile sign-off run, b71fbb1 |
| top cells of its own | 24,000 limit | 6,809 synthesized, 12,737 placed | top sign-off run, b71fbb1 |
| SLVT cells | at most 35% per level | tile 5.9%, top 3.4% | `scripts/vt_share.py` on the final netlists, b71fbb1 |
| tile starting utilization | 54% | 53.3% at the floorplan, 56.0% routed | tile sign-off run, b71fbb1 |
| function checks | bench, 90% coverage, mutant bars (26 of 30, 14 of 20) | top: 100% lines, 99.2% branches, 29 of 30 and 17 of 20; tile: 100% and 100%, 29 of 30 and 18 of 20 with the tile bench, 28 of 30 and 17 of 20 without it | both sign-off runs, b71fbb1 |

The engine has 8 x 19,564 + 12,737 = 169,249 placed cells and 48 SRAM macros, not the 220,000 cells of the first
estimate; `doc/plan.rst`, section Planned size, gives the reason. Figures through the SRAM macros rest on their
typical-only abstract models and are estimates, and so are power and drop, which count 2.5 mW per SRAM macro.

### Closed

- Specification, interface, design review, reference model and its tests.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f.
- Self-checking top-level testbench with eleven runs at 16 and 8 lanes, and a tile-level testbench with six runs
  at the tile's own ports.
- Constraints of both levels in both modes, with the reset pins asynchronous in `func`; scan stitching that keeps the
  RTL's tile chain connections; clock trees, routing and GDS of both levels.
- One `make -k signoff` from a clean checkout of b71fbb1: SIGNOFF PASS at both levels, flat timing in both modes at
  SS and FF with every tile port budget, the scan shift through every chain, the four-state checks with no unknown
  control output after reset, and the floorplan check, all passing on that build. Nothing stands in
  `signoff/pending`.
- The hand-off views (`make handoff`) and the integration notes. Since release 1.0 the top's abstract leaves the PLL
  keep-out open below M8 (only the M8 and M9 straps cross it) and `make handoff` fails on any other shape there, and
  the top's timing views carry no setup or hold check on `rst_n` and `cfg_rst_n`, whose chip-level budgets are in
  `c3d_top_resets.sdc`; both were built on the release 1.0 tile, not yet on the tile after the ECO.
- Release 1.1 so far (`runs/eco_1_1.rst`): the interface rules for the ring write queues (`ld_ready` counts the
  requantization words due, a dropped load word sets `xg_error`, beats after a fall within 16 edges), reviewed by
  working cases before the patch, with rows 16 to 21 of the design review; the RTL patch in `eco/`, applied to copies
  under `build/eco`; the model's queue rules; the ECO layout stage on the routed release tile (173 cells added, 3
  removed, none moved, 295 nets rerouted, proved equal to the patched RTL), whose trial sign-off run passed 26 checks
  with setup +14.3 ps (release +31.9 ps) and hold +8.2 ps.

### Open

- Thin hold margins: +2.6 ps at the top, on the input stream port `in_last` at FF, and +8.2 ps inside the tile.
- The drop analysis feeds each level over all of its top supply straps, since no bump map is given, and the chip's
  own grid drop comes on top of the 3%.
- Mutant survivors that no test catches are listed with their reasons in `doc/verification.rst`; the tile bench
  does not count at a release run.
- Release 1.0 can lose a load word at the tile's own ports (design review row 15), which the top never causes.
  Release 1.1 fixes it and its tile bench runs for rows 15 to 21 pass on the patched RTL at 16 and 8 lanes and fail
  on the release RTL, but it is open: the mutant check of the tile after the ECO stands in `signoff/pending`,
  because its 8-lane `requant_full` run fails with no mutant on the RTL as that check reads it while it passes on the
  RTL itself (cause not found); the top bench's check of the new source rule on every tile, the whole sign-off
  of the tile after the ECO and of the top on it from one `make -k signoff`, flat timing, scan shift and four-state
  checks on that build, the release runs and the hand-off from the ECO'd databases have not been run.
- The ECO's setup slack (+14.3 ps in its trial run) is 17.6 ps below the release's, on the new `ld_ready` logic.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off and a required
tool. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build
folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks of the released tile, of the tile after the ECO and of the top, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan check and the constraint check with their self-tests, and the testbench at 8 lanes |
| `make -k signoff` | both levels from a clean checkout to GDS, the tile's functional ECO, the full sign-off of the tile after the ECO and of the top with their figures recorded, flat timing, the scan shift, the four-state checks and the floorplan check (64 to 95 minutes on eight cores for release 1.0) |
| `make tile-eco-layout`, `make tile-eco-equiv` | the ECO on the routed release tile, and its proof against the patched RTL |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from the final databases |
| `make tile-gds`, `make top-gds` | each level through routing to its GDS |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
