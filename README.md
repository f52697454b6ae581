# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 at 1.0 GHz as two hardened levels: the compute tile
`c3d_tile` (two output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight
times, and the top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring).

![The routed top: eight tiles in two columns around the spine, the PLL keep-out at the south edge](doc/images/c3d_top_routed.png)

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, and the testbench is described in `doc/verification.rst`.

## Status

The design is not signed off. The tile passes a full sign-off run (SIGNOFF PASS). The top is routed with the tile
merged into its GDS, and its last full sign-off run leaves three items open (equiv, rtl and sdc), which stand in
`signoff/pending` with their figures. Flat timing across both levels meets every target. The RTL is frozen at commit 9ee0e5f.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile sign-off | SIGNOFF PASS | PASS, 28 checks | `runs/c3d_tile_first_route.rst`, second sign-off run, commit a43dd70 |
| top sign-off | SIGNOFF PASS | open: equiv and rtl (tile 0's scan inputs), sdc (reset pins); drc clean | `runs/c3d_top_signoff.rst`, layout of commit 2a15669 |
| frame time at 16 lanes | at most 17,500 cycles | 16,074 cycles | testbench `+test=workload` in both sign-off runs |
| lanes per tile | 8 to 16 | 16 (16,746 cells against 12,196 at 8, nearest 26,000) | `runs/c3d_tile_first_placement.rst` |
| tile setup and hold, routed, SS and FF, both modes | no negative slack | +31.9 ps setup, +8.2 ps hold | tile sign-off run |
| top setup and hold, routed, SS and FF, both modes | no negative slack | +101.1 ps setup, +6.8 ps hold | `runs/c3d_top_signoff.rst` |
| flat timing across both levels, and every tile port budget | met | func setup +31.9 ps at SS, hold +6.8 ps at FF, all 1,664 tile port budgets held | `runs/c3d_top_routing.rst`, `make flat-timing` |
| static IR drop | 1.0% tile, 2.0% top | 0.39% tile, 1.68% top (estimates, 2.5 mW per SRAM) | both sign-off runs |
| clock-pin slew at TT | at most 60 ps | 33.4 ps tile, 32.0 ps top | both sign-off runs |
| tile cells | about 26,000 planned, 52,000 limit | 16,746 synthesized, 19,564 routed | tile sign-off run |
| top cells of its own | about 12,000 planned, 24,000 limit | 6,801 synthesized, 14,063 routed | top sign-off run |
| SLVT cells | at most 35% per level | tile 5.9%, top 2.7%, routed | `scripts/vt_share.py` on the final netlists |
| tile starting utilization | 54% | 53.3% at the floorplan, 56.0% routed | `runs/c3d_tile_first_placement.rst`, tile sign-off run |
| die aspect, channels | about 1.6:1, at most 12 um | 287.2 x 459.5 um (1.600:1), channels 11.976 um | `make check-floorplan` |
| function checks | bench, 90% coverage, mutant bars | 11 runs pass, top 100% lines and 99.2% branches, mutants 29 of 30 and 17 of 20 (top), 28 of 30 and 17 of 20 (tile) | `doc/verification.rst` |

Figures through the SRAM macros rest on their typical-only abstract models and are estimates, and so are power
and drop, which count 2.5 mW per SRAM macro.

### Closed

- Specification, interface, design review and reference model.
- RTL of both levels at full size, with `LANES` = 16, frozen at 9ee0e5f.
- Self-checking testbench with eleven runs, at 16 and 8 lanes; coverage and mutant bars met at both levels.
- Constraints of both levels in both modes, scan stitching, clock trees, routing, GDS and the tile's hand-off views
  (LEF, and Liberty at SS, TT and FF).
- Full sign-off of the tile.
- The project's own checks: flat timing with the tile port budgets, scan shift through every chain of both levels,
  the four-state simulation with no unknown control output after reset, the floorplan check and the SLVT share.
  Each was seen to fail on a bad input.

### Open

- The three top sign-off items in `signoff/pending`: tile 0's scan inputs are driven by the top's scan strip instead
  of the scan ports as in the RTL (equiv and rtl), and the input delay on the reset pins (sdc, also listed for the
  early run).
- Thin hold margins: +8.2 ps inside the tile and +6.8 ps at the top's FF corner.
- The mutant survivors that no input at the ports can reach, listed with their reasons in `doc/verification.rst`.
- The bench's random-start runs use the simulator's random initialization only in Verilator.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off. The tools that
run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, mutant and coverage checks at both levels, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan check and its self-test, and the testbench at 8 lanes |
| `make -k signoff` | both levels from a clean checkout to GDS, the full sign-off of each level, and the project's own checks |
| `make tile-gds`, `make top-gds` | each level through routing to its GDS |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
