Speed grade 1.2 GHz, release 3.0
================================

Release 3.0 is the engine of release 2.0 at 1.2 GHz: an 833 ps ``clk`` in ``func`` at the same corner, derates and
uncertainties, the same scan shift and ``cfg_clk``, the stream budgets and the register ring's budget in absolute
time, and the tile's functional ports at 450 ps outside the tile. *Campbell-C3D plan*, section Speed grade, gives the
analysis of release 2.0 at 833 ps and the fixes with their estimates, written before the layouts. The RTL is that of
release 2.0: no path called for a change, so ``eco/speed/`` holds no patch and the frame keeps its cycles. Both
levels were synthesized and laid out anew for 833 ps with the scripts and floorplans of release 2.0, the top with a
hold reserve at the tiles' inputs.

Release 3.0 is the build of commit f26c8bc: one ``make -k signoff`` in a clean checkout, which built both levels of
release 2.0 (their DEFs have the checksums of the 2.0 build, ``8e8a4978`` for the tile and ``6fc0f0f7`` for the top),
both levels of release 3.0 with their spares, and passed the sign-off of both levels, their idle runs with their
goals, flat timing and the project's own checks in 71 minutes on eight cores. The release runs passed on that
build, the tile's with 30 checks in 21 minutes and the top's with 31 in 41, and ``make handoff-3-0`` wrote its 33
files and 752 spare and tie cells in ``spares.csv`` (with the pin table's reading of the grade's budget, commit
4d54a9e). Every figure below comes from those runs unless a row names another.

Release 2.0 at 833 ps
---------------------

Sign-off runs ``--only timing`` of the 3.0 configurations on release 2.0's routed databases (``make
speed-before-tile speed-before-top``): setup at SS in ``func`` missed by 133.3 ps in the tile (530 of 8,929
endpoints, -37.0 ns in all) and by 119.6 ps at the top; hold at FF stayed at +10.4 ps and +12.3 ps. Flat timing of
both levels at 833 ps with the 3.0 budgets (``make speed-before-flat``) missed setup by 133.3 ps in ``func`` at SS
(-299 ns in all, eight tiles and the top), held every tile port budget (the longest functional port outside the tile,
``rst_n``, 343 ps against 450 ps; ``scan_in`` 447 ps against 550 ps) and passed both modes at FF (hold +10.4 ps and
+12.3 ps). The classes, with the worst and total negative slack and the failing endpoints, at SS in ``func`` and at
FF in both modes, are the generated tables in ``runs/speed_3_0_classes.rst``; the failing ones at SS:

