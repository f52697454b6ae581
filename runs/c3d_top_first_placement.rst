c3d_top, first placement
========================

The top was synthesized at the slow corner with the eight tiles as black boxes and placed through detailed
placement (``make top-place``). The tiles are seen through views written from the placed tile
(``build/c3d_tile/3_place``), one corner a session, with ideal clocks. Every slack below therefore leaves out the
tile's clock insertion delay and rests on the typical-only memory models inside the tile, so it is an estimate.

Size
----

Synthesis gave 6,739 cells of the top's own logic (3,371 registers, 1,258 um2), 56% of the 12,000 planned and well
under the limit of 1.5 x 24,000. Scan flops, port buffers, the scan enable tree, taps and repair took the placed top
to 9,484 cells and 1,892 um2 with taps, of which 2,744 are buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 287.226 x 459.540 um, aspect 1.600
   * - tile outline, from its LEF
     - 115.560 x 104.760 um
   * - spine
     - 52.002 um
   * - channels, all six
     - 11.976 um
   * - keep-out
     - x = 121.113 to 166.113 um, y = 0 to 35 um
   * - floorplan check (``make check-floorplan``)
     - pass, tile utilization 0.540

Exchange fences
---------------

A placement with the same flow but the exchange registers left free shows the problem. The placer put each 16-bit slice of R3 beside the R2 of its
own tile, since each R3 bit has one input from R2 and fans out to four rows, so the hop from R3 to the far row's R4
crossed most of the die. R2 drifted up to 54 um from its tile's gather pins.

::

  R1 -> R2    128 paths  longest   54.2 um, slack  695.8 ps: g_tile[0].u_tile/xg_data[1] -> u_xchg.g_gather[0].slice_q[1]$_DFF_P_/D
  R3 -> R4    512 paths  longest  350.6 um, slack  409.4 ps: u_xchg.center_data[15]$_DFF_P_/QN -> u_xchg.g_broadcast[3].vector_q[15]$_DFF_P_/D
                         worst    270.4 um, slack  317.9 ps: u_xchg.center_data[50]$_DFF_P_/QN -> u_xchg.g_broadcast[3].vector_q[50]$_DFF_P_/D

The placement script now fences R2 in a 10 um strip of the spine beside its tile's gather pins, R3 in a 20 um
square at the die center, and R4 across the spine beside the broadcast pins of its row. Each hop is then bounded
by the floorplan rather than by the placer's choice.

.. list-table::
   :header-rows: 1

   * - hop
     - longest, free
     - longest, fenced
     - worst slack, free
     - worst slack, fenced
   * - R1 to R2
     - 54.2 um
     - 16.1 um
     - 644.3 ps
     - 703.1 ps
   * - R2 to R3
     - 10.3 um
     - 199.6 um
     - 780.4 ps
     - 543.4 ps
   * - R3 to R4
     - 350.6 um
     - 224.0 um
     - 317.9 ps
     - 465.1 ps
   * - R4 to R5
     - 65.6 um
     - 81.6 um
     - 635.2 ps
     - 562.5 ps

The longest hop is now R3 to R4 of the north row, 224.0 um with 504.5 ps of slack. It is 12% over the plan's
figure of about 200 um because the tile's broadcast pins lie at the top of its pin band, 64 to 101 um above its
lower edge, so the north row's R4 sits high.

Timing
------

Setup at the slow corner with 5% OCV and 30 ps of uncertainty meets, with ideal clocks:

::

  worst slack max 120.6
  worst slack min 19.8
  u_egress.count_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.5  806.9  120.6 (MET)
  u_egress.frame_count[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  929.5  792.6  136.9 (MET)
  scan_out[3] (output)                  520.0  381.1  138.9 (MET)

The worst path starts at ``out_ready``. The stream ports hold their budgets with 190.4 ps (``in_data``), 231.4 ps (``in_ready``), 204.2 ps (``out_data``)
and 120.6 ps (``out_ready``) to spare. Synthesis alone had reported -104.7 ps on the frame number incrementer of the
egress (``u_egress.header_number_q``), by ideal clocks and wires by fan-out, before any repair. Placement repair
closed it.

Not checked
-----------

No clock tree is built, so hold (19.8 ps) and the clock latency of the tiles are not judged yet. The flow times the
``func`` mode only. The sign-off's early run on ``3_1_global.def`` passed lock, sdc, constrained and exceptions in
both modes only after its configuration was given drivers, loads, and port entries for the scan ports and the
``shift`` mode, which the locked limits do not list.
