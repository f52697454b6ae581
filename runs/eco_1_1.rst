Ring write queue ECO (release 1.1, in progress)
===============================================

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
the slow paths into ``ready_q`` repaired on the cone's own cells. From ``build/c3d_tile_eco/eco.rpt``::

  cells of the copied cones: 173
  cells of the cones resized by repair: 9
  cells removed by the sweep: 3
  nets routed after the edit: 290, 117 of them existing nets whose wires were destroyed
  nets routed again after repair: 28

  worst slack in ps, extracted
  corner check    released     routed      final
  slow   setup        29.1      -68.5        4.5
  slow   hold         29.6       29.6       29.6
  fast   setup       223.4      223.4      223.4
  fast   hold          8.5        8.5        8.4

``make tile-eco-equiv`` proved the routed netlist after the ECO equal to the patched RTL, with scan held off
(``Verdict: EQUIVALENT (exit 0)``). The ``ready_q`` cone reads about 100 register outputs spread over the controller's delay line, and after routing it
missed setup by 68.5 ps, which the cone's own repair brought back to +4.5 ps in the layout's extraction.

Sign-off of the tile after the ECO
----------------------------------

A whole run of ``signoff/c3d_tile_eco.toml`` on that layout (``build/signoff/c3d_tile_eco.try``, eight threads,
before the frozen table named the removed gates and before the tile bench's patch) passed 26 checks, among them
equiv, rtl, routing, drc, lvs, slack, clocks, electrical, ir and gatesim, and failed four::

  FAIL  frozen       fail placement: 3 changes: _32336_ (removed), _32337_ (removed), _32338_ (removed)
  ERROR coverage     run test=frame of c3d_tile_tb does not pass: ld_ready 0 after edge 8306, expected 1
  ERROR mutants      (the same run)
  ERROR record       runs/signoff.csv has no row for c3d_tile_eco

The frozen table now lists the three removed gates with the reason, and ``signoff run signoff/c3d_tile_eco.toml
--only frozen`` then passed (7 of 7 items).

The tile bench was then rebuilt on the release 1.1 rules by ``eco/2_ring_queue_bench.patch``: its reference takes
``ld_ready`` from the words held and due and ``xg_error`` from dropped load words, its load source and rule checker
keep the 16-edge deadline, cleared edges and consecutive lanes, and ``requant_full`` meets the queues with a source
that keeps the rules. New runs are ``requant_meets_loads`` (row 15: words reaching queues that hold 0 to 3 words,
with and without ``ld_ready``), ``late_beats`` (row 16: the last beat 16 edges after the fall) and ``load_drop``
(row 20: a source that breaks the eight-beat rule on purpose, one ``xg_error`` cycle for one drop and for two drops at
one edge), and ``reset_mid_command`` adds a 21-cycle reset while ``ld_ready`` is 0. In Verilator, every run passes on
the patched RTL at 16 and at 8 lanes, and ``requant_full`` now loses no load word (release 1.0: one). On the release
RTL the same bench fails ``requant_full``, ``requant_meets_loads`` and ``late_beats`` on ``ld_ready`` (``ld_ready 1
after edge 8306, expected 0`` at 16 lanes) and ``load_drop`` on ``xg_error`` (``xg_error 0 after edge 8318, expected
1``); ``frame`` and ``reset_mid_command`` fail on ``ld_ready`` too, and ``queue_full`` passes. Because the release RTL
stops at the first ``ld_ready`` difference, those runs do not reach a lost word there. The model's ten new tests for
rows 15 to 21 were each seen to fail with one of the release 1.0 rules put back in a scratch copy.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 tile
     - after the ECO
   * - setup slack, func SS
     - +31.9 ps
     - +14.3 ps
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
   * - IR drop, DRC violations, clock slew
     - 0.39%, 0, 33.4 ps
     - 0.39%, 0, 33.5 ps

Top
---

The top testbench runs ``workload``, ``fullrate``, ``reload`` and ``stalls`` passed on the patched RTL at 16 lanes in
Verilator, and ``workload`` gave ``frame_cycles`` 16,074, the release's figure. At 8 lanes ``workload`` on the patched
RTL gave 31,751, the same as the release RTL gives in CI's 8-lane run. The top was rebuilt through GDS on the
tile's views after the ECO (48 s on three cores), but it was not signed off again, and flat timing, the scan shift and
the four-state checks were not run on that build.

Not done
--------

Release 1.1 is not declared. In CI's function checks of the tile after the ECO, design, bench and coverage pass, and
the mutant check fails before any mutant: with no mutant on, the 8-lane ``requant_full`` run fails on the RTL as that
check reads it (``ld_ready 1 after edge 13313, expected 0``), although the same run passes in Verilator on the RTL and
in the coverage check. The cause is not found, and the check stands in ``signoff/pending``. A clean-clone run of
``.ci/run`` on commit 9d9140d, before the rebuilt bench, passed in 14 minutes 41 seconds. Still to run: the check of the top's load source against the new source rule (the top
bench does not reach inside the design, and where such a check may live is open), the bench in Poppy, the mutant and
coverage figures with the new runs outside CI, the whole sign-off of the tile after the ECO and of the top on it from
one ``make -k signoff``, flat timing, scan shift and four-state checks on that build, the release runs, and ``make
handoff`` from the ECO'd databases.