.. list-table::
   :header-rows: 1

   * - level, class
     - worst slack, ps
     - total, ps
     - failing endpoints
     - worst path, and where its delay goes (``scripts/speed_path_detail.tcl``)
   * - tile, MAC adder levels
     - -126.6
     - -8,145
     - 124 of 532
     - ``g_level[2].sum_q`` to ``g_level[3].sum_q``: 30 cell stages, 770 ps of cells and 2 ps of wire, launch and
       capture clocks 202 and 169 ps
   * - tile, MAC products
     - -122.8
     - -9,648
     - 127 of 512
     - ``sum_row_q`` to ``product_q``: 26 stages, 756 ps of cells, 2 ps of wire
   * - tile, MAC sum rows
     - -36.4
     - -455
     - 30 of 832
     - ``operand_q`` to ``sum_row_q``: 9 stages, 648 ps of cells, 10 ps of wire
   * - tile, macro outputs (partial-sum read-modify-write)
     - -133.3
     - -1,651
     - 21 of 346
     - partial-sum macro ``rdata_out`` to ``sum_q``: 240 ps of macro access, 19 stages and 650 ps of cells
   * - tile, partial sum writes
     - -106.7
     - -1,060
     - 10 of 224
     - ``pixel_q`` to the macro's ``wmask_in``: one flop bit through 9 stages of buffers to 96 mask pins, 732 ps of
       cells and 32 ps of wire
   * - tile, requantizer
     - -125.1
     - -14,847
     - 170 of 244
     - ``scaled_rows_q`` to ``scaled_q``: 27 stages, 807 ps of cells
   * - tile, control
     - -117.4
     - -1,008
     - 42 of 1,600
     - ``command_tap_q`` to ``read_offset_q``: 18 stages, 766 ps of cells
   * - tile, clock gate enables
     - -60.3
     - -159
     - 5 of 29
     - ``read_memory_q`` to a ring macro's access gate: 581 ps of cells, the gate's clock 125 ps after the root
   * - tile, port inputs to the root gate
     - -21.2
     - -21
     - 1 of 1
     - ``ld_valid`` at 450 ps after the registers' mean arrival (207 ps), the gate's clock at 41.5 ps: 163 ps of cells
       in 5 stages against 148 ps left
   * - top, output stream
     - -119.6
     - -1,962
     - 42 of 1,671
     - ``header_number_q[1]`` to ``header_number_q[31]``: 19 stages, 776 ps of cells, 3 ps of wire
   * - top, reset
     - -96.4
     - -1,086
     - 49 of 422
     - ``core_reset_n_q`` to the egress output gate's enable: 12 stages, 579 ps of cells and 60 ps of wire
   * - top, input stream
     - -53.0
     - -333
     - 23 of 483
     - ``in_data`` at 450 ps to ``beat_q``: 276 ps of buffers and 14 ps of wire
   * - top, clock gate enables
     - -60.8
     - -66
     - 2 of 8
     - ``in_valid`` to the ingress beat gate: 148 ps of cells, the gate's clock 161 ps before the registers' mean
   * - top, scan ports in ``func``
     - -98.6
     - -101
     - 2 of 10
     - ``center_data`` to ``scan_out[0]`` at 450 ps: 335 ps of buffers
   * - top, exchange hops R1 to R5, sequencer, ring, tile ports
     - +203.1 or more
     - 0
     - none
     -

The tile's arithmetic paths are cells with almost no wire: ripple chains of full adders at about 50 ps a bit. Every
class misses by about the 167 ps that the period lost, less the slack it kept at 1.0 GHz, since synthesis had mapped
each stage for a 1,000 ps clock (5% SLVT, met by 1 ps by its own estimate) and the recovery stage had raised the
rest of the cells to 40 ps of slack.

The top's slack at 1.0 GHz fell from +118.6 ps in release 1.2 to +47.4 ps in release 2.0 through release 2.0's
threshold voltage recovery, not through its layout. With every recovery swap undone in release 2.0's sign-off
database on the same parasitics, the top reads +124.9 ps. The recovery raised 297 SLVT cells to LVT and 1,221 LVT
cells to RVT where 40 ps of slack stayed, and took the flow's slack from 104.7 to 40.5 ps. On the new worst path, the
egress header counter's carry chain, 18 of its 19 cells (9 to RVT, 9 to LVT) and the launching flop were raised,
which cost 269 ps (+316.1 to +47.4 ps). With only that path's swaps undone the top reads +50.0 ps: the recovery left
many paths near its floor. The tile read +31.9 ps in release 1.2 and +33.7 ps in release 2.0.

Fixes, estimated and measured
-----------------------------

