Power recovery, release 2.0
===========================

Release 2.0 recovers the power that release 1.2 spent on clock edges that did no work. *Campbell-C3D plan*, section
Power, gives the analysis, the levers with their estimates and the specification of the new gates. Every macro clock
now passes a clock gate enabled by its access, and each tile's clock passes a root gate that closes 64 cycles after
the tile's last command, load beat or reset cycle. Both levels were laid out anew from the RTL of release 2.0 on the
floorplans, pins and scripts of release 1.0, with a clock tree that groups more sinks under each leaf buffer in the
tile and a threshold voltage recovery stage at both levels, and got their spares again.

All power figures below are the sign-off's power check at the typical corner. The workload run is the top bench's
``+test=workload`` (3,370 to 67,049 ns). The idle run is the idle bench's ``+test=idle``, whose quiet window
(``idle_from_ns`` 19,645 to ``idle_to_ns`` 29,645 ns) the idle configurations read. Release 1.2's figures were taken
again with the same sign-off (1.6d) on the release 1.2 layouts, by ``make power-1-2``, and equal those of its release
build. The tile counts 2.5 mW for each of its six SRAM macros on top of the macros' own Liberty power (15 mW, the SRAM
estimate), and the top counts each tile at its own run.

Where the power went in release 1.2
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure, mW
     - tile, workload
     - tile, idle
     - top, workload
     - top, idle
   * - ``power_mw``
     - 45.809
     - 42.321
     - 370.834
     - 339.717
   * - internal
     - 27.122
     - 25.402
     - 2.637
     - 0.700
   * - switching
     - 2.897
     - 1.125
     - 1.713
     - 0.433
   * - leakage
     - 0.791
     - 0.794
     - 0.011
     - 0.013
   * - clock
     - 1.946
     - 1.784
     - 1.275
     - 0.842
   * - sequential
     - 4.608
     - 3.228
     - 1.780
     - 0.294
   * - combinational
     - 1.946
     - 0.016
     - 1.306
     - 0.010
   * - macro
     - 37.309
     - 37.293
     - 366.472
     - 338.570
   * - energy, nJ (workload 68,618 ns, idle window 10,000 ns)
     - 3,143
     - 423
     - 25,446
     - 3,397

At the top, the internal, switching and leakage rows are the top's own cells. The tiles stand in ``macro``.

``scripts/power_report.py`` splits the tile's 30.81 mW (its power less the SRAM estimate) by unit. The six macros'
clock pins draw 22.31 mW of it, 1.345 pJ an edge whatever the macro does, and draw the same 22.3 mW while idle, when
no macro is accessed. The rest on the workload: MAC array 5.04, clock tree 1.90, tile control 0.51, partial sums 0.46,
requantizer 0.38, ring 0.16 and weight buffer 0.04 mW. While idle, the clock tree still draws 1.76 mW, the MAC array's
ungated flops 2.53 mW and the tile control 0.43 mW. Of the tile's 4,313 flops, 1,638 sit behind one of 21 clock
gates; the gates of the MAC array's capture and operand registers are open in 91% of the workload's cycles, the rest
in under 4%. The tree has 253 LVT buffers (160 BUFx12f, 38 BUFx8, 55 BUFx4, 54 um2), four to six cells from the port
to a sink. At the top the tiles draw 366.47 of 370.83 mW. The top's own 4.36 mW are the exchange (2.27 mW), its clock
tree (1.12 mW, 295 RVT buffers, 5 to 11 levels), the egress (0.51 mW), the sequencer (0.28 mW), the ingress and the
register ring.

Levers, estimated and measured
------------------------------

