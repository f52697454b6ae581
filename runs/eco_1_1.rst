Ring write queue ECO (release 1.1)
==================================

The functional ECO of design review row 15 was carried on the released tile. The patch ``eco/1_ring_queue_rtl.patch``
changes three files of the frozen RTL in a copy under ``build/eco``: the tile controller reports, for each ring
memory, whether at least one and at least two requantization words are due (from its command register and the
stages of its compute delay line), and the ring computes ``ld_ready`` from the words each queue holds plus those due,
and sets ``xg_error`` for a dropped load word too. No register is added or removed. Before the patch was written,
the proposed interface rules were given to a reviewer with no part in them, together with the requirements and the
interface, and the faults that the worked cases showed are rows 16 to 21 of the design review.

Layout
------

``make tile-eco-layout`` synthesizes the patched RTL with the release's script, compares it register by register
with the released synthesis (only ``u_ring.ready_q`` and ``u_ring.error_q`` differ), proves the released netlist with
the two new cones copied in equal to the new synthesis, and edits the routed release database: the cones are added,
the dead gates swept, the new cells placed with every other cell locked, the touched nets routed incrementally and
the paths into ``ready_q`` repaired on the cone's own cells. The ``ready_q`` cone reads about 100 register outputs
spread over the controller's delay line, and after routing it missed setup by 68.5 ps.

The first version of the stage repaired the cone only to zero slack, and left it at +4.5 ps in the layout's
extraction and +14.3 ps at sign-off, 17.6 ps below the release. The stage now repairs every changed path to 1 ps
below the released tile's worst setup slack as the layout extracts it, so the ECO leaves the tile's worst path where
it was. Repair then resized 13 of the 173 cone cells and added none. From ``build/c3d_tile_eco/eco.rpt``::

  cells of the copied cones: 173
  cells added by repair: 0
  cells of the cones resized by repair: 13
  cells removed by the sweep: 3
  cells resized: 0
  nets routed after the edit: 290, 117 of them existing nets whose wires were destroyed
  nets routed again after repair: 38
  setup margin of the repair: 28.0 ps

  worst slack in ps, extracted
  corner check    released     routed      final
  slow   setup        29.1      -68.5       28.1
  slow   hold         29.6       29.6       29.6
  fast   setup       223.4      223.4      223.4
  fast   hold          8.5        8.5        8.4

The added cells lie in one band across the controller's delay line (``doc/images/c3d_tile_eco.png``, made by ``make
tile-eco-picture``). The ECO built in the working tree and in a clean clone gave the same ``final.def`` byte for byte, and the
released tile under it is the release's own (its ``final.def`` has the MD5 sum ``8c0fc475...`` of release 1.0).

.. image:: ../doc/images/c3d_tile_eco.png
   :width: 480
   :alt: The tile after the ECO, with the added cells marked in one band right of the middle

Tile bench
----------

The tile bench was rebuilt on the release 1.1 rules by ``eco/2_ring_queue_bench.patch``: its reference takes
``ld_ready`` from the words held and due and ``xg_error`` from dropped load words, its load source and rule checker
keep the 16-edge deadline, cleared edges and consecutive lanes, and ``requant_full`` meets the queues with a source
that keeps the rules. New runs are ``requant_meets_loads`` (row 15: words reaching queues that hold 0 to 3 words,
with and without ``ld_ready``), ``late_beats`` (row 16: the last beat 16 edges after the fall) and ``load_drop``
(row 20: a source that breaks the eight-beat rule on purpose, one ``xg_error`` cycle for one drop and for two drops at
one edge), and ``reset_mid_command`` adds a 21-cycle reset while ``ld_ready`` is 0. In Verilator every run passes on the
patched RTL at 16 and at 8 lanes, and so does every run in the four-state simulator of ``tools/README.rst``
(``tb/run_bench.sh --simulator other --source build/eco --bench tile``, at both lane counts). ``requant_full`` now
loses no load word (release 1.0: one). On the release RTL the same bench fails ``requant_full``, ``requant_meets_loads`` and ``late_beats`` on ``ld_ready`` (``ld_ready 1
after edge 8306, expected 0`` at 16 lanes) and ``load_drop`` on ``xg_error`` (``xg_error 0 after edge 8318, expected
1``); ``frame`` and ``reset_mid_command`` fail on ``ld_ready`` too, and ``queue_full`` passes. Because the release RTL
stops at the first ``ld_ready`` difference, those runs do not reach a lost word there. The model's ten new tests for
rows 15 to 21 were each seen to fail with one of the release 1.0 rules put back in a scratch copy.