.. list-table::
   :header-rows: 1

   * - fix
     - estimate (plan)
     - measured
   * - synthesis for 833 ps (no RTL change)
     - every path met by the synthesis estimate with 14 ps (tile) and 8 ps (top) to spare
     - tile: 17,454 cells at synthesis (17,059 in release 2.0), 9.7% SLVT and 10.3% LVT; the routed tile meets 833
       ps with +22.3 ps at SS and every class positive (table after routing). Top: 6,808 cells (6,799), 2.1% SLVT
   * - root gate's wake in the cycle of a port input, kept
     - 21 ps to find in the enable cone
     - +31.2 ps on ``seq_valid`` to the gate's enable after routing
   * - tile port budgets 450 ps outside, scan data 550 ps
     - the top's side keeps over 100 ps
     - flat timing: longest functional port ``rst_n`` at 357.4 ps and ``ld_data`` at 312.4 ps against 450 ps, ``scan_in`` 497.4 (against 550) ps
   * - VT recovery at 40 ps, kept
     - leakage down, slack kept
     - tile: 753 of 1,228 SLVT cells to LVT and 1,843 of 3,925 LVT to RVT, setup at the flow 21.6 to 21.1 ps; top:
       335 SLVT and 1,300 LVT cells raised, 21.1 to 21.2 ps
   * - first tile trial: every tile port at 450 ps, scan included
     - 
     - +22.3 ps at global route; kept for the functional ports
   * - scan controls at 550 ps with the scan data
     - 
     - the flow, which leaves ``scan_en`` free, then missed setup on the clock gates' test enables by 25 ps at global
       route; ``scan_en`` and ``test_mode`` went back to 450 ps (held constant in both modes at sign-off)
   * - first top, no hold reserve at the tiles' inputs
     - 
     - sign-off PASS (+37.8 ps, hold +10.1 ps), but flat timing at FF found tile 6's ``ld_valid`` and ``seq_valid``
       0.9 and 0.1 ps under their 0 ps minimum outside the tile in ``func``, 2.5 and 1.7 ps in ``shift``: tiles 6
       and 7 had their clock pins 154 ps ahead of the top's registers at SS, the other tiles 171 to 176 ps, and the
       faster cells shortened the paths into them (22.6 ps at the same pins in release 2.0)
   * - a least delay of 30 ps on every path into a tile input (``set_min_delay -to``)
     - 
     - not taken: the tile view's hold time adds to the least delay, 1,498 endpoints failed and the tree stage
       inserted 2,827 hold buffers
   * - 45 ps more hold uncertainty at the tiles' clock pins in the top's hold repair
     - the top's hold slack at a tile input stood 35 to 41 ps above its time outside the tile
     - 331 hold buffers at the tree and 760 at global route (172 and 381 in the first top), least time outside a tile 6.6 ps in
       ``func`` and 25.1 ps in ``shift``, the top's setup +28.7 (+37.8 without the reserve) ps

Release 3.0 beside release 2.0
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 3.0
     - tile 2.0
     - top 3.0
     - top 2.0
   * - sign-off
     - PASS, 29 checks; release run PASS, 30
     - PASS, 29; release PASS, 30
     - PASS, 30 checks; release run PASS, 31 checks
     - PASS, 30; release PASS, 31
   * - ``period_ns`` (goal at most 0.8334)
     - 0.833
     - 1.0
     - 0.833
     - 1.0
   * - setup at SS, ``func``
     - +22.3 ps
     - +33.7 ps
     - +28.7 ps
     - +47.4 ps
   * - hold at FF, both modes
     - +8.8 ps
     - +10.4 ps
     - +10.8 ps
     - +12.3 ps
   * - flat timing across both levels (``make signoff-checks-3-0``)
     - setup +19.8 ps at SS, hold +8.8 ps at FF in ``func``; ``shift`` setup +681.0 ps, hold +15.1 ps; all 1,664
       tile port budgets held, the least time outside a tile 6.6 ps (``func``) and 25.1 ps (``shift``)
     - +33.7 ps, +10.4 ps; least outside time 8.8 ps and 8.4 ps
     -
     -
   * - frame at 16 lanes
     - 16,074 cycles, 13.39 us
     - 16,074 cycles, 16.07 us
     - 16,074 cycles (``frame_cycles_at_16_lanes``, at most 17,500)
     - 16,074
   * - workload power
     - 39.05 mW; 24.05 mW less the SRAM estimate
     - 35.13 mW; 20.13 mW
     - 317.47 mW
     - 285.27 mW
   * - workload energy (goal at most 10% above 2.0)
     - 2,254 nJ (at most 2,651)
     - 2,410 nJ
     - 18,327 nJ (at most 21,532)
     - 19,575 nJ
   * - leakage
     - 0.787 mW
     - 0.782 mW
     - own cells 0.0071 mW
     - 0.0065 mW
   * - idle power, window of the idle run at 833 ps (16,707 to 26,707 ns)
     - 15.847 mW; less the SRAM estimate and leakage 0.055 mW (goal at most 6.63; 1.2: 26.53)
     - 15.826 mW; 0.042 mW
     - 127.970 mW; 7.96 mW (goal at most 54.93; 1.2: 219.70)
     - 127.645 mW; 7.64 mW
   * - SLVT share (``scripts/vt_share.py``, final netlists)
     - 3.2% (667 of 21,068); LVT 12.5%
     - 1.9%; LVT 9.0%
     - 1.5% (193 of 13,065); LVT 1.1%
     - 1.3%; LVT 0.3%
   * - cells, synthesized and placed
     - 17,454 and 21,068
     - 17,059 and 20,117
     - 6,808 and 13,065
     - 6,799 and 12,887
   * - cell area
     - 3,354.6 um2
     - 3,270.5 um2
     - 2,064.7 um2
     - 2,058.0 um2
   * - static IR drop (estimate)
     - 0.48%
     - 0.35%
     - 1.43%
     - 1.29%
   * - clock insertion delay and skew (sign-off)
     - 202.3 ps, 13.1 ps
     - 190.5 ps, 19.4 ps
     - 394.3 ps, 22.5 ps
     - 420.3 ps, 27.2 ps
   * - mutants and coverage
     - 29 of 30, 16 of 20; 100% lines and branches
     - the same
     - 28 of 30, 15 of 20; 100% lines, 99.19% branches
     - the same
   * - spares
     - 28 islands, 392 cells, every free site within 16.0 um of each kind
     - 28 islands, 392 cells
     - 24 islands, 360 cells, every top cell within 39.4 um of each kind
     - 24 islands, 57.2 um