The first build of release 2.0 had both gates but neither the recovery stage nor the new tree. Each later change was
measured on the tile's workload run with the same sign-off, the gates' effect at the top and while idle on the final
build.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate (plan)
     - measured
   * - access gate on every macro clock
     - tile workload -10.4 mW, idle -22.3 mW
     - macros' own power on the workload 22.31 to 11.96 mW, -10.35 mW (ring macros 5.64 to 1.98, weight 5.64 to
       0.32, partial sums 11.02 to 9.66); idle 22.31 to 0.77 mW, their leakage alone
   * - root gate of each tile
     - tile workload under 0.1 mW, idle about 4 mW
     - idle: clock tree 1.76 to 0.03 mW, the units' flops and logic 3.26 to 0.02 mW; workload: the gate is open in 94.9%
       of the window, the tile sleeping in the gaps between frames, and the gate, its counter and the buffers ahead of
       it draw 0.01 mW
   * - both gates together, first build
     - tile workload 30.8 to about 20.4 mW
     - tile workload 45.81 to 35.23 mW, 30.81 to 20.23 mW less the estimate (-34.3%)
   * - threshold voltage recovery after routing, 40 ps of setup margin
     - under 0.1 mW
     - tile: 1,150 of 1,346 SLVT cells to LVT and 1,219 LVT to RVT, leakage 0.7957 to 0.7818 mW and power 35.23 to
       35.18 mW, setup at the flow's extraction 32.5 to 32.4 ps; top: 1,549 cells, leakage of its own cells 0.0112 to
       0.0065 mW
   * - clock tree for power: up to 48 sinks within 50 um under a leaf buffer
     - 0.2 to 0.4 mW of the tile's clock power
     - 250 to 175 buffers, clock power 1.834 to 1.777 mW, power 35.18 to 35.13 mW, skew at the tree 8.6 to 15.3 ps,
       setup at the flow 32.4 to 27.3 ps and hold 8.9 to 11.1 ps
   * - the same tree with RVT buffers
     - (tried)
     - 316 buffers, clock power at the tree +12% and insertion delay 279 ps against 201 ps: not taken
   * - up to 64 sinks within 70 um
     - (tried)
     - 241 buffers, clock power at the tree -3% against -7% with 48 sinks, insertion 223 ps: not taken
   * - finer gating of the MAC array and command pipeline
     - under 0.2 mW
     - not built: their enables are high in every cycle of a frame, and while idle the root gate stops them
   * - holding the broadcast bus
     - about 0.1 mW at the top
     - not built: R2 to R4 are gated between frames, and within a pass every cycle sends a new pixel

The estimate for the access gates held to 0.05 mW. The root gate's idle gain, 5.0 mW, was larger than the estimate of
about 4 mW, mostly because the MAC array's ungated flops draw 2.5 mW of clock-pin power while idle. On the workload
the estimate took every tile as busy throughout, but the tiles sleep in 5.1% of the window, between frames, which
saves about that share of the clock tree's and the flops' power. The tree comparisons at the tree stage are the flow's
own power report at the slow corner with the tree's nets toggling; the routed figures are the sign-off's.

Before and after
----------------

Release 2.0's figures are from the sign-off runs of the build of commit 83283ed (``make -k signoff`` from a clean
checkout), the same command as release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.2
     - tile 2.0
     - top 1.2
     - top 2.0
   * - workload power, mW (target at the top: 6% below 1.2)
     - 45.809
     - 35.128
     - 370.834
     - 285.27 (-23.1%)
   * - workload power less the SRAM estimate, mW (target in the tile: 10% below 1.2)
     - 30.809
     - 20.128 (-34.7%)
     - 250.834
     - 165.273
   * - workload power less all macro power, mW
     - 8.500
     - 8.166 (-3.9%)
     - 4.362
     - 4.247
   * - energy on the workload run, nJ
     - 3,143
     - 2,410
     - 25,446
     - 19,575
   * - leakage, mW (top: its own cells)
     - 0.791
     - 0.782
     - 0.0115
     - 0.0065
   * - clock power, mW
     - 1.946
     - 1.777
     - 1.275
     - 1.171
   * - idle power, mW
     - 42.321
     - 15.826
     - 339.717
     - 127.645
   * - idle power less the SRAM estimate and leakage, mW (target 75% below 1.2)
     - 26.527
     - 0.042 (-99.8%)
     - 219.704, tiles' leakage in
     - 7.638 (-96.5%), tiles' leakage in
   * - setup, SS, ps
     - +31.9
     - +33.7
     - +118.6
     - +47.4
   * - hold, FF, ps
     - +8.2
     - +10.4
     - +9.0
     - +12.3
   * - static drop, % of the supply
     - 0.385
     - 0.352
     - 1.678
     - 1.29
   * - placed cells, with spares
     - 20,126
     - 20,117
     - 12,944
     - 12,887
   * - cell area, um2
     - 3,271.9
     - 3,270.5
     - 2,059
     - 2,058
   * - SLVT share of the cells
     - 5.8%
     - 1.9%
     - 3.1%
     - 1.3%
   * - frame time, cycles
     - 16,074
     - 16,074
     - 16,074
     - 16,074

