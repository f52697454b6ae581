Closure of both levels on one build
===================================

The three items that the top's full sign-off left open, the top's hold buffers and the flat timing were taken on
together, and ``make -k signoff`` was run twice from a clean clone of the repository (``git clone``, then
``taskset -c 0-7 make -k signoff`` with an empty ``build/``). Each run builds both levels from the RTL to GDS, signs
off the tile and then the top on the tile's GDS and views, and runs flat timing, the scan shift on the final
netlists, the four-state checks and the floorplan check.

Tile 0's scan inputs
--------------------

The top's scan strip stood ahead of tile 0, so ``g_tile[0].u_tile/scan_in[0:3]`` were driven by the strip's last
flops and not by the ``scan_in`` ports, as the RTL connects them. The equivalence and RTL checks of the top's last
full run failed on those four pins::

  FAIL  equiv   macros: 4 of 1512 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0],
                g_tile[0].u_tile/scan_in[1], g_tile[0].u_tile/scan_in[2], g_tile[0].u_tile/scan_in[3]
  FAIL  rtl     macros: 4 of 1512 macro inputs differ from the RTL: the same four pins

The stitching now leaves every tile scan pin on its RTL connection and appends the top's own flops behind tile 7, up
to ``scan_out`` on the north edge. ``scan_in[0:3]`` moved to the south edge, beside ``clk`` west of the keep-out,
next to tile 0's chain inputs. The stitching script stops if a chain does not enter tile 0 from its port. A partial
run (``--only equiv,rtl,sdc,constrained,exceptions,crossings``, folder ``build/signoff/c3d_top.fixcheck``) then
passed every item of equiv and rtl, and failed only on the pending rows, which were removed. The scan shift through
every chain of the final netlists passed (chains 0 to 3 of 9,375 to 9,384 elements, chain 4 of 119).

Reset pins
----------

``rst_n`` and ``cfg_rst_n`` had an input delay of 0 in ``func`` that only named a clock::

  FAIL  sdc     input_delay/func: cfg_rst_n, rst_n: [0, 0] ns against the mean clock arrival at SS (max above 0)

They now have no input delay in ``func``. A maximum delay of one core period without hold check bounds each pin into
both of its synchronizers (``u_core_reset_sync`` and ``u_core_reset_ring_sync`` for ``rst_n``, ``u_cfg_reset_sync``
and ``u_ring_reset_core_sync`` for ``cfg_rst_n``). The flow's constraint check had stopped on exactly this: the
timer reports the two pins as inputs without input delay and the four first stages as unconstrained endpoints. It now
takes the reset inputs that the crossing list of ``signoff/c3d_top.toml`` names, and the first stages that they reach,
and nothing else. ``make check-constraints-selftest`` removes the input delay of ``in_valid`` and sees it fail::

  Error: check_constraints.tcl, 5 constraints: input ports missing set_input_delay: in_valid

An early run on the globally placed top (``build/signoff/c3d_top.early_sdc``) passed constrained and sdc and failed
only on its pending row, which was removed.

Hold buffers of the top
-----------------------

Of the 4,520 cells added to the top after placement in the routed layout of commit 2a15669, 2,572 were hold buffers.
A script that follows each hold buffer chain to the pin that it ends on found 1,064 chains ending on scan inputs, 755
of them on the egress FIFO's entries, and 252 on data inputs. The top's flops were stitched in the serpentine order
of their rows, in which the FIFO's entries, each behind its own clock gate, alternate from flop to flop, so nearly
every hop of a chain crossed from one gate's branch of the tree to another's.