The 8-lane runs were first a second tile bench of the sign-off configuration. Its mutant check then failed with no
mutant on (``ld_ready 1 after edge 13313, expected 0`` in ``requant_full``), because that check reads the RTL once,
without a bench's defines (its ``read_slang`` line has no ``C3D_LANES``), so the 8-lane bench met the tile at 16
lanes. The 8-lane runs moved to ``make ci-lanes8``, which builds the patched RTL at 8 lanes, and the sign-off's
mutant check of the tile after the ECO then passed.

Sign-off of the tile after the ECO
----------------------------------

``signoff/c3d_tile_eco.toml`` includes the locked limits of the tile, takes its design, benches and RTL from the
patched copy, and names the released routed tile as the start of its ``[frozen]`` table, which keeps ports, pins, pin
order, outline, placement and clock tree and excepts the three removed gates. Its goals bound what the ECO may
change: at most 200 cells added (the cones are 173), 3 removed, none resized or moved, 320 nets rerouted, and setup
and hold within 5 ps and 3 ps of the release. A first whole run, before the frozen table named the removed gates and
before the tile bench's patch, failed four checks::

  FAIL  frozen       fail placement: 3 changes: _32336_ (removed), _32337_ (removed), _32338_ (removed)
  ERROR coverage     run test=frame of c3d_tile_tb does not pass: ld_ready 0 after edge 8306, expected 1
  ERROR mutants      (the same run)
  ERROR record       runs/signoff.csv has no row for c3d_tile_eco

In the release 1.1 build both runs of the configuration passed::

  SIGNOFF PASS c3d_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS c3d_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      (--release)

The frozen table reported 0 changes to ports, pins, pin order, outline, placement and clock tree, with the three
excepted removals. The whole run caught 29 of 30 mutants over all modules and 18 of 20 in control logic. The release
run, where only the top's bench counts, caught 26 of 30 and 17 of 20, against bars of 26 and 14. Four of its survivors
are the ECO's new logic, which the tile bench catches (*Campbell-C3D verification*, Mutants).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 tile
     - after the ECO
   * - setup slack, func SS
     - +31.9 ps
     - +31.9 ps (the same ``u_psum`` path; the new ``ready_q`` path is next)
   * - hold slack, FF
     - +8.2 ps
     - +8.2 ps
   * - synthesized cells
     - 16,746
     - 16,699
   * - placed cells
     - 19,564
     - 19,734
   * - cell area
     - 3,218.3 um2
     - 3,232.7 um2
   * - cells added, removed, resized, moved
     -
     - 173, 3, 0, 0
   * - nets rerouted
     -
     - 295
   * - IR drop, DRC violations, clock slew at TT
     - 0.39%, 0, 33.4 ps
     - 0.39%, 0, 33.5 ps
   * - mutants, whole run and release run
     - 29 and 18, 28 and 17
     - 29 and 18, 26 and 17

Top
---

The top's RTL is unchanged, and its sign-off configuration reads the patched tile RTL and the tile's views, GDS,
netlist and parasitics after the ECO. The top was laid out again on those views. The first build of it placed its
pins anew, and the pin placer moved 17 of its 23 port groups (bit order along the stream edges, and the north
controls by up to 14.4 um). Since then the top's floorplan draws every pin as the routed top of release 1.0 had it,
from ``flow/c3d_top/pin_places.csv``, written by ``scripts/pin_places.py`` from that layout, and ``make
check-top-pins`` compares the routed top with the file (its self-test moves ``in_last`` by one track and sees the
check fail). In the release 1.1 build the pins match the file exactly.