The top's idle figure keeps the tiles' leakage (6.35 mW in release 1.2, 6.27 mW in 2.0) on both sides. Without it, it
falls from 213.35 to 1.36 mW. The power less all macro power, the literal reading of the tile's target, fell by 3.9%
only. The target's stated base of 30.81 mW is the power less the SRAM estimate, which the goal follows, and the
macros' own Liberty power, which the access gates cut, is the part that the workload wasted.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - 1.2
     - 2.0
   * - tile: buffers (LVT BUFx12f, BUFx8, BUFx4), area
     - 253 (160, 38, 55), 54.3 um2
     - 175 (157, 11, 7), 43.8 um2
   * - tile: clock gates
     - 21
     - 30 (the root gate and eight macro gates added)
   * - tile: cells from the port to a sink
     - 4 to 6
     - 6 to 7
   * - tile: insertion delay at the tree, SS; skew at the tree
     - 191.5 ps mean; 11.9 ps
     - 201.4 ps mean; 15.3 ps
   * - tile: sign-off clock latency, skew and power (workload)
     - 175.9 ps, 17.0 ps, 1.946 mW
     - 190.5 ps, 19.4 ps, 1.777 mW
   * - top: register tree buffers, latency spread at the tree
     - 285, 253.9 to 442.3 ps
     - 224, 252.6 to 459.8 ps
   * - top: clock power (workload, idle)
     - 1.275, 0.842 mW
     - 1.171, 0.743 mW

The root gate adds one cell ahead of the tile's tree, and the larger clusters take one level more but fewer buffers,
so the tile's insertion delay rose by 10 ps at the tree stage and by 14.6 ps in the sign-off's figure. The top's tree
reaches the tiles' clock pins by their new views.

Layouts
-------

.. image:: ../doc/images/c3d_tile_2_0.png
   :width: 480
   :alt: The routed tile of release 2.0 with its six macros, on the floorplan of release 1.0

.. image:: ../doc/images/c3d_top_2_0.png
   :width: 300
   :alt: The routed top of release 2.0, eight tiles around the spine

The tile's 28 spare islands stand on the same 22 um grid as in 1.2 (392 cells, every free site within 20 um of each
kind, 14 nets rerouted). The top has 24 islands, six more than 1.2, at the die-edge ends of the channels and beside
the keep-out: its cells now lie within 57.2 um of a spare of every kind, against 115.2 um in 1.2, and 95% within
28.7 um.

Release build
-------------

