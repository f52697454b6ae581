8-lane derivative, release 4.0
==============================

Release 4.0 is the engine at ``LANES`` = 8 in smaller tiles and a smaller die, at 1.0 GHz and every other target of
the 16-lane part. *Campbell-C3D plan*, section 8-lane derivative, derives its sizes and floorplans and gives the
changes to the top's clock tree and reset bounds, written before the layouts. The RTL is that of release 2.0 with
the package's ``LANES`` set to 8 (``eco/lanes8/1_lanes8_rtl.patch``).

Release 4.0 is the build of commit 1fa4a4e: one ``make -k signoff-4-0`` in a clean checkout, which built both levels
to GDS with their spares and passed the sign-off of ``c3d_tile_l8`` and ``c3d_top_l8``, their idle runs with their
goals, flat timing in both modes at SS and FF and the project's own checks in 45 minutes on fifteen cores, the
layouts on eight. The release runs passed on that build, the tile's with 29 checks in 22 minutes and the top's with
30 in 40, and ``make handoff-4-0`` wrote its 33 files, with 682 spare and tie cells in ``spares.csv``. Excerpts of
the reports stand in ``runs/lanes8_4_0_signoff.txt``. Every figure below comes from those runs unless a row names
another. The same make, pinned to eight cores, passed in 59 minutes in a clean checkout of b34f6a2, whose build
inputs are those of 1fa4a4e, with the same DEF checksums (tile ``492e9035``, top ``a6a1528d``).

Sizes
-----

The 8-lane tile of release 2.0 synthesized at SS for 1.0 GHz to 12,455 cells (4.1% SLVT), 2,200 um2 with every flop
as its scan twin, 5,571 um2 with its six macros. At 54% that asks for a core of 10,317 um2, which the plan's rule
for a 1.6:1 die turns into a core of 106.272 x 97.200 um and an outline of 107.352 x 98.280 um (10,551 um2). The
top's floorplan derives the die from the tile's view: 270.810 x 433.620 um, 117,429 um2, aspect 1.601, channels of
11.928 um and the spine of 52 um. The floorplan check (``make signoff-checks-4-0``) measured on the placed levels:

.. code-block:: text

   tile utilization 0.550 (5686 of 10330 um2)
   die 270.810 x 433.620 um, aspect 1.601
   west channels: 11.928, 11.928, 11.928 um
   east channels: 11.928, 11.928, 11.928 um
   spine 52.002 um
   floorplan check: pass

and, on a copy with a tile row moved 1 um north, an east tile not mirrored and the keep-out's M3 blockage removed,
named six faults. The goals of the sign-off: ``die_area_um2`` 10,551 (at most 11,000) for the tile and 117,429 (at
most 122,000) for the top.

Floorplan decisions
-------------------

- The macros keep the 16-lane tile's arrangement, placed by the same script from the smaller core: ring macros in
  the south-east corner under the pin band, weight macros on the west edge, partial-sum macros facing each other
  above the ring macros. The partial-sum class meets with +48.3 ps at SS after routing, the MAC classes with +44.5
  to +57.7 ps (``runs/lanes8_4_0_classes.rst``).
- The pin band keeps its order and its start 40 um above the tile's lower edge. At the 16-lane tile's 0.288 um a pin
  it ran past the shorter tile's upper edge: the first route of the tile ended with two router violations outside
  the die, on ``xb_data[120]`` and ``xb_data[121]`` on M5 at y = 98.28 um. At 0.24 um a pin the band ends at 90.6 um.
- The top's pins keep their places relative to the spine's centre line and the middle channels (8.208 um west, 13.056
  um lower); ``make check-top-pins`` compares the routed top with that table, and its self-test names the moved pin.

Clock trees
-----------

The tile's tree is built as in release 2.0. At sign-off its insertion delay is 180.1 ps and its skew 15.1 ps (release
2.0: 190.5 and 19.4 ps). In its views, at the slew of its clock pin, the midpoint of the early and late clock tree
paths is 164.8 ps at SS and 99.2 ps at FF.

