Top respin, releases 3.1 and 2.1
================================

Releases 3.1 (1.2 GHz) and 2.1 (1.0 GHz) lay out the 16-lane top again on the tiles of releases 3.0 and 2.0, with
the tiles' own clock tree and each reset pin's path bounded to half the period (plan section Top respin). This record
gives the trials that chose each grade's settings, on the working build of main between 4add9ca and 8c2be54, and the
release builds of 8207911 (release 2.1, and the first build of release 3.1) and of 8c2be54 (release 3.1).

Release builds
--------------

Each release is one ``make -k`` from a clean checkout, with ``build/`` a link to an empty folder; both ran side by
side:

- Release 2.1: ``taskset -c 8-14 make -k signoff-2-1 CPUS=8-14 IDLE_PREFIX="taskset -c 8-14"`` in a clean clone of
  8207911, exit 0 in 57 minutes (3,410 s) on seven cores.
- Release 3.1, first build: ``taskset -c 0-7 make -k signoff CPUS=0-7 IDLE_PREFIX="taskset -c 0-7"`` of 8207911, with
  the rows form and 50 ps on the tiles' outputs: both sign-off runs passed (``c3d_tile_3_0`` 29 checks,
  ``c3d_top_3_1`` 30, top setup +8.6 ps, hold +10.9 ps), and flat timing in ``func`` at SS failed on tile 7's
  ``scan_out[0]``, 550.6 ps outside the tile against its 550 ps budget; the other three flat checks and the project's
  other checks passed. Exit 2 after 53 minutes.
- Release 3.1: the same make of 8c2be54, which takes the symmetric tree with a 20 ps reserve at the tiles' inputs,
  exit 0 in 54 minutes (3,236 s) on eight cores.

Both builds made the released tiles and the replaced tops with the DEF checksums of their releases (tiles
``76739d28`` and ``8e8a4978``, tops ``a4444106`` and ``6fc0f0f7``). The new tops' routed DEFs before the spare stage,
``c76aa11d`` (3.1) and ``3e6a8e27`` (2.1), are those of the trials with the same settings; with spares their DEFs are
``48b6b42d`` and ``ac851853``. Release runs (``signoff run --release``) on
those builds: ``c3d_tile_3_0`` PASS with 30 checks and ``c3d_top_3_1`` PASS with 31 on the build of 8c2be54,
``c3d_tile_2_0`` PASS with 30 and ``c3d_top_2_1`` PASS with 31 on the build of 8207911. ``make handoff-2-1`` and ``make handoff-3-1`` passed on them, 33 files each, with 752
spare and tie cells each in ``spares.csv``. Sign-off excerpts stand in ``runs/respin_3_1_2_1_signoff.txt``, the path
classes in ``runs/respin_3_1_2_1_classes.rst``, the pictures in ``doc/images/c3d_top_3_1.png`` and
``doc/images/c3d_top_2_1.png``.

