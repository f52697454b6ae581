Spare cells, release 1.2
========================

Release 1.2 adds spare cells to the routed layouts of release 1.1, so that a later fix can be made in metal alone,
and keeps every cell and pin of 1.1 where it was, and every wire but a few that the router moved aside. *Campbell-C3D plan*, section Spare cells, gives the mix, the
amount and the grid. The tile and the top each get a scripted stage that starts from the routed database of 1.1,
takes the fillers out, places each island's cells around its point with every other cell locked, ties their inputs,
routes the tie nets incrementally and fills again. The top is not laid out again. Its stage reads the routed top of
1.1 from its DEF on the abstract and timing views of the tile with spares.

Tile
----

``scripts/spares.py plan`` put a 22 um grid over the free sites of the routed 1.1 tile. Points on the macros moved to
the nearest sites with room, and the holes that the grid left, such as the rows between the two weight macros, got
islands of their own. That gave 28 islands. From ``build/c3d_tile_spare/spares.rpt``::

  spare and tie cells: 392 in 28 islands

  worst slack in ps, extracted
  corner check    released     spares
  slow   setup        28.1       28.1
  slow   hold         29.6       29.6
  fast   setup       223.4      223.4
  fast   hold          8.4        8.4
  layout changes, build/c3d_tile_eco/final.def to build/c3d_tile_spare/final.def:
    cells added: 392
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets added: 28
    nets removed: 0
    nets rerouted: 18

  inv      farthest free site   15.5 um away, at (44.60, 0.54), 95% within 12.2 um
  aoi21    farthest free site   16.3 um away, at (45.74, 68.04), 95% within 12.4 um
  sdff     farthest free site   15.8 um away, at (88.24, 89.10), 95% within 12.2 um
  270991 free sites, every kind within 16.3 um of each

Every free site of the core lies within 16.3 um of a spare of every kind, against the plan's 20 um. The legalizer
moved one spare, ``spare_i07_sdff_1``, 4.2 um from its island's point, since the rows next to it were full. The 18
rerouted nets are neighbours whose wires the router moved aside to reach the new pins. The abstract of the tile with
spares is identical to that of 1.1, and no value in the tables of its timing views differs from 1.1's by more than
0.65 of its unit, ps or fF, at SS (0.43 at TT, 0.30 at FF).

.. image:: ../doc/images/c3d_tile_spares.png
   :width: 480
   :alt: The tile with its 28 islands of spare cells marked, spread over every row area between the macros

Top
---

The top's 18 islands stand at the plan's points, 14 in the spine and 4 in the middle channel. ``spare_i16_sdff_1``
moved 3.7 um. From ``build/c3d_top_spare/spares.rpt``::

  spare and tie cells: 270 in 18 islands

  worst slack in ps, extracted
  corner check    released     spares
  slow   setup       104.6      104.6
  slow   hold         29.8       29.8
  fast   setup       315.7      315.7
  fast   hold         11.2       11.2
    cells added: 270
    cells moved: 0
    nets added: 18
    nets rerouted: 5

Of the top's own cells, 95% lie within 29 um of a spare of every kind. The farthest, port buffers at the west edge
of a channel, lie 115 um from one. No spare lies in the PLL keep-out (checked by ``scripts/spares.py check
--keepout``). The top's clock report (arrivals at its registers and at each tile's clock pin, and skew) is identical to
that of 1.1.

.. image:: ../doc/images/c3d_top_spares.png
   :width: 300
   :alt: The top with its 18 islands of spare cells marked, two columns in the spine and four in the middle channel

Checks of the spare cells
-------------------------

``scripts/spares.py check``, run by each stage, fails if a spare is not FIXED, if a kind of the mix is missing, if
a spare lies in the keep-out, or, in the tile, if a free site lies beyond 20 um of a kind. ``make
spares-check-selftest`` runs it on a copy of the tile without island ``i11`` and with one spare movable, and on a copy
of the top with a spare moved into the keep-out, and expects each fault named. It did so: the free site at (0.65,
57.0) um then lay 28.9 to 30.3 um from each kind.

The project's scan shift check reported every spare scan flop as a scan flop on no chain, and failed. It now takes
name patterns of flops that must stay off every chain (``--off-chain 'spare_*'``), reports how many it found (28 in
the tile, 242 in the top with its tiles), and still fails on any other flop left off a chain or a spare put on one.

The four-state check of the netlists reads the synthesized netlists of both levels, which are those of release 1.1,
so it does not see the spares. Their function is left to ``equiv`` and ``rtl``, which compare the final netlists with
spares, and to the sign-off's gate-level simulation.

Flat timing reads 3,164 more unannotated drivers than in 1.1 (4,121 against 957). These are the open outputs of the
8 x 364 spares of the tiles and the 252 of the top, which drive no net.

Trial fix in metal alone
------------------------

