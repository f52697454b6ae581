c3d_tile, first route
=====================

The placed tile was taken through the clock tree, global and detailed routing, the repair stage, fill and the GDS
with ``make tile-gds tile-views``, and judged by a whole sign-off run (``make signoff-tile``). Every stage from the
clock tree on times setup and hold at the slow (SS) and fast (FF) corners in one session, with the memories'
typical-only Liberty at both, so every figure of a path through a memory is an estimate.

Stages
------

Cells are standard cells without taps, fillers and memories. Area counts cells, taps and the six memories
(3,371 um2). Setup and hold are the worst over both corners, on estimated wires up to the global route and on
extracted wires after the detailed route. TNS was 0 at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - rows used
     - setup (ps)
     - hold (ps)
     - overflow
     - router violations
   * - detailed placement, memories on the tracks
     - 17,864
     - 6,459
     - 54.6%
     - +0.4
     - +8.2 (ideal clocks)
     -
     -
   * - clock tree and repair
     - 19,084
     - 6,605
     - 55.8%
     - +24.1
     - +7.5
     -
     -
   * - global route and repair
     - 19,564
     - 6,642
     - 56.1%
     - +24.5
     - +9.7
     - 0
     -
   * - detailed route
     - 19,564
     - 6,642
     - 56.1%
     - +29.1
     - +8.5
     - 0
     - 0
   * - sign-off, extracted afresh
     - 19,564
     - 6,642
     - 56.0% (its own count)
     - +31.9 (SS)
     - +8.2 (FF)
     - 0
     - 0

The repair stage found no setup, hold, slew, capacitance or fanout violation on the extracted wires and passed the
routed database on unchanged. Its repair branch was run once on a copy with the test forced. It added hold
buffers, routed the changed nets without a violation and ended at +29.1 ps setup and +10.0 ps hold.

Global routing used 17.5% of the M2 to M6 capacity (M4 25.7%, M6 24.0%) with no overflow anywhere, and the tightest
spot at 94% of what the detailed router can fill, so the detailed route was started at once. Nothing is routed above
M6. The final tile is 115.56 x 104.76 um with 19,564 cells, 5.9% of them SLVT.

Clock tree
----------

The tree of 247 buffers (LVT, up to BUFx12f) drives 4,285 registers and 21 clock gates in 4 to 6 levels. The six
memories were taken off the clock net before the tree was built and then each hung on a buffer of its own beside
its clock pins, fed from the input of the nearest leaf buffer of the ungated tree (3.6 to 22.3 um away). Repair
then added 899 hold buffers behind the tree and 480 on the global routes, most on the scan paths from one flop's
output to the next one's scan input.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean insertion delay, the SDC's driving cell on ``clk`` (sign-off)
     - 175.2 ps
     - 127.8 ps
     - 101.8 ps
   * - mean insertion delay, ``clk`` driven ideally (the views)
     - 149.3 ps
     - 112.3 ps
     - 91.5 ps

The sign-off measured 17.0 ps of skew, port registers within 4.1 ps of the mean arrival, and at most 33.4 ps of
slew at a clock pin at the typical corner. The top's tree must reach the tile's ``clk`` pin earlier than its own
registers by the second row, which the views carry.

Memory pins off the tracks
--------------------------

The floorplan placed the memories on a grid of 0.432 x 2.16 um counted from the core's corner, which lies 12 nm
off the M4 tracks. The first detailed route stopped before routing, because none of the 750 memory pins lay on a
track. Moving each memory up onto the M4 tracks let the router start, but it left several hundred spacing and
end-of-line violations on M4, all beside the supply bars of the partial-sum memories, which lie 24 nm behind their
pins. Where the router ends a wire in a pin depends on where an M3 track crosses it. Trying the crossing at
several places on the mirrored partial-sum memory gave a clean route whenever the track crossed each pin 6 nm from
its west side, in both orientations. The floorplan now moves every memory, by less than a track, onto that place.

.. list-table::
   :header-rows: 1

   * - memory placement
     - router violations at the end
   * - on the core's grid
     - none routed, 750 pins without access
   * - on the M4 tracks
     - 425, at the mirrored partial-sum memory
   * - M3 track at the centre of each pin
     - 580, at both partial-sum memories
   * - M3 track 6 nm from the memory's edge
     - 101, at the mirrored partial-sum memory
   * - M3 track 6 nm from each pin's west side
     - 0

The move changed the placement, whose setup slack went from +11.5 ps to +0.4 ps. The clock tree's repair won it
back.

Sign-off
--------

The whole run found one failure, an input that the tile does not read::

  FAIL  structure    5 of 6 items passed, 28 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  SIGNOFF FAIL c3d_tile (not signed off): 26 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile has no synchronizer, so ``test_mode`` reaches nothing inside it. The configuration then listed the port as
allowed with that reason, and a second whole run on the same files passed every check::

  PASS  structure    7 of 7 items passed, 29 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS c3d_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The layout and timing checks passed in both runs::

  PASS  routing      6 of 6 items passed, 96 s
  PASS  lvs          7 of 7 items passed, 88 s
  PASS  drc          3 of 3 items passed, 591 s
          note: the deck ran on 36 of the die's 132 windows; --seed draws others
          note: 13222 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 53 s
  PASS  clocks       10 of 10 items passed, 128 s
  PASS  electrical   13 of 13 items passed, 52 s
  PASS  ir           2 of 2 items passed, 703 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS, TT, FF
     - +31.9, +229.4, +304.7 ps
   * - hold slack, ``func`` and ``shift`` at SS, TT, FF
     - +29.0, +16.7, +8.2 ps
   * - power on the bench's workload, memories at 2.5 mW each
     - 45.8 mW (estimate)
   * - static drop, fed over the M6 straps
     - 2.7 mV, 0.39% (estimate)
   * - wire length, vias
     - 115,733 um, 159,940
   * - DRC markers outside the stock classes, router violations
     - 0, 0

Open
----

From a clean checkout on 8 threads, synthesis took 3 s, the floorplan, global placement and equivalence proof 11
s, detailed placement 3 s, the clock tree 12 s, the global route 5 s, the detailed route 17 s, the repair stage
2 s, fill and the GDS 9 s and the three views 8 s. A whole sign-off run took 13 minutes on a quiet machine and 20
beside other runs. The rebuild gave the same DEF at every stage, the same views and, with the stream written
without time stamps, the same GDS.

The hold slack at FF is 8.2 ps, and flat timing across both levels has been seen to read hold inside a block a few
picoseconds worse than the block alone, so the top's flat run decides whether it holds. The DRC deck ran on 36 of
132 windows. The memories have no layout and are checked as black boxes by their LEF pins.
