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
     - 128.2
     - 0
     - -5.3
     - 10,924
     - 2,032
   * - global route, after repair
     - 60.8
     - 0
     - 11.3
     - 14,387
     - 2,302
   * - detailed route, extracted
     - 114.0
     - 0
     - 9.0
     - 14,387
     - 2,302

Global routing on M2 to M7 ended without overflow. Six gcell edges lie over the capacity left by the 25% layer
adjustment, each with free tracks; the fullest place is the east edge of the spine at the output stream, at 89%
of what detailed routing can fill. Detailed routing started from 616 violations and ended with none after five
iterations. No signal wire lies on M8 or M9. Of the 4,850 cells added after placement, 2,900 are hold buffers,
most of them on the scan inputs of the egress FIFO, whose entries sit behind their own clock gates.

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
     - 391.5
     - 381.0 to 399.5
     - 153.6 to 170.3
     - 174
   * - TT
     - 286.2
     - 276.7 to 294.4
     - 105.6 to 123.2
     - 130
   * - FF
     - 226.1
     - 215.8 to 234.3
     - 79.3 to 96.4
     - 105

The north row's tiles lead least, so their registers switch up to 20 ps after the top's. The ``cfg_clk`` tree is
separate and short (175 ps at SS). The sign-off run on this layout read a skew of 22.1 ps at the top's registers,
10.3 ps at the port registers and 31.4 ps of clock-pin slew at TT, against 60 ps.

Exchange hops
-------------

Measured from launch pin to capture pin on the routed top, at SS:

::

  R1 -> R2    128 paths  longest   15.3 um, slack  624.1 ps
  R2 -> R3    128 paths  longest  198.1 um, slack  539.9 ps
  R3 -> R4    512 paths  longest  227.6 um, slack  443.6 ps
  R4 -> R5   1024 paths  longest   73.4 um, slack  583.4 ps

The longest hop is still R3 to R4 of the north row, 227.6 um, 14% over the plan's 200 um, with 397 ps of slack at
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
     - 26.9
     - 1,664
     - pass
   * - func, FF
     - 301.8
     - 8.2
     - 1,664
     - pass
   * - shift, SS
     - 844.5
     - 28.2
     - 93
     - pass
   * - shift, FF
     - 930.3
     - 9.6
     - 93
     - pass

The worst setup path lies inside a tile. The port with the least room is ``scan_out[3]`` of tile 7 at 506.8 ps
outside, and the least minimum is 15.3 ps at ``ld_data[1]`` of tile 1. In the shift mode only the scan ports are
timed at the tile pins, since scan enable holds every other register on its scan input. The figures above come
from the top's partial sign-off run of the same layout; the full run's netlist and parasitics replace them when
it has finished. ``make flat-timing-selftest`` tightens the clock to 700 ps and must see the check fail, which it
does with a setup slack of -570.2 ps.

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

Not checked
-----------

The full sign-off of the top runs on this layout as ``make signoff-top``; its verdict is recorded with the
sign-off figures. No static IR drop was computed by the flow itself.