The trial holds ``xg_error`` for a second cycle: a new register ``error_hold_q`` loads ``error_q`` under the same
synchronous reset, and ``xg_error`` becomes ``error_q | error_hold_q`` (``eco/trial/1_error_hold_rtl.patch``, whose
first lines say that it is a trial and never shipped). ``make trial-layout`` synthesizes the trial's RTL from the
spare kinds alone, compares it with the netlist of release 1.2 and finds one changed point, the port ``xg_error``,
and one new register. Their cones are two gates on three leaves and the register, and the netlist of 1.2 with them
copied in compares equal to the new one. ``scripts/spare_fix.py map`` gives each cone cell the nearest free spare of
its kind to the pins that it connects to. From ``build/c3d_tile_trial/spares.txt``::

  spare_fix: 1 new registers, 1 changed inputs and ports, 2 gates on 3 leaves; 3 spares within 20 um
    spare                    cell                       x_um     y_um  stands for                          um
    spare_i15_nand2_1        NAND2x1_ASAP7_75t_R      113.51    55.48  _30541_                            8.2
    spare_i15_sdff_1         SDFHx1_ASAP7_75t_R       114.08    56.02  u_ring.error_hold_q$_DFF_P_        0.9
    spare_i15_nor2_2         NOR2x1_ASAP7_75t_R       113.83    55.48  _54860_                            2.7
    clock of spare_i15_sdff_1 from clknet_leaf_81_clk, the leaf net of u_ring.error_q$_DFF_P_, 3.3 um from its pin
    port/xg_error moves onto its cone at output1312/A

``flow/c3d_tile_trial/trial.tcl`` takes the three spares off their tie net, connects the cone, moves the input of the
``xg_error`` output buffer onto the new NAND gate, and routes the changed nets on M2 to M6. The old inverter that
drove the buffer stays in place, unloaded. Synthesis cannot map a register onto the scan flop, so a plain flop of the
same output stands for it in the cones, and the spare scan flop takes its place with scan enable and scan input held
low. The trial's flop belongs to no chain. From ``build/c3d_tile_trial/trial.rpt``::

  cells added: 0    cells removed: 0    cells resized: 0    cells moved: 0
  nets added: 3     nets rerouted: 5    fillers: 138523 before, 138523 after
  wires changed on 8 nets, segments and vias added or removed by metal layer:
    M1: 62   M2: 314   M3: 272   M4: 99   M5: 35   M6: 3
    supply wires changed: no

  worst slack in ps, extracted                worst slack in ps to xg_error, extracted
  corner check      spares      trial         corner check      spares      trial
  slow   setup        28.1       28.1         slow   setup       250.5      205.9
  slow   hold         29.6       29.6         slow   hold         96.8       93.9
  fast   setup       223.4      223.4         fast   setup       335.7      314.7
  fast   hold          8.4        8.4         fast   hold         43.3       43.8

The longer path through island ``i15`` costs 45 ps of setup to ``xg_error`` at SS, far from the tile's worst path.
The router wrote 0.5 um of the clock leaf's wire as a taper at the new pin (DRT-9919), and the sign-off's routing
check passed on it.

``make trial-bench`` runs the tile bench's new ``error_hold`` run on the RTL of release 1.2, where it fails as it
must ("xg_error fell after edge 1983, held for 1 cycle(s) after a drop"), and every tile run of the trial's
configuration on the trial's RTL, where all ten pass. ``make trial-reach-selftest`` marks the four NAND2 spares
within 20 um of the first cell's pins as taken by an earlier fix (``flow/c3d_tile_trial/taken.txt``) and expects the
mapping to stop. It did::

  spare_fix: no free nand2 spare (NAND2x1_ASAP7_75t_R) within the reach of 20 um of (113.46, 47.25) um, the pins of
  _30541_; the nearest free one, spare_i06_nand2_2, lies 25.5 um away

The trial's sign-off (``signoff/c3d_tile_trial.toml``) keeps ``base_layers``, ports, pins, pin order and outline
against the tile with spares, and compares the layout with the trial's RTL. Its development run passed every check
but ``record``, since ``runs/signoff.csv`` then had no row for it: ``frozen`` with no cell changed, ``equiv`` and
``rtl`` with 4,286 registers, 8 nets rerouted, setup +31.9 ps and hold +8.2 ps, and 29 of 30 and 18 of 20 mutants,
``error_hold`` catching two of them. The trial is in no hand-off view.

Sign-off of the development build
---------------------------------

