c3d_top, full sign-off run
==========================

The whole sign-off ran on the routed top of commit f21dab1 (``signoff run signoff/c3d_top.toml -j 8 --record``),
with the routed tile's views and GDS, after the tile's own run had passed. Its verdict was SIGNOFF FAIL, on four
items that now stand in ``signoff/pending``. Every other check passed, frozen, antenna, rebuilt, faults and record
had nothing to judge. The failing lines of the report:

::

  FAIL  equiv   macros: 4 of 1512 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0],
                g_tile[0].u_tile/scan_in[1], g_tile[0].u_tile/scan_in[2], g_tile[0].u_tile/scan_in[3]
  FAIL  rtl     macros: 4 of 1512 macro inputs differ from the RTL: the same four pins
  FAIL  drc     rule/M7.W.2: 55 of 'Max. horizontal width of M7 : 640nm' at (155.25, 247.09) in c3d_top,
                (156.37, 246.42) in c3d_top, (166.05, 245.74) in c3d_top and 52 more; stock blocks have none
  FAIL  sdc     input_delay/func: cfg_rst_n, rst_n: [0, 0] ns against the mean clock arrival at SS (max above 0)

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +101.0 ps
   * - hold slack, worst over modes and corners
     - +9.0 ps
   * - static drop
     - 1.95%, against the top grid's 2.0% share (estimate)
   * - power
     - 370.6 mW, with 2.5 mW for each SRAM and each tile's own run (estimate)
   * - placed cells of the top's own
     - 14,068
   * - DRC markers outside the stock classes, router violations
     - 55, 0
   * - clock skew, clock-pin slew at TT
     - 24.0 ps, 31.7 ps

The sdc line above was read with a zero input budget for the reset pins in the configuration, since taken back. The
equiv and rtl items come from the scan stitching, which puts the top's own strip ahead of tile 0. Commit 2a15669
replaced the widened M7 straps by a second set of narrow ones after this run, which no full run has judged yet.

Second run
----------

The layout of commit 2a15669, with a second set of narrow M7 straps in place of the widened ones, was signed off
again. The M7 width markers are gone (0 DRC markers outside the stock classes), the static drop is 1.68%, setup
slack +101.1 ps and hold slack +6.8 ps. equiv, rtl and sdc fail as before and are open on the pending list. drc
failed only because the pending row for M7.W.2 no longer matched anything, and that row has been removed.