The top's tree was first tried on release 3.0's placed top, to balance the tile pins with a tree of their own:

.. list-table::
   :header-rows: 1

   * - attempt
     - tile pins ahead of the top's registers at SS
     - result
   * - release 3.0 as built
     - 171.2 to 175.9 ps for tiles 0 to 5, 154.0 and 154.3 ps for tiles 6 and 7
     - the north row's buffer is driven through one more long wire from the row below
   * - own symmetric tree, gate copies allowed
     - 171.8 to 197.1 ps
     - the tree builder copied the root and the north buffer and drove the copy from a southern leaf
   * - the same without gate copies
     - 150.2 to 150.3 ps
     - symmetric, but the builder added a leaf buffer before each tile pin and left out the tiles' insertion delay
   * - the same, trees built only on the clock nets and the gates' outputs
     - 309.5 to 309.9 ps
     - the gated branches were not balanced against the rest (registers from 472 to 683 ps); dropped
   * - own tree kept as placed, without gate copies
     - 134.4 to 134.8 ps
     - symmetric within 0.4 ps; lead short by about 30 ps
   * - the same, with the root moved up the registers' tree and sized
     - within 1.3 ps of the tile's insertion delay
     - taken for release 4.0 (``set_tile_clock_lead``)

The root's search of the derivative's top tried 28 pairs of net and size; the root went on ``clknet_0_clk`` as
BUFx8, 1.3 ps late at SS. From the top's clock report after routing:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean and spread
     - tile clock pins
     - tile pins ahead of the top's mean
     - tile view's insertion delay
   * - SS
     - 460.7 ps, 449.4 to 480.9
     - 295.9 to 296.8 ps
     - 163.9 to 164.8 ps
     - 164.8 ps
   * - TT
     - 340.5 ps, 329.1 to 352.5
     - 223.7 to 224.4 ps
     - 116.1 to 116.8 ps
     -
   * - FF
     - 270.8 ps, 259.2 to 280.2
     - 180.3 to 181.0 ps
     - 89.8 to 90.5 ps
     - 99.2 ps

The eight tile pins arrive within 0.9 ps of each other at SS (release 3.0: 21.9 ps). At FF the tiles' registers run
about 9 ps behind the top's, which the tile inputs' hold repair at the top covers without a reserve. The top's
insertion delay at sign-off is 464.9 ps and its skew 31.7 ps (release 2.0: 420.3 and 27.2 ps). The tiles' tree
shares only the first buffer with the registers' tree, so the timer credits less common path between a tile's
output and a top register than in release 3.0.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - level
     - release 4.0
     - release 3.0
     - release 2.0
   * - top
     - 991
     - 1,103
     - 855
   * - tile
     - 994
     - 1,338
     - 1,147

The count is of the ``hold*`` cells in each final DEF, and the split below follows each chain of them to the cells
that it drives. At the top, release 3.0 put about 450 of its hold cells on the tiles' inputs and 388 before the
exchange's gather registers (R2). In release 4.0 the tiles' inputs take 38, the gather registers 580 and the
ingress 301. The first top of the derivative, built with release 2.0's 60 ps reserve on the tiles' outputs, took
1,411 hold buffers and left every tile output at least 83 ps outside the tile at FF in flat timing. With the tree
balanced that reserve is more than the capturing registers need, and 25 ps took 991 buffers and left 32.8 ps.

Resets
------

The reset constraints of the derivative bound each reset pin's path inside the top to 500 ps and give the path into
the other clock's first synchronizer stage no hold check in either mode. A first form of the latter in ``shift`` also
bounded that path to 500 ps; since the shift mode gives the reset pins the tester's input delay (450 ps and 4 ns),
flat timing failed it by 4,033.5 ps, and the bound was taken out again. From the hand-off's reset constraints
(``c3d_top_resets.sdc``), at SS:

.. list-table::
   :header-rows: 1

   * - reset
     - first stage
     - inside the top
     - left to the chip
     - release 3.0, left
   * - ``rst_n``
     - ``u_core_reset_sync``
     - 214.1 ps
     - 780.6 ps
     - 650.5 ps
   * - ``rst_n``
     - ``u_core_reset_ring_sync``
     - 18.8 ps
     - 965.1 ps
     - 749.0 ps
   * - ``cfg_rst_n``
     - ``u_ring_reset_core_sync``
     - 346.1 ps
     - 649.9 ps
     - 119.6 ps
   * - ``cfg_rst_n``
     - ``u_cfg_reset_sync``
     - 346.1 ps
     - 650.2 ps
     - 442.7 ps

``cfg_rst_n`` still carries eight hold buffers (326 ps at SS) that the shift mode's bypass asks for on its way to the
core registers, now under the 500 ps bound.

Beside release 2.0
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 4.0
     - tile 2.0
     - top 4.0
     - top 2.0
   * - sign-off
     - PASS, 28 checks; release run PASS, 29
     - PASS, 29; release PASS, 30
     - PASS, 29 checks; release run PASS, 30
     - PASS, 30; release PASS, 31
   * - outline (goal at most 11,000 and 122,000 um2)
     - 107.352 x 98.280 um, 10,551 um2
     - 115.560 x 104.760 um, 12,106 um2
     - 270.810 x 433.620 um, 117,429 um2
     - 287.226 x 459.540 um, 131,992 um2
   * - cells, synthesized and placed
     - 12,455 and 14,766
     - 17,059 and 20,117
     - 6,808 and 13,484
     - 6,799 and 12,887
   * - cell area
     - 2,436 um2
     - 3,270.5 um2
     - 2,104 um2
     - 2,058.0 um2
   * - setup at SS, ``func``
     - +43.3 ps
     - +33.7 ps
     - +41.8 ps
     - +47.4 ps
   * - hold at FF, both modes
     - +10.6 ps
     - +10.4 ps
     - +12.8 ps
     - +12.3 ps
   * - flat timing across both levels (``make signoff-checks-4-0``)
     - ``func`` setup +40.7 ps at SS, hold +10.6 ps at FF; ``shift`` setup +856.0 ps, hold +13.0 ps; all 1,664 tile
       port budgets held, the least time outside a tile 14.3 ps (``func``) and 9.3 ps (``shift``) at FF, the most 317.3
       ps of 550 for a functional port at SS
     - +33.7 ps, +10.4 ps; least outside time 8.8 ps and 8.4 ps
     -
     -
   * - hold buffers
     - 994
     - 1,147
     - 991
     - 855
   * - clock insertion delay and skew (sign-off)
     - 180.1 ps, 15.1 ps
     - 190.5 ps, 19.4 ps
     - 464.9 ps, 31.7 ps
     - 420.3 ps, 27.2 ps
   * - frame
     - 31,751 cycles at 8 lanes (at most 35,000), 31.75 us
     - 16,074 cycles at 16 lanes, 16.07 us
     - ``frame_cycles_at_16_lanes`` 15,876 (at most 17,500)
     - 16,074
   * - workload power
     - 27.58 mW; 12.58 mW less the SRAM estimate
     - 35.13 mW; 20.13 mW
     - 224.72 mW
     - 285.27 mW
   * - workload energy
     - 3,621 nJ
     - 2,410 nJ
     - 29,510 nJ
     - 19,575 nJ
   * - idle power, window of the idle run
     - 15.840 mW; less the SRAM estimate and leakage 0.058 mW (goal at most 6.63)
     - 15.826 mW; 0.042 mW
     - 127.807 mW; 7.80 mW (goal at most 54.93)
     - 127.645 mW; 7.64 mW
   * - leakage
     - 0.780 mW
     - 0.782 mW
     - own cells 0.0068 mW
     - 0.0065 mW
   * - SLVT share (``scripts/vt_share.py``, final netlists)
     - 0.9% (137 of 14,766); LVT 11.0%
     - 1.9%; LVT 9.0%
     - 1.3% (177 of 13,484); LVT 0.3%
     - 1.3%; LVT 0.3%
   * - static IR drop (estimate)
     - 0.25%
     - 0.35%
     - 1.30%
     - 1.29%
   * - mutants and coverage
     - 28 of 30, 16 of 20 (26 and 15 by the top's bench alone); 100% lines and branches
     - 29 of 30, 16 of 20
     - 28 of 30, 15 of 20; 100% lines, 99.6% branches
     - 28 of 30, 15 of 20
   * - spares
     - 23 islands, 322 cells, every free site within 16.2 um of each kind
     - 28 islands, 392 cells
     - 24 islands, 360 cells, every top cell within 40.9 um of each kind
     - 24 islands, 57.2 um

The engine has 8 x 14,766 + 13,484 = 131,612 placed cells and 48 SRAM macros, against 8 x 20,117 + 12,887 = 173,823
in release 2.0. The power falls by 21% in the tile and the top, and the energy of a frame rises by half, because a
frame takes twice the cycles: the sign-off counts the SRAM estimate (2.5 mW a macro, 15 mW a tile) and the leakage
as constant power over the run, and the clock trees run in every cycle. Less the SRAM estimate, a tile spends 1,652
nJ on the workload run in release 4.0 (12.58 mW over 131.3 us) against 1,381 nJ in release 2.0 (20.13 mW over 68.6
us). Figures through the SRAM macros rest on their typical-only models and are estimates, as are power and drop.

The workload's frame of 31,751 cycles is 24 cycles inside the fixed schedule's 31,775 for a first frame at 8 lanes
(*Campbell-C3D plan*, section Cycle budget): the three layers with their gaps take 31,296 cycles and the input
load, the gap before layer 0 and the drain the rest, so no cycle goes to a stall behind a ring write, and every
frame matched the reference model.

The exchange hops keep their slack at 1.0 GHz after routing: R1 to R2 +557.0 ps, R2 to R3 +485.6, R3 to R4 +415.8, R4
to R5 +489.1 ps, the longest R3 to R4 hop 210.6 um (release 2.0: 225.5 um).

``make signoff-checks-4-0`` also passed the scan shift through every chain (the tile's four chains of 817 flops, the
top's five of 7,343, 7,344, 7,344, 7,344 and 119 flops with the tiles inside), both four-state checks (RTL and the
synthesized netlists), the floorplan check and the top pin check, with their self-tests.

Pictures
--------

``make pictures-4-0`` drew both routed levels with their spares: ``doc/images/c3d_tile_4_0.png`` and
``doc/images/c3d_top_4_0.png``. The tile shows its six macros in the smaller core, with the pin band on the east edge
ending below the upper edge; the top shows the eight tiles around the spine, the stream wires in the middle channels
and the keep-out at the south edge.

What failed on the way
----------------------

- The tile's first route: two router violations outside the die, from the pin band at 0.288 um a pin (above).
- The tile's first clock tree was built without release 2.0's sink grouping, since the make of the derivative did
  not pass it; it was built again with it.
- The first form of the reset exception in ``shift`` (above): flat timing in ``shift`` failed by 4,033.5 ps.
- The first clean build of release 4.0 (commit 6d0dca5) passed both sign-off runs, both idle goals, flat timing,
  the scan shift, both four-state checks, the floorplan check and its self-test, and failed the top pin check's
  self-test, which looked for the moved pin at the 16-lane part's place. The self-test now takes the place from the
  level's own pin table; the layouts did not change (the same DEF checksums, tile ``492e9035`` and top ``a6a1528d``).
- One mutant of the tile's draw at 8 lanes survives as equivalent under the interface's command order
  (*Campbell-C3D verification*, section Release 4.0); a bench copy that breaks the order kills it and is not a run of
  the sign-off.
