# Campbell-C3D

Campbell-C3D is the causal 3-D convolution engine of an always-on vision NPU. It runs three causal 3x3x3
convolution layers of 16 INT8 channels on a 16x12 feature map once per video frame, accumulates at 24 bits, and
requantizes with ReLU per channel. It is built on ASAP7 at 1.0 GHz as two hardened levels: the compute tile
`c3d_tile` (two output channels, a weight-stationary MAC array and six SRAM macros), laid out once and placed eight
times, and the top `c3d_top` (frame and layer sequencer, activation exchange, stream interfaces and register ring).

![The placed top: eight tiles in two columns around the spine, the PLL keep-out at the south edge](doc/images/c3d_top_placed.png)

The specification is `doc/plan.rst`, the ports, packet formats and registers are in `doc/interface.rst`, the design
review is `doc/design_review.rst`, and the testbench is described in `doc/verification.rst`.

## Status

Sign-off is not reached. Both levels are synthesized and placed at 1.0 GHz. Clock trees, routing, GDS and the
full sign-off runs are in progress. The RTL is not frozen.

| target | limit | measured | run |
| --- | --- | --- | --- |
| frame time at 16 lanes | at most 17,500 cycles | 16,074 cycles | testbench `+test=workload`, sign-off bench group, commit 1c60761 |
| lanes per tile | 8 to 16 | 16 (nearest to 26,000 cells) | `runs/c3d_tile_first_placement.rst` |
| tile cells | about 26,000 planned, 52,000 limit | 16,746 synthesized, 17,941 placed | `runs/c3d_tile_first_placement.rst`, RTL e4832cd |
| top cells of its own | about 12,000 planned, 24,000 limit | 6,739 synthesized, 9,484 placed | `runs/c3d_top_first_placement.rst` |
| tile setup slack at SS, placed, ideal clocks | at least -50 ps at this stage | +11.5 ps | `runs/c3d_tile_first_placement.rst` |
| top setup slack at SS, placed, ideal clocks | at least -50 ps at this stage | +120.6 ps (estimate, tile views from placement) | `runs/c3d_top_first_placement.rst` |
| tile starting utilization | 54% | 53.3% at the floorplan, 54.6% placed | `runs/c3d_tile_first_placement.rst` |
| die aspect | about 1.6:1 | 287.2 x 459.5 um, 1.600:1 | `runs/c3d_top_first_placement.rst` |
| channels between tiles | at most 12 um | 11.976 um | `runs/c3d_top_first_placement.rst` |
| SLVT cells | at most 35% per level | tile 7.2%, top 2.6%, placed | `runs/c3d_tile_first_placement.rst`, `build/c3d_top/3_place.vt.txt` of the top placement run |
| setup and hold at SS and FF, routed, both modes | no negative slack | not measured yet | |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| flat timing across both levels | met | not measured yet | |

Figures through the SRAM macros rest on their typical-only abstract models and are estimates.

### Closed

- Specification, interface, design review and reference model.
- RTL of both levels at full size, with `LANES` = 16.
- Self-checking testbench with eleven runs. `signoff run --only lock,design,bench,mutants,coverage` passes at
  both levels.
- Constraints of both levels in both modes, and the early sign-off of both placed levels.
- Synthesis, floorplan, power grid and placement of both levels, with the floorplan check.

### Open

- Scan stitching, clock trees, routing, GDS and hand-off views of both levels.
- Full sign-off at both levels, flat timing, the scan shift simulation and the four-state reset simulation.
- RTL freeze.

## Building

The flow needs the installed ASAP7 kit and flow scripts (`$PDK_ROOT`, `$FLOW_HOME`), OpenROAD, KLayout, Verilator,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off. The tools that
run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build folder is `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, the sign-off's lock, design, bench and mutant checks at both levels, both levels' flow through global placement with their checks and the equivalence proof, the early sign-off of both levels, the floorplan check and its self-test, and the testbench at 8 lanes |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `tb/run_bench.sh --lanes 16` | the testbench runs outside the sign-off |

`runs/` holds the table of runs and a record of each run that decided something.
