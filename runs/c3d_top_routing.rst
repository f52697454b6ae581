c3d_top, clock tree to GDS
==========================

The top was taken from placement through scan stitching, clock trees, global and detailed routing, fill and the
GDS with ``make top-gds CPUS=7-14``, against the routed tile's views (``build/c3d_tile/views``) and with the tile's
GDS merged. Timing is at SS with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty, and hold also at FF. Paths
that pass through a tile rest on its views, whose memory paths use the typical-only memory models, so they are
estimates.

Stages
------

Every stage after placement reads the three corners at once and repairs setup and hold together. The whole
flow from the floorplan to the GDS takes about a minute on eight cores: clock trees 10 s, global route and
repair 7 s, detailed route 4 s, fill and extraction 3 s, GDS merge 6 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - cells
     - cell area (um2)
   * - detailed placement, ideal clocks
     - 76.1
     - 0
     - 17.4
     - 9,539
     - 1,904
   * - clock trees and repair
     - 146.1
     - 0
     - 7.2
     - 10,924
     - 2,032
   * - global route, before repair
     - 126.9
     - 0
     - -5.4
     - 10,924
     - 2,032
   * - global route, after repair
     - 45.4
     - 0
     - 10.0
     - 14,063
     - 2,277
   * - detailed route, extracted
     - 103.7
     - 0
     - 8.1
     - 14,063
     - 2,277

Global routing on M2 to M7 ended without overflow. Nine gcell edges lie over the capacity left by the 25% layer
adjustment, each with free tracks; the fullest place is the east edge of the spine at the output stream, at 89%
of what detailed routing can fill. M7 carries 2.2% of its tracks. Detailed routing started from 617 violations
and ended with none after six iterations. No signal wire lies on M8 or M9. Of the 4,520 cells added after
placement, 2,570 are hold buffers, most of them on the scan inputs of the egress FIFO, whose entries sit behind
their own clock gates. The repair stage on the extracted wires found setup, hold and the limits met and passed
the routed top through unchanged.

Clock trees
-----------

Each tile view carries its insertion delay as ``max_clock_tree_path`` (174 ps at SS, 130 ps at TT, 105 ps at FF
for a fast clock edge), and the tree builder lets each tile's clock pin lead the top's registers by it. On the
extracted top:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ps)
     - spread (ps)
     - tile clock pins ahead of the mean (ps)
     - tile view insertion (ps)
   * - SS
     - 405.8
     - 396.3 to 414.9
     - 155.5 to 175.8
     - 174
   * - TT
     - 296.5
     - 287.4 to 304.1
     - 105.8 to 127.4
     - 130
   * - FF
     - 233.9
     - 223.7 to 241.6
     - 78.9 to 99.8
     - 105

The north row's tiles lead least, so their registers switch up to 20 ps after the top's. The ``cfg_clk`` tree is
separate and short (175 ps at SS). The sign-off run on this layout read a skew of 22.0 ps at the top's registers,
9.2 ps at the port registers and 32.0 ps of clock-pin slew at TT, against 60 ps.

Exchange hops
-------------

Measured from launch pin to capture pin on the routed top, at SS:

::

  R1 -> R2    128 paths  longest   15.3 um, slack  628.1 ps
  R2 -> R3    128 paths  longest  198.1 um, slack  534.2 ps
  R3 -> R4    512 paths  longest  227.6 um, slack  427.6 ps
  R4 -> R5   1024 paths  longest   73.4 um, slack  578.6 ps

The longest hop is still R3 to R4 of the north row, 227.6 um, 14% over the plan's 200 um, with 404 ps of slack at
its worst bit.

Flat timing
-----------

``make flat-timing`` links the top's and the tile's final netlists from their sign-off runs, reads the top's SPEF
and the tile's SPEF once for each of the eight instances, and times both modes at SS and FF with the top's
constraints. It then holds every tile port to its budget, 550 ps outside the tile at most and 0 ps at least,
counted from the mean clock arrival at that tile's registers.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
     - tile ports judged
     - verdict
   * - func, SS
     - 31.9
     - 24.1
     - 1,664
     - pass
   * - func, FF
     - 297.3
     - 6.8
     - 1,664
     - pass
   * - shift, SS
     - 845.9
     - 28.2
     - 93
     - pass
   * - shift, FF
     - 930.9
     - 9.6
     - 93
     - pass

The worst setup path lies inside a tile. The port with the least room is ``scan_out[3]`` of tile 7 at 510.7 ps
outside, and the least minimum is 16.8 ps at ``ld_data[1]`` of tile 1. In the functional mode the 16 tile pins of
``scan_en`` and ``test_mode`` are constant and not judged. In the shift mode only the scan ports are timed at the
tile pins, since scan enable holds every other register on its scan input. ``make flat-timing-selftest``
tightens the clock to 700 ps and must see the check fail, which it does with a setup slack of -490.3 ps.

Findings on the way
-------------------

The first trees, built against views of the placed tile, had a latency of 833 to 1,023 ps and 1,331 ps of slew
at a register. Without a tree inside, the tile's clock pin showed the top every clock pin of the tile as one
load of 1.1 to 1.4 pF. The placed views are now written from a copy of the tile with a tree of its own, which gave
a pin load of 16.6 fF and an insertion estimate of 184 ps, 10 ps over the routed tile's.