Figures beside the releases replaced and release 4.0, from the sign-off runs, the flow's clock reports, flat timing
and the hand-off's reset constraints of each build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.0
     - release 2.1
     - release 2.0
     - release 4.0
   * - tile pins at SS, spread
     - 2.6 ps
     - 17.8 ps (tiles 6 and 7 late)
     - 1.8 ps
     - 21.3 ps
     - 0.9 ps
   * - tile pins ahead of the registers at SS (tile's insertion delay)
     - 177.9 to 180.5 ps (175.0 ps)
     - 
     - 170.9 to 172.6 ps (165.3 ps)
     - 
     - 163.9 to 164.8 ps (164.8 ps)
   * - top's insertion delay and skew (sign-off)
     - 475.0 ps, 21.1 ps
     - 394.3 ps, 22.5 ps
     - 455.0 ps, 34.6 ps
     - 420.3 ps, 27.2 ps
     - 464.9 ps, 31.7 ps
   * - top hold buffers (on tile inputs, before gather registers)
     - 1,276 (485, 404)
     - 1,103 (463, 388)
     - 846 (13, 540)
     - 855 (0, 475)
     - 991 (38, 580)
   * - top setup and hold slack
     - +38.3, +12.3 ps
     - +28.7, +10.8 ps
     - +50.2, +4.6 ps
     - +47.4, +12.3 ps
     - +41.8, +12.8 ps
   * - tile setup and hold slack
     - +22.3, +8.8 ps (3.0's tile)
     - +22.3, +8.8 ps
     - +33.7, +10.4 ps (2.0's tile)
     - +33.7, +10.4 ps
     - +43.3, +10.6 ps
   * - flat: ``func`` setup at SS, hold at FF; least time outside a tile
     - +22.3, +8.8 ps; 4.5 ps
     - +19.8, +8.8 ps; 6.6 ps
     - +33.7, +10.4 ps; 4.8 ps
     - +33.7, +10.4 ps; 8.4 ps
     - +40.7, +10.6 ps; 14.3 ps
   * - time left to the chip at SS, ``rst_n`` and ``cfg_rst_n``
     - 616, 689 ps
     - 650, 119 ps
     - 776, 866 ps
     - 859, 282 ps
     - 780, 649 ps
   * - top workload power, energy per frame
     - 317.41 mW, 18,324 nJ
     - 317.47 mW, 18,327 nJ
     - 285.28 mW, 19,576 nJ
     - 285.27 mW, 19,575 nJ
     - 224.72 mW, 29,510 nJ
   * - top idle power less the SRAM estimate and leakage
     - 7.94 mW
     - 7.96 mW
     - 7.66 mW
     - 7.64 mW
     - 7.80 mW
   * - top SLVT share, drop
     - 1.4%, 1.43%
     - 1.5%, 1.43%
     - 1.3%, 1.29%
     - 1.3%, 1.29%
     - 1.3%, 1.30%
   * - top placed cells
     - 13,189
     - 13,065
     - 12,809
     - 12,887
     - 13,484

The top's power and energy move by less than 0.1% against the releases replaced, since the tiles and their runs are
the same and the top's own cells draw about 4 mW of the top's figure. The top's insertion delay rose by 81 ps in
release 3.1 and by 35 ps in release 2.1; its cause was not traced.


Trials
------

Every trial is a full layout of the new top, from synthesis to the routed database with VT recovery, on the tile
views of the released tile, at eight threads; ``make respin-3-1-step`` or ``respin-2-1-step`` with the named
variables rebuilds each in a folder of its own (``RESPIN_3_1_TOP_DIR`` or ``RESPIN_2_1_TOP_DIR``). Hold cells are
the ``hold*`` cells of the routed DEF before the spare stage (``scripts/hold_cells.py``); the tile pins' arrivals and
leads are from the flow's clock report after routing; setup and hold are the flow's own figures after routing. Flat
timing is ``scripts/flat_timing.tcl`` on both levels: where the trial had a sign-off run, on that run's netlists and
parasitics, elsewhere on the layout's own netlist and parasitics (marked *layout*). "Least" is the least time outside
a tile among all tile ports (minimum 0 ps); a miss is a port under it.

Release 3.1, at 833 ps:

.. list-table::
   :header-rows: 1

   * - trial (variables)
     - tile pins at SS, spread; lead at SS and FF
     - hold cells
     - setup, hold
     - flat timing
   * - 1, symmetric tree, outputs 25 ps
     - 292.3 to 294.7 ps, 2.4 ps; 177.3 to 179.6 ps, 75.8 to 76.9 ps
     - 713
     - +39.1, +10.5 ps
     - sign-off parasitics: ``func`` SS passes (least 11.9 ps); ``func`` FF 53 tile inputs under, least -11.7 ps
       (``ld_data``, ``ld_addr`` and other load inputs of tiles 2 to 5); ``shift`` FF one under (-8.4 ps)
   * - 2, rows (``RESPIN_3_1_TILE_CLOCK_TREE=rows``), outputs 25 ps
     - 314.1 to 326.7 ps, 12.6 ps; 182.2 to 194.9 ps, 88.0 to 95.7 ps
     - 565
     - +6.0, +10.9 ps
     - layout: ``func`` FF passes (least 5.7 ps); ``func`` SS 25 tile outputs under, least -20.3 ps
       (``xg_data``); ``shift`` FF passes
   * - 3, rows with row buffers of BUFx8 and more (``RESPIN_3_1_TILE_CLOCK_ROW_SIZES``)
     - 314.9 to 327.5 ps, 12.6 ps
     - 563
     - +2.8, +12.9 ps
     - not run
   * - 4, symmetric tree, tile inputs held by ``set_min_delay`` to the tile's latest register at FF (119.6 ps)
     - 
     - 8,893
     - +11.8, +13.0 ps
     - not run; the minimum delay counted from the launch alone, not from the tile's clock pin, so nearly every
       input was padded; the form was taken out of the flow
   * - 5, symmetric tree of BUFx24 (``RESPIN_3_1_TILE_CLOCK_BUFFER``)
     - 313.4 to 314.2 ps; 182.6 to 183.5 ps, 84.0 to 84.7 ps
     - 1,159
     - +3.8, +12.9 ps
     - not run; the root stayed on the clock port's net
   * - 6, symmetric tree, inputs reserve 20 ps (``RESPIN_3_1_TILE_INPUT_RESERVE=20``), taken
     - 291.8 to 294.4 ps, 2.6 ps; 177.9 to 180.5 ps, 76.1 to 77.4 ps
     - 1,276 (485 on the tile inputs)
     - +38.2, +11.8 ps
     - layout: passes; least 8.8 ps at FF, 9.0 ps at SS
   * - 7, rows, outputs 50 ps (``RESPIN_3_1_TILE_OUTPUT_RESERVE=50``)
     - 314.6 to 327.5 ps, 12.9 ps; 181.4 to 194.2 ps, 88.3 to 95.4 ps
     - 917
     - +2.0, +11.0 ps
     - layout: passes; least 6.3 ps at FF (``func``), 31.1 ps at SS, 11.9 ps in ``shift`` at FF. In the release
       build of 8207911, which took this trial, both sign-off runs passed (top setup +8.6 ps, hold +10.9 ps), and
       flat timing on their parasitics failed one port: tile 7's ``scan_out[0]`` 550.6 ps outside the tile in
       ``func`` at SS, over its 550 ps budget

The symmetric tree's pins arrive within 2.4 ps, but its root stands on the clock port's own net, the highest that the
search reaches, and its three stages of long wires and large buffers scale less between corners than the
registers' tree of about eleven stages: the pins lead the registers by 178 ps at SS, the tile's insertion delay, and
by 76 ps at FF, where the tile's registers are about 107 ps behind its clock pin (the fast view's mean, 107.4 ps).
The tiles' registers thus run about 31 ps behind the top's at FF, and the tile's view, which times an input's hold
against the earliest register that it reaches, leaves the load inputs short of the port budget's minimum, counted from
the mean. The rows form takes each row from the registers' tree (rows 0 and 3 from ``clknet_2_0_0_clk`` as BUFx4f,
rows 1 and 2 from ``clknet_3_0_0_clk`` as BUFx24), so that the pins share its stages and its scaling: the lead at FF
rises to 88 to 95 ps and every input meets its minimum. The row buffers' loads slow the registers' tree by 37 ps at SS
(mean 508.9 ps against 471.9 ps), rows 0 and 3 end about 12 ps ahead of rows 1 and 2 after routing although the fit
left all four within 2 ps at placement, and the outputs of the early rows then need 50 ps at SS in place of 25 ps.
Since the rows move the tiles' registers earlier at SS, the scan output of tile 7, whose path runs from the north
row to the top's ``scan_out[0]`` port with its 450 ps output budget, used 0.6 ps more than its test budget in the
release build. The input reserve of 3.0, at 20 ps, passes flat timing with the symmetric tree, with 485 hold cells
on the tile inputs and 1,276 in all; release 3.1 takes it, since flat timing is a target of the specification and the
hold cell count and the input reserve are not.

Release 2.1, at 1,000 ps:

.. list-table::
   :header-rows: 1

   * - trial (variables)
     - tile pins at SS, spread; lead at SS and FF
     - hold cells
     - setup, hold
     - flat timing
   * - 1, symmetric tree, outputs 25 ps
     - 279.3 to 281.1 ps, 1.7 ps; 169.2 to 171.0 ps, 82.5 to 83.7 ps
     - 749
     - +42.0, +10.8 ps
     - sign-off parasitics: ``func`` SS two tile outputs under, ``xg_data[12]`` of tiles 4 and 5 at -2.8 and
       -3.2 ps; ``func`` FF passes (least 4.0 ps); ``shift`` passes
   * - 2, rows (``RESPIN_2_1_TILE_CLOCK_TREE=rows``), outputs 25 ps
     - 306.2 to 311.4 ps, 5.2 ps; 175.3 to 180.5 ps, 84.9 to 97.3 ps
     - 644
     - +39.9, +13.2 ps
     - sign-off parasitics: ``func`` SS four tile outputs under, ``xg_data[12]`` of tiles 4 to 7, -12.0 to
       -19.5 ps (the check stopped there)
   * - 3, symmetric tree, outputs 30 ps
     - 277.6 to 279.5 ps
     - 802
     - +41.6, +9.9 ps
     - layout: ``func`` SS two under, least -4.6 ps
   * - 4, symmetric tree, outputs 35 ps (``RESPIN_2_1_TILE_OUTPUT_RESERVE=35``), taken
     - 277.6 to 279.4 ps, 1.8 ps; 170.9 to 172.6 ps, 83.5 to 84.6 ps
     - 846
     - +39.9, +9.4 ps
     - layout: passes; least 5.8 ps at FF, 6.8 ps at SS
   * - 5, symmetric tree, outputs 40 ps
     - 277.6 to 279.5 ps
     - 903
     - +43.0, +13.3 ps
     - layout: passes; least 6.4 ps at FF, 19.5 ps at SS
   * - 6, symmetric tree, outputs 45 ps
     - 278.0 to 279.7 ps
     - 945
     - +40.7, +10.3 ps
     - layout: passes; least 6.7 ps at FF, 31.0 ps at SS

At 1.0 GHz the symmetric tree's root stands on ``clknet_0_clk``, one stage into the registers' tree, and its pins lead
by 83 ps at FF against the 2.0 tile's fast mean of 101.6 ps, so that the tile inputs meet their minimum with no
reserve. The outputs that miss at SS are ``xg_data[12]``, whose path to its gather register is the shortest of the
exchange. The rows form gave the fewest hold cells, but its rows again ended apart after routing (5.2 ps), and the
early rows' outputs missed by up to 19.5 ps at SS.

The rows form's fit is made on the placement's estimates; after routing the rows differ by 5 to 13 ps. Fitting
again on the routed wires was not tried.

Hold cells by where they sit
----------------------------

.. The table below is generated by scripts/hold_cells.py (make respin-hold-cells, with each release's top folder
   named on the command line) from the final DEFs, with spares, of the release builds: releases 3.1 and 3.0 from
   that of 8c2be54, releases 2.1 and 2.0 from that of 8207911.

Each hold cell counts under the cells that its chain ends at. *other* are logic gates and repair buffers ahead of
registers.

.. list-table::
   :header-rows: 1

   * - hold cells before
     - release 3.1
     - release 3.0
     - release 2.1
     - release 2.0
   * - gather registers
     - 404
     - 388
     - 540
     - 475
   * - tile inputs
     - 485
     - 463
     - 13
     - 0
   * - ingress
     - 230
     - 109
     - 216
     - 278
   * - other
     - 131
     - 94
     - 22
     - 12
   * - exchange centre
     - 0
     - 30
     - 15
     - 29
   * - register ring
     - 4
     - 2
     - 21
     - 24
   * - reset synchronizers
     - 3
     - 12
     - 3
     - 17
   * - egress
     - 15
     - 3
     - 9
     - 11
   * - sequencer
     - 1
     - 0
     - 7
     - 8
   * - broadcast
     - 3
     - 0
     - 0
     - 1
   * - other+tile inputs
     - 0
     - 2
     - 0
     - 0
   * - all
     - 1,276
     - 1,103
     - 846
     - 855

Release 3.1 takes 485 hold cells on the tiles' inputs for its 20 ps reserve (release 3.0: 463 for 45 ps) and 404
before the gather registers with 25 ps on the outputs (release 3.0: 388 with 60 ps), 1,276 in all, more than the
1,103 of release 3.0. Release 2.1 takes 13 on the inputs with no reserve and 540 before the gather registers with
35 ps, 846 in all against release 2.0's 855. The ingress's 230 and 216 hold the stream inputs to their port budgets.

Whether the result helps release 4.0
------------------------------------

Release 4.0's symmetric tree hangs from ``clknet_0_clk`` and its pins lead by 89.8 to 90.5 ps at FF against the
8-lane tile's 99.2 ps, so its inputs met their minimum with no reserve (least 14.3 ps), as at 2.1. Its 580 hold cells
before the gather registers come from the 25 ps on the outputs and the little common path between the trees. The
rows form would share more of the registers' tree there too, and on these trials gave 23 and 54% fewer hold cells
before the gather registers at 25 ps, but it left the rows 5 to 13 ps apart after routing and the outputs of the
early rows short at SS, which took 50 ps on the outputs at 3.1 and then a tile's scan output over its budget;
without a fit on the routed wires it is not expected to help 4.0. Release 4.0 is not laid out again.

What failed on the way
----------------------

- The rows form's first run stopped at ``ODB-0372``: the row buffers' input nets were still marked don't-touch from
  the symmetric tree. The flow now clears the marks before it moves them.
- The rows form's first fit took the rows one after the other; each later row's buffer loaded the nets that the
  earlier rows read, and row 0 ended 80 ps early. The fit now repeats until a pass leaves every row within 2 ps
  (three passes at most). Two sufficed in the rows trials with all sizes at both grades; with BUFx8 and more (trial
  3) the third pass still left rows 0 and 3 at -6.6 and -6.9 ps.
- The working build's sign-off run of the 3.0 tile had failed only on its record row; the top's level check needs
  the tile's pass, so it was run again (SIGNOFF PASS, 30 checks).
- The first sign-off runs of both new tops passed 30 checks and failed only the record, which has no row for a new
  configuration before ``--record``.
