c3d_tile, first placement
=========================

The first tile RTL was synthesized at the slow corner and taken through detailed placement with
``make ci-tile tile-place``, and synthesized once more at 8 lanes with ``make tile-lanes8``. Timing is at SS with
scan flops, clock gates, 5% OCV (10% on the memories) and 30 ps of setup uncertainty, on placement-estimated wires
and ideal clocks. Every figure that passes through a memory rests on the typical-only ``fakeram`` and
``fakeregfile`` models and is an estimate.

Size
----

Cells are standard cells without taps and memories; area counts cells, taps and the six memories
(3,371 um2).

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - registers
     - area (um2)
     - SLVT
     - worst setup slack (ps)
   * - synthesis, 16 lanes
     - 16,746
     - 4,285
     - 5,942
     - 5.0%
     - +9, by the synthesis estimate
   * - synthesis, 8 lanes
     - 12,196
     - 3,261
     - 5,240
     - 3.5%
     - 0, by the synthesis estimate
   * - global placement
     - 17,613
     - 4,285
     - 6,449
     - 6.4%
     - -0.5 (TNS -0.5)
   * - detailed placement
     - 17,961
     - 4,285
     - 6,479
     - 10.1%
     - +28.8 (TNS 0)

At 16 lanes the tile has 64% of the 26,000 cells planned and a third of the limit of 52,000. The eight-lane tile
is 27% smaller, mostly in the MAC array.

Floorplan
---------

The core was sized for 54% of cells (each flop counted as its scan flop) and memories, at the aspect of the
planned tile, and came out at 114.480 x 103.680 um in a die of 115.560 x 104.760 um, 53.3% used at the start.
After port buffers and repair the placed tile stands at 54 to 55% in its rows. All 4,285 flops became scan flops
and were stitched into four chains; 348 taps and the end caps of every row piece keep every cell within 25 um of
a tap, and the early sign-off run found no tap fault.

Short row pieces
----------------

Cutting the rows at the memories' halos left 4.7 um pieces in 22 rows, in the corners between the weight memories
and the west partial-sum memory. Taps stood at both ends of each, but a cell placed there sits apart from its
logic. The floorplan now drops row pieces under 8 um (``tapcell -row_min_width``) and keeps the 10 um pieces of
the two channels between facing memories. The placement changed with it, more than the few rows explain, which
shows how far one draw of the timing-driven placer moves the slack.

.. list-table::
   :header-rows: 1

   * - figure
     - with the short pieces
     - without
   * - worst setup slack, global placement
     - -0.5 ps
     - -74.1 ps (TNS -165.9)
   * - worst setup slack, detailed placement
     - +28.8 ps
     - +11.5 ps
   * - worst hold slack, detailed placement
     - +8.4 ps
     - +18.6 ps
   * - cells, detailed placement
     - 17,961
     - 17,941
   * - SLVT, detailed placement
     - 10.1%
     - 7.2%
   * - rows used
     - 54.1%
     - 54.6%

Worst paths
-----------

In both placements the worst setup paths end in the MAC array's adder tree, where synthesis built the 19-bit sum
of level 4 as a ripple of full adders (about 830 ps of logic). It fits the period with 12 to 29 ps to spare,
which the clock tree's skew and the routed wires will test. The latest placement:

::

  u_mac_array.g_level[4].sum_q[0][0][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.4  928.9   11.5 (MET)
  u_mac_array.g_level[3].sum_q[0][1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.8  904.3   23.5 (MET)
  u_mac_array.g_level[4].sum_q[1][0][18]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  920.4  895.6   24.8 (MET)
  u_mac_array.product_q[1][15][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)        920.2  893.7   26.5 (MET)

The worst hold paths, with ideal clocks, run from the command inputs through their port buffers to the command
register.

Checks
------

Each layout step stopped on a constraint that names nothing, an unconstrained endpoint, an illegal macro or an
unconnected supply pin, and each of these checks was seen to fail once: an SDC without output delays, a macro
moved onto another, a tap with its VDD pin cut, and a false path from a port that does not exist. The
equivalence checker proved the globally placed netlist, with scan enable held at 0, equal to the RTL, and
found a difference (exit 1) in a copy where one AND gate had become an OR.

``make ci-tile`` took 17.6 s on 8 threads from an empty build folder (synthesis, floorplan, global placement
and the proof), and ``make early-tile`` 36 s.

Power grid
----------

A first estimate of the static drop on the placed tile, at SS with every input toggling once in ten cycles and
the grid fed over its M6 straps, gave 0.59% on VDD and 0.54% on VSS for 43.8 mW, of which the memories'
typical-only models give 22.4 mW. The tile's share of the drop is 1.0%. This rests on estimated activity and no
routed wires, and the sign-off's own analysis after routing decides.

Open
----

The early sign-off run passes lock, placement, constrained and exceptions. Its sdc check fails until the tile's
sign-off configuration gives every port the driver and load of the SDC (``BUFx4_ASAP7_75t_R``, 4 fF) and the
550 ps budgets in the shift mode too. Clock tree, routing and hold at the fast corner are not run yet.