The top's whole sign-off run on the release 1.1 build passed::

  SIGNOFF PASS c3d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top
   * - setup and hold slack, worst over modes and corners
     - +81.4 ps, +2.6 ps
     - +118.6 ps, +9.0 ps
   * - synthesized and placed cells
     - 6,809, 12,737
     - 6,878, 12,674
   * - cell area
     - 2,028.4 um2
     - 2,028.8 um2
   * - IR drop, clock slew at TT
     - 1.68%, 32.5 ps
     - 1.68%, 33.3 ps
   * - mutants (all, control), coverage (lines, branches)
     - 29 and 17, 100% and 99.2%
     - 29 and 17, 100% and 99.2%
   * - frame time at 16 lanes
     - 16,074 cycles
     - 16,074 cycles

The draw of the top's mutant check now leaves ``c3d_ring.sv:186`` (a requantization word written into entry 2 of a
queue) as a survivor, which ``fullrate`` caught in release 1.0. The ECO keeps load words and requantization words
from meeting in a queue at the top, and the tile bench catches the mutant (*Campbell-C3D verification*, Mutants).

The load-port checker (``make check-load-rule``) ran every run of the top's bench on the patched RTL at 16 and 8
lanes. Every tile kept the source rule, with at most 4 beats after a fall of ``ld_ready`` and the last at the fifth
edge, against limits of 8 beats and 16 edges. The top's bench passed all eleven runs on the patched RTL at 8 lanes
(``workload`` 31,751 cycles) in ``make ci-lanes8``, and at 16 lanes in the four-state simulator as well.

Release 1.1 build
-----------------

One ``make -k signoff`` in a clean clone of commit 63fc401, with ``build/`` empty, built the release tile, the ECO,
the top on the tile after the ECO and every check, and ended with exit 0 after 3,715 s (62 minutes, eight cores, with
the tile's release run beside it for its last 45 minutes). The release tile's ``final.def`` had the MD5 sum of
release 1.0, and the tile after the ECO was the same file as in the working tree. The project's checks on that build::

  FLAT TIMING PASS (func, slow)      worst setup slack 31.9 ps, 1664 tile ports judged
  FLAT TIMING PASS (func, fast)      worst hold slack 8.1 ps, 1664 tile ports judged
  FLAT TIMING PASS (shift, slow)     worst setup slack 860.4 ps
  FLAT TIMING PASS (shift, fast)     worst hold slack 9.6 ps
  SCAN SHIFT PASS: c3d_tile
  SCAN SHIFT PASS: c3d_top           5 chains, 37629 flops
  XCHECK PASS                        RTL, and the synthesized top with the synthesized tile after the ECO
  floorplan check: pass
  top pins: all as released, in build/c3d_top/final.def

The sign-off runs recorded their figures in ``runs/signoff.csv``, whose ``c3d_top`` rows are now those of release 1.1
and which gains the rows of ``c3d_tile_eco``. The release runs followed on the same build from the clone's root, on
cores 8 to 14::

  taskset -c 8-14 signoff run signoff/c3d_tile_eco.toml --release -j 7 --out build/signoff/c3d_tile_eco.release
  taskset -c 8-14 signoff run signoff/c3d_top.toml --release -j 7 --out build/signoff/c3d_top.release

Both ended in a pass::

  SIGNOFF PASS c3d_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS c3d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then built the hand-off views of that build in 475 s, 32 files, and its checks passed: flat timing of
both modes at SS and FF on the handed-off netlists and parasitics (``func`` setup +28.3 ps at SS, hold +8.4 ps at FF),
the keep-out of the top's abstract (``M8 in the keep-out is exactly its 12 strap shapes``, and 17 on M9), and no
check arc at ``rst_n`` or ``cfg_rst_n`` in the three timing views of the top. The generated tables of *Campbell-C3D
integration* came out the same as those committed, the top's pin table included.

An earlier clean build, of commit 334192a, passed both sign-off runs and flat timing, and stopped at the scan shift
of the tile, whose chain list the tile after the ECO only copies from the release in ``make tile-eco-layout``, which
``make signoff`` does not call. The scan shift now asks for that list, and on the same build it then passed. That
build's top had placed its pins anew, which led to the pin file above, so it was not released.

Not checked
-----------

The ECO's own equivalence check against the patched RTL (``make tile-eco-equiv``) was run on the working tree, and
the sign-off's equiv and rtl checks ran on the release build. The mutant check of the sign-off cannot take the tile
bench at 8 lanes, so those runs are the project's own. The load-port checker in the top sees beats while ``ld_ready``
is 0 only in ``fullrate``, and no run of the top resets a tile while such beats are pending.