Both levels were signed off on the working tree's build before the release build. The tile's first run failed its
``nets_rerouted`` goal (46 against a bound of 36), since the sign-off counts the 28 new tie nets with the 18 moved
ones, and counted 364 added cells where the goal had allowed for 392, since it does not count tie cells. The goals
were bounded again from what the sign-off counts (364 and 252 spares, tie nets plus twice the nets moved aside), and
the second run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - cells added, removed, resized, moved
     - (the ECO: 173, 3, 0, 0)
     - 364, 0, 0, 0
     -
     - 252, 0, 0, 0
   * - nets rerouted
     - (the ECO: 295)
     - 46
     -
     - 23
   * - placed cells
     - 19,734
     - 20,126
     - 12,674
     - 12,944
   * - setup at SS, hold at FF
     - +31.9 ps, +8.2 ps
     - +31.9 ps, +8.2 ps
     - +118.6 ps, +9.0 ps
     - +118.6 ps, +9.0 ps
   * - static drop
     - 0.385%
     - 0.385%
     - 1.678%
     - 1.678%
   * - power of the workload run
     - 45.809 mW
     - 45.809 mW
     - 370.832 mW
     - 370.834 mW
   * - leakage
     - 0.7907 mW
     - 0.7908 mW
     -
     -

The top passes its ``frozen`` table against the routed top of 1.1 (ports, pins, pin order, outline, placement and
clock tree, with ``spare_*`` excepted), and the tile against the tile of 1.1. The tile's ``clock_tree`` item noted
28 changes that the exception allows, the spare flops' clock pins on their tie nets.

Release build
-------------

``make -k signoff`` in a clean clone of commit 2bc23cf, on eight cores with the CI run of the same commit beside it
for 35 of its minutes, exited 0 after 68 minutes. It built the released tile, the ECO and the top of release 1.1, whose
``final.def`` files carry the MD5 sums of release 1.1's (``b40c55ae...`` for the tile after the ECO, ``7676c753...``
for the top), then both spare stages and the trial, each ``final.def`` identical to the working tree's. Every
sign-off run passed and recorded its figures:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - cells added, moved, resized
     - nets rerouted
     - setup at SS, hold at FF
     - static drop
     - power
   * - ``c3d_tile_spare``
     - PASS, 29 checks
     - 364, 0, 0
     - 46
     - +31.9 ps, +8.2 ps
     - 0.385%
     - 45.809 mW
   * - ``c3d_top_spare``
     - PASS, 30 checks
     - 252, 0, 0
     - 23
     - +118.6 ps, +9.0 ps
     - 1.678%
     - 370.834 mW
   * - ``c3d_tile_trial``
     - PASS, 29 checks
     - 0, 0, 0
     - 8
     - +31.9 ps, +8.2 ps
     - 0.385%
     - 45.810 mW

The project's checks on the same build::

  FLAT TIMING PASS (func, slow)      worst setup slack 31.9 ps, 1664 tile ports judged
  FLAT TIMING PASS (func, fast)      worst hold slack 8.1 ps, 1664 tile ports judged
  FLAT TIMING PASS (shift, slow)     worst setup slack 860.4 ps, 93 tile ports judged
  FLAT TIMING PASS (shift, fast)     worst hold slack 9.6 ps, 93 tile ports judged
  netlist: 28 spare scan flops off every chain, as spare_* allows
  SCAN SHIFT PASS: c3d_tile          4 chains, 4285 flops
  netlist: 242 spare scan flops off every chain, as spare_* allows
  SCAN SHIFT PASS: c3d_top           5 chains, 37629 flops
  XCHECK PASS                        RTL, and the synthesized netlists
  floorplan check: pass
  top pins: all as released, in build/c3d_top_spare/final.def

The top's clock report in that build is identical to release 1.1's, so the ``clk`` insertion delays and the
``cfg_clk`` arrival of *Campbell-C3D integration* stand for release 1.2.

Release runs and hand-off
-------------------------

On the same build, ``signoff run --release`` passed on both levels: ``c3d_tile_spare`` with 30 checks in 24 minutes
and ``c3d_top_spare`` with 31 in 37, side by side. As in release 1.1, the tile's release run counts the top's bench
alone and caught 26 of 30 mutants and 17 of 20 in control logic. ``make handoff`` then passed with 33 files, one
more than in 1.1, the list of spares ``spares.csv`` with 662 rows (392 of the tile and 270 of the top). Its flat
timing of the handed-off netlists and SPEF gave setup +28.3 ps at SS and hold +8.4 ps at FF in ``func``, as in 1.1,
with all 1,664 tile port budgets held. Of the generated tables, only the first line of ``doc/tables/floorplan.rst``
changed, which now names the top with spares as its source.

What failed on the way
----------------------

- The tile's first sign-off run of the working tree, on the goals for nets rerouted and cells added (see above).
- The project's scan shift check, on the spare flops, until it took the names of the flops that stay off the chains.
- The first clean CI run of the working tree, which found no rule for the routed top's DEF that the top's spare stage
  reads: earlier builds had made it as a side file of the top's database. The rule was added after commit 2bc23cf
  and changes no output of the build.

CI
--

``.ci/run`` in a clean clone, with an empty home folder, passed in 31 minutes on commit 452751c, which has the rule, with
the sign-off's checks of the tile's two configurations first and of the top's after them. Run side by side on
every core, with the simulations two at a time beside the layout steps, it passed in 22 minutes in a clean clone of
c26ae97, with nothing else on the machine.