``make signoff-checks-3-0`` in the same build also passed (excerpts in ``runs/speed_3_0_signoff.txt``) the scan shift through every chain (the tile's four chains
of 1,073 flops, the top's five of 9,391, 9,392, 9,391, 9,392 and 119 flops with the tiles inside), both four-state
checks (RTL and final netlist), the floorplan check and the top pin check.

At 8 lanes the tile's RTL still builds: ``make speed-tile-lanes8`` synthesized it for 833 ps to 12,618 cells (7.1%
SLVT), every path met by the synthesis estimate with 13 ps to spare, and the top and tile benches at 8 lanes passed
clocked at 833 ps, the frame taking 31,751 cycles (within 35,000). No layout was made at 8 lanes.

The energy per frame fell by 6.5% while the power rose, because the frame is shorter: the sign-off counts the 15 mW
of SRAM estimate a tile (120 mW at the top) and the leakage as constant power, so both spend less energy in a shorter
frame. Less the SRAM estimate, the tile spent 1,381 nJ in release 2.0 and 1,388 nJ in release 3.0 (power times the
energy's own window of 68.6 and 57.7 us), the top 11,341 and 11,400 nJ: the switching energy per frame is within
0.5%. The leakage rose 0.7% in the tile and 9% in the top's own cells, with the LVT and SLVT cells that the faster
synthesis chose (tile LVT 9.0 to 12.5%, SLVT 1.9 to 3.2%); recovery raised the rest as in release 2.0. Drop rose with
the power. The locked benches round their half period to the picosecond, so their clock runs at 834 ps, 0.1% slower
than the sign-off's 833 ps.

After routing
-------------

Every class of both levels meets 833 ps after routing (``runs/speed_3_0_classes.rst``, tables ``.full``); the worst
path of each class that failed before, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - level, class
     - worst slack, ps
     - worst path, and where its delay goes
   * - tile, macro outputs (partial sums)
     - +22.3
     - partial-sum macro to ``sum_q[47]``: 240 ps of access, 500 ps of cells in 19 stages, 2 ps of wire
   * - tile, MAC adder levels
     - +27.4
     - ``g_level[2].sum_q`` to ``g_level[3].sum_q``: 618 ps of cells in 20 stages (770 ps in 30 before)
   * - tile, MAC products
     - +33.0
     - ``carry_row_q`` to ``product_q``: 641 ps of cells in 23 stages
   * - tile, requantizer
     - +38.1
     - ``scaled_rows_q`` to ``scaled_q``: 647 ps of cells in 24 stages (807 ps before)
   * - tile, control
     - +47.3
     - ``command_pixel_q`` to ``u_ring.ready_q``: 605 ps of cells in 20 stages
   * - tile, partial sum writes
     - +52.5
     - ``pixel_q`` to the macro's ``wmask_in``
   * - tile, clock gate enables
     - +53.6
     - ``read_memory_q`` to a ring macro's access gate
   * - tile, port inputs to the root gate
     - +31.2
     - ``seq_valid`` at 450 ps after the registers' mean (219 ps): 78 ps of cells in 4 stages, the gate's clock at
       46 ps and its setup 64 ps
   * - top, output stream
     - +28.7
     - ``header_number_q[2]`` to ``header_number_q[31]``: 620 ps of cells in 19 stages (776 ps before)
   * - top, input stream
     - +42.5
     - ``in_data[122]`` at 450 ps to ``beat_q``: 194 ps of cells and 14 ps of wire
   * - top, clock gate enables
     - +46.6
     - ``out_ready`` at 400 ps to the egress output gate: 126 ps of cells
   * - top, scan ports in ``func``
     - +64.2
     - ``entry_q`` to ``scan_out[1]`` at 450 ps: 177 ps of cells, 25 ps of wire
   * - top, reset
     - +73.4
     - ``core_reset_n_q`` to ``out_data``: 561 ps of cells in 10 stages, 18 ps of wire

The exchange hops keep their slack at 833 ps: R1 to R2 +410.6 ps, R2 to R3 +286.8, R3 to R4 +245.2, R3 to the
output FIFO +336.9, R4 to R5 +377.5 ps.

Clock trees
-----------

The tile's tree is built as in release 2.0 (up to 48 sinks within 50 um under a leaf buffer, skew bound 20 ps). Its
insertion delay at SS grew from 190.5 to 202.3 ps at sign-off and from 165.3 to 175.0 ps in its views (written
without the port's driving cell), and its skew fell from 19.4 to 13.1 ps. The top's tree reaches each tile's clock pin
ahead of the top's registers by about the tile's insertion delay. From the top's clock reports of the hand-offs
(``c3d_top_clock.rpt``), at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.0
   * - top registers, mean and spread
     - 391.8 ps, 382.1 to 404.2
     - 414.4 ps, 404.2 to 425.4
   * - tile clock pins
     - 219.1 to 236.8 ps
     - 232.1 to 253.4 ps
   * - tile pins ahead of the top's mean
     - 165.2 to 172.7 ps for tiles 0 to 5, 154.9 and 155.1 ps for tiles 6 and 7
     - 161.0 to 182.3 ps
   * - the same at FF
     - 89.9 to 96.6 ps, and 72.6 and 72.8 ps (tile view 107.4 ps)
     - 81.5 to 101.5 ps (tile view 101.6 ps)

Tiles 6 and 7, in the north row, are clocked about 20 ps later than the others against the top's registers; the
first top of release 3.0 had the same spread, which left their inputs' minimum at FF under 0 ps until the hold
reserve above. The top's insertion delay fell by 23 ps with the faster cells, and useful skew was not used. The
chip's reset pins keep their bounds (``c3d_top_resets.sdc``): ``cfg_rst_n`` to the core's ring-reset synchronizer
takes 713.7 ps of the 833 ps inside the top in release 3.0, through the hold cells that the shift mode asks for, which
leaves 119.6 ps outside.

Pictures
--------

``make pictures-3-0`` in the build of f26c8bc drew both routed levels with their spares:
``doc/images/c3d_tile_3_0.png`` and ``doc/images/c3d_top_3_0.png``. They show the floorplans of release 2.0: the tile's six macros
with its logic between them and its pins on the east edge, and the top's eight tiles in two columns around the spine.

What failed on the way
----------------------

- The first clean build of release 3.0 (commit 9980496) passed both sign-off runs and the idle goals, and failed flat
  timing at FF on tile 6's input minimum (above). The top's hold reserve fixed it; the tile's layout did not change
  (the same DEF checksum).
- Release 2.0's databases at 833 ps were first timed with every tile port at 450 ps; the scan data ports were then
  given back their 550 ps and the tile's before-run repeated.
- The min-delay form of the input reserve (above) was dropped after one tree stage.