The stitching now orders the top's flops by the clock net that they are on, 38 groups, each group in a serpentine and
the groups by their mean height. Two more causes showed in the worst hold paths at FF in ``shift``, read on the
placed top before repair. The reserve that the hold repair gives the paths from tile outputs (60 ps beyond the
uncertainty, so that flat timing keeps the tiles' output budgets) was set as a clock uncertainty on the capturing
registers, so it padded their scan inputs too: 139 of the 306 ends under the 5 ps margin were scan inputs of the R2
registers. It is now a minimum delay through the tile output pins. The serpentine over single rows sent a sparse
group back and forth across the spine, and 954 scan inputs took slew buffers, so each group now runs over bands of
16 rows.

.. list-table:: Top after routing, from the flow's final netlist
   :header-rows: 1

   * - layout
     - hold buffers
     - chains of them ending on scan inputs
     - slew buffers
     - placed cells
   * - rows in serpentine order (commit 2a15669)
     - 2,572
     - 1,064
     - 2,124
     - 14,063
   * - clock-gate groups
     - 1,523
     - 172
     - not counted
     - not counted
   * - and the reserve as a minimum delay
     - 1,004
     - 22
     - 3,451
     - 13,750
   * - and bands of 16 rows (commit 91ac3a5)
     - 1,292
     - 14
     - 2,379
     - 13,009

The hold buffers that stay are on data paths. 749 of them stand on the 128 paths from the tiles' ``xg_data``
outputs into the R2 registers, which carry the reserve for the tile output budget, and most of the rest on the
input stream ports and the ingress row registers. They stay because flat timing needs them.

First build, commit 91ac3a5
---------------------------

``make -k signoff`` took 57 minutes. The tile passed (SIGNOFF PASS, 28 checks). The top failed slack only::

  FAIL  slack   hold/shift/SS: -0.20951 ns (at least 0), cfg_rst_n to u_ring_reset_core_sync.meta_q$_DFF_P_/D;
                8 of 8227 endpoints miss, by 0.6092 ns in all
                hold/shift/TT: -0.16035 ns, hold/shift/FF: -0.13381 ns, the same path

Flat timing failed at SS in both modes and in ``shift`` at FF::

  g_tile[0].u_tile/scan_in[3]: 553.1 ps outside the tile, over 550.0 ps
  g_tile[0].u_tile/scan_in[2]: -2.3 ps outside the tile, under 0 ps
  (scan_in[1] -3.6 ps, scan_in[0] -2.9 ps; in shift the hold slack of the cfg_rst_n paths as above)

Scan shift, both four-state checks and the floorplan check passed.

The hold misses were a consequence of the reset fix. In ``shift`` the reset synchronizers are bypassed, and
``cfg_rst_n``, timed against ``cfg_clk``, reaches core registers (``ring_settle_count``) and the core's synchronizer.
With no input delay in ``func`` the flow's hold repair never saw those paths. The repair now gives both reset pins
the shift mode's early input delays for the repair alone.

The budget misses came from the new chain entry. Chains 0 to 3 enter tile 0 straight from their ports, so the port's
450 ps and the path to the tile had to fit in the tile's 550 ps. That path carries the delay that the tile's own
input hold asks for at FF, which took ``scan_in[3]`` over. The ports of chains 0 to 3 now get 300 ps, in the
constraints and in the sign-off's port entries. On the early side, a port changes as early as the mean clock
arrival less the early derate, and without a cell beyond the port buffer the other three reached tile 0 a few
picoseconds early. Each of the four paths now holds one more buffer, placed in the flow. On the rebuilt top, flat
timing passed in both modes at SS and FF, with tile 0's scan inputs at 418 to 423 ps and 38 to 43 ps outside the
tile at SS, and the sign-off's sdc, constrained, exceptions, slack and electrical groups passed (setup +81.4 ps,
hold +2.6 ps, folder ``build/signoff/c3d_top.slackcheck2``).

Second build, commit b71fbb1
----------------------------

``make -k signoff`` took 64 minutes and ended with exit 0. Both levels passed their whole sign-off run
(``SIGNOFF PASS c3d_tile: 28 passed`` and ``SIGNOFF PASS c3d_top: 29 passed``; frozen, antenna, rebuilt, levels for
the tile, faults and record had nothing to judge), flat timing passed in both modes at SS and FF with every tile port
budget, and the scan shift through every chain, both four-state checks and the floorplan check passed. The figures
went to ``runs/signoff.csv``. The tile's layout is the same as in the first build, to the byte of its routed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - first build (91ac3a5)
     - second build (b71fbb1)
   * - top sign-off
     - FAIL (slack)
     - PASS
   * - top setup slack, worst over modes and corners
     - +101.0 ps
     - +81.4 ps (``func``, SS, from ``out_ready``)
   * - top hold slack, worst over modes and corners
     - -209.5 ps (``shift``)
     - +2.6 ps (``func``, FF, from ``in_last``)
   * - top hold slack at FF in ``func``
     - +5.8 ps
     - +2.6 ps
   * - top placed cells, cell area
     - 13,009, 2,050.5 um2
     - 12,737, 2,028.4 um2
   * - top hold buffers
     - 1,292
     - 983
   * - top static drop (estimate)
     - 1.68%
     - 1.68% (11.7 mV of the 14 mV share)
   * - flat timing, ``func`` at SS: setup, hold
     - +31.9 ps, +18.2 ps, 4 budget misses
     - +31.9 ps, +9.6 ps, all 1,664 tile ports within budget
   * - flat timing, hold at FF (``func``, ``shift``)
     - +5.8 ps, -135.3 ps
     - +8.2 ps, +9.1 ps
   * - tile 0 ``scan_in``, outside the tile at SS (most, least)
     - 553.1 ps, -3.6 ps
     - 421.7 ps, 39.7 ps

Against the top of commit 2a15669, before this work, the top has 983 hold buffers in place of 2,572, 12,737 placed
cells in place of 14,063 and 2,028.4 um2 of cells in place of 2,131.1 um2. Its hold slack at FF fell from +6.8 ps to
+2.6 ps, on the input stream port ``in_last``, whose earliest input delay is 0.

Weak points that stay: the top's worst hold slack is +2.6 ps on a port path and the tile's +8.2 ps, the drop
figures rest on 2.5 mW for each SRAM and feed each level over all of its top straps, and every path through a memory
rests on its typical-only model, so those figures are estimates.