The reports after extraction first showed 275 ps of clock latency against 442 ps by the estimates. The timer had
left 12,063 drivers without parasitics after ``extract_parasitics``; read back from its SPEF, the extraction gave
443 ps, in line with the estimates, and the final reports now read it so.

The partial sign-off runs then found these misses, each mended in the flow:

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
     - after
   * - check_placement: 60 cells against their regions
     - hold buffers in the exchange fences, and fenced registers moved out by later legalization
     - the fences are dropped behind placement
     - clean
   * - shift hold -42.3 ps, ``rst_n`` to the reset synchronizer
     - the functional mode's hold exception hid the path from repair
     - the reset exceptions are lifted while hold is repaired
     - met
   * - slew 418 ps at three pins, SS
     - a net that global routing lengthened, with no repair of limits after it
     - ``repair_design`` on the global routes
     - met
   * - slew 323 ps at 38 scan enable pins
     - the scan enable tree is constant under the functional case analysis
     - that repair runs with the test controls free
     - met
   * - flat: ``xg_data[1]`` 26.5 ps under its minimum outside the tile
     - the gather registers are clocked after the tile's registers
     - their hold repair keeps a reserve of 60 ps
     - 15.3 ps least, over all ports
   * - flat: ``rst_n`` of tile 6, 573.7 ps outside the tile
     - eight small repeaters over 400 um, from a reset register 36 ps late; the tile view's slack was 222 ps
     - repair bounds the top's paths into the tiles to 450 ps from their launch clock
     - 347.8 ps from the launch clock pin

Trees built with the tree builder's own limits on sink slew and skew led the tiles by 164 to 182 ps at SS, closer
to the view's insertion. Those limits are not OpenROAD options, so the flow builds the trees with the plain
command. Its register spread is 18 ps, and the same repairs then took 3,300 fewer cells.

Supply grid
-----------

The first full sign-off run read a static drop of 3.26% on VDD and 3.29% on VSS, at tile 7, against the top
grid's 2% share. With 371 mW in all, each tile draws about 66 mA, which the sign-off's model delivers at the
tile's center, and most of the drop lay in the M8 straps between the M9 feeds and the M7 straps over the tiles.
M8 and M9 carry no signals, so their pitch was halved twice, and M7 was strengthened over the tiles. Each step
kept the detailed route clean.

.. list-table::
   :header-rows: 1

   * - M7 straps (um)
     - M8 and M9 straps (um)
     - drop VDD
     - drop VSS
   * - 0.544 at a 10.8 pitch
     - 1.6 at a 21.6 pitch
     - 3.26%
     - 3.29%
   * - 0.544 at a 10.8 pitch
     - 1.6 at a 10.8 pitch
     - 2.36%
     - 2.23%
   * - 0.544 at a 10.8 pitch
     - 1.6 at a 5.4 pitch
     - 2.07%
     - 2.00%
   * - 0.864 at a 10.8 pitch
     - 1.6 at a 5.4 pitch
     - 1.95%
     - 1.89%
   * - 0.544 at a 10.8 pitch, and a second set over each tile
     - 1.6 at a 5.4 pitch
     - 1.60%
     - 1.68%

The 0.864 um straps passed the drop but broke the deck's largest M7 width of 640 nm in 55 places, seen in the
second full sign-off run. A plain M7 pitch of 5.4 um left 38 router violations in the spine, where M7 also
carries the vertical signal wiring. The grid now lays a second set of M7 straps in a grid of its own over each
tile column, midway between the core grid's straps. Its first try placed a pair across each tile's pin edge,
whose vias left 658 router violations against the tile pins and the channel straps, so a pair within 1.5 um of
the pin edge moves the set inward. The figure rests on the tile's power from its own workload run.

Sign-off
--------

The full sign-off of the top ran three times, each after the tile's own full run had passed. The last run, on
the layout described here, passed 25 checks, among them slack, clocks, electrical, placement, routing, grid,
ir, lvs, power and levels:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - 101.1 ps
   * - hold slack, FF
     - 6.8 ps
   * - clock latency at the top's registers, SS
     - 407 ps
   * - clock skew, port register skew
     - 22.0 ps, 9.2 ps
   * - clock-pin slew at TT
     - 32.0 ps
   * - static drop
     - 1.68% (11.7 mV)
   * - power, whole engine
     - 370.6 mW
   * - router violations
     - 0
   * - cells of the top, of both levels
     - 14,063, 140,723

Its drc check found no marker outside the rules that stock blocks break too, on 267 of the die's 1,334
windows, and failed only because the pending row for ``M7.W.2`` from the run before no longer finds a miss.
Three misses stand on the pending list and were left open:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - equiv, rtl
     - 4 of 1,512 tile inputs differ
     - ``scan_in[0:3]`` of tile 0 are driven by the top's own scan strip, which stands ahead of the tiles
   * - sdc
     - ``rst_n`` and ``cfg_rst_n`` carry an input delay of 0 in the functional mode
     - the delay only names each reset's clock

Leaving the resets without an input delay, bounded by a maximum delay into all four of their synchronizers,
cleared the sdc miss in a run of the timing groups, but the flow's own check of the constraints then stopped
global placement on the two unclocked inputs and their four synchronizer stages, so the constraints were kept
as they were.

Not checked
-----------

The top's GDS is streamed again by each build, and only its header time differs from the one that the last
sign-off run read. The drc check reads a sample of the die's windows.