``make -k signoff`` in a clean clone of commit 83283ed, with its build folder empty, exited 0 after 60 minutes on
eight cores. From its log::

  GOAL PASS idle_power_less_estimate_and_leakage_mw = 0.0415, at most 6.63
  SIGNOFF PASS c3d_tile_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  GOAL PASS idle_power_less_estimate_and_leakage_mw = 7.6379, at most 54.93
  SIGNOFF PASS c3d_top_2_0: 30 passed; not applicable: antenna, rebuilt, faults, record
  FLAT TIMING PASS (func, fast)
  FLAT TIMING PASS (func, slow)
  FLAT TIMING PASS (shift, fast)
  FLAT TIMING PASS (shift, slow)
  SCAN SHIFT PASS: c3d_tile
  SCAN SHIFT PASS: c3d_top
  XCHECK PASS
  XCHECK PASS
  floorplan check: pass
  top pins: all as released, in build/c3d_top_2_0/final.def

Flat timing judged all 1,664 tile port budgets in ``func``, with setup +33.7 ps at SS and hold +10.4 ps at FF, against
+31.9 ps and +8.1 ps in release 1.2; ``shift`` met with setup +851.9 ps and hold +12.3 ps. The scan shift passed
through the tile's four chains of 1,073 flops and the top's five chains, the longest of 9,392 flops, with the spare
flops off every chain.

On the same build, ``signoff run --release`` passed for the tile (``SIGNOFF PASS c3d_tile_2_0: 30 passed``, 19
minutes) and the top (``SIGNOFF PASS c3d_top_2_0: 31 passed``, 37 minutes), and ``make handoff-2-0`` passed
(``handoff: 33 files in build/handoff``, 6 minutes), its keep-out check and its list of 752 spare and tie cells
included. ``.ci/run`` in a clean clone of d9553ba, whose build inputs are those of 83283ed, passed in 24 minutes
beside the top's release run.

What failed on the way
----------------------

- The first top power run on the tile's power-only report counted the tiles at nothing ("the power of c3d_tile is
  only what Liberty and power.macro_mw state"): the sign-off takes a hardened block's power from its own run only
  where that run passed in full. The top's idle configuration now counts each tile at its idle run through an
  included file that ``scripts/idle_macro.py`` writes from the tile's idle report.
- The idle configurations' goals first ran with the sign-off's goal check, which also judges the limits' frame time
  and die area goals and failed on them in a power-only run. ``scripts/check_goals.py`` judges the idle goals, and
  fails on the idle run of release 1.2 (``make idle-goals-selftest``).
- The first build of release 2.0 leaked 0.7957 mW in the tile against 0.7908 mW in 1.2: the new gates were sized up
  to SLVT ICGx8 and repair left 7.0% SLVT cells. The recovery stage took it to 0.7818 mW.
- The first clean build, of commit 20c7fce, passed the sign-off of both levels and their idle runs, and failed one
  check of its own: in flat timing of shift mode at FF the entry of scan chain 0 into tile 0 reached the tile's first
  cells 9.8 ps earlier than the tile's input budget allows (``outside_min`` -9.8 ps against a reference of 267.8 ps,
  where release 1.2 had +14.1 ps against 239.5 ps). The root gate and the deeper tree clock the tile's registers
  about 28 ps later, and the one buffer on each chain entry no longer covered it. Each entry now has three buffers
  in a row (``TOP_SCAN_ENTRY_BUFFERS``), which gave +8.4 to +9.8 ps on the four chains in the release build,
  made again from commit 83283ed. A build of 1916008 before it was stopped in its first step, since its idle runs
  still used the sign-off's goal check.
- Two configurations of the idle runs were first written without their files table, and ``make power-1-2`` first
  named its layouts by variables that were not yet set. Both stopped at once.
- The mutant draws leave survivors in the root gate's enable (``ld_valid`` or the reset terms held at 1, ``ld_valid``
  inverted in the counter's reload), which keep the gate open and change only power. ``make gate-check`` fails on
  each of them (*Campbell-C3D verification*, section Clock gate check); the sign-off's draw still counts them.

Not checked: glitch power, which the sign-off's zero-delay activity leaves out; the macros' power beyond their
Liberty views and the 2.5 mW estimate; the idle bench at 8 lanes in the sign-off (its runs pass at 8 lanes in
``make idle-bench-lanes8``, outside CI).
