Register ring handshakes, releases 3.2, 2.2 and 4.1
===================================================

Releases 3.2 (1.2 GHz), 2.2 (1.0 GHz) and 4.1 (8 lanes) lay out the tops of releases 3.1, 2.1 and 4.0 again from
the RTL with the handshake patch (``eco/handshake``), on the same tiles. This record gives the fault and its fix, the
two faults of the flow's own checks that were mended beside it, the trials of the 1.2 GHz top, and the release
builds.

Handshake held across the receiver's reset
------------------------------------------

Each handshake sender latched its word when a transfer started and held ``request`` and the word until it saw the
acknowledge. The senders were reset only by their own side (``u_status_send`` on ``clk`` by the core reset,
``u_control_send`` on ``cfg_clk`` by the ring reset). When the receiving side was reset during a transfer, its
acknowledge cleared, the sender kept ``request`` at 1 with the old word through that reset, and the receiver took
that word as its first transfer after the release. After a ring reset the first status was the one from the start
of the ring reset, and after a core reset the first control word, on which ``in_ready`` rises, was the ring's word
from the start of the core reset.

The fix drops the sender's request while the receiving side's reset, as its own synchronizer on the sender's clock
sees it, is asserted: ``ring_running`` for the status sender, ``core_running`` for the control sender. The first
transfer after the reset then starts with a fresh word. The tiles hold no part of the register ring, so only the
tops change.

The top-level testbench has two new tests, ``+test=ring_reset_status`` and ``+test=core_reset_control``, which the
sign-off runs together as ``+test=handshake_resets`` (``eco/handshake/2_handshake_reset_bench.patch``, described in
*Campbell-C3D verification*). Each was run with ``tb/run_bench.sh`` on the RTL of release 2.0 with and without the
fix:

.. list-table::
   :header-rows: 1

   * - RTL, lanes, period
     - ``ring_reset_status``
     - ``core_reset_control``
     - ``core_reset``, ``cfg_reset``, ``both_resets``
   * - without the fix, 16, 1.0 ns
     - FAIL
     - FAIL
     - pass
   * - without the fix, 16, 0.833 ns
     - FAIL
     - FAIL
     - pass
   * - without the fix, 8, 1.0 ns
     - FAIL
     - FAIL
     - pass
   * - with the fix, 16, 1.0 ns and 0.833 ns
     - pass
     - pass
     - pass
   * - with the fix, 8, 1.0 ns and 0.833 ns
     - pass
     - pass
     - pass

``+test=handshake_resets`` failed without the fix and passed with it, at 16 and 8 lanes and 1.0 ns.

The first failures without the fix, the same at 16 and 8 lanes::

    ERROR: cycle 21778 (21778300): bad header in a ring reset, capture at cfg_clk edge 5 after the release: bits 31:2
      read 0000000c with packet_error 0 and weights_valid 1, expected 0 or a status with packet_error 1 and
      weights_valid 1
    ERROR: cycle 9328 (9328300): error clear written 0 at 600 ns into a core reset: packet_error reads 0 in a capture
      263 ns after the bad header, bits 7:0 05

With ``+max_errors=1000`` every round failed without the fix: captures at the fifth to the twelfth ``cfg_clk`` edge
after the release in both variants, and every write time at both reads. With the fix, captures at the third and
fourth edge read 0 and later ones the current status. ``ring_reset_status`` takes about 1.6 s and
``core_reset_control`` 0.5 s in Verilator. Only seed 1, a ``cfg_clk`` of 10.0 ns at a phase of 3.3 ns and Verilator
were run.

A copy of the bench that prints the cycles from the later reset release to the rise of ``in_ready`` (not committed)
gave 67 to 70 cycles over the 119 releases of the runs ``first_frame``, ``core_reset``, ``cfg_reset``,
``both_resets``, ``ring_reset_status`` and ``core_reset_control`` with the fix, at 16 and 8 lanes and both periods;
the interface states these figures. The same copy, printing every stream transfer, gave the stream figures that
*Campbell-C3D interface* states, in ``+test=workload`` at 16 and 8 lanes: a weight packet's last beat 1,321 cycles
after its header and a frame's 193 after its header (1,322 and 194 cycles in all), each output header 38 cycles (16
lanes) and 70 cycles (8 lanes) before the frame's first data beat, and the 192 data beats in consecutive cycles.

The fix was reviewed by working resets of each length and order through both handshakes from the specification.
The review corrected two sentences of *Campbell-C3D interface*, section Resets: the core takes control transfers
once both resets have been high for 64 cycles, and the first status after a ring reset is bounded from the later of
the two releases. It also put a case of a core reset during a status transfer, in which the ring might load a word
that the core's reset has just cleared. That case does not arise: the receiver loads the word from the data's own
synchronizer stages, which sample the data at the same ``cfg_clk`` edge as the synchronizer of ``rst_n`` that closes
the receiver, and the sender clears its word only after ``rst_n`` falls. The plan now says so. No bench run sweeps a
core reset over the phases of a status transfer.

Flow checks that could not fail
-------------------------------

The SLVT share check (``scripts/vt_share.py``, exit 1 above 35%) ran in every flow as ``python3 scripts/vt_share.py
NETLIST | tee FILE``, and make took the status of ``tee``. The Makefile now runs every recipe with ``pipefail``. The
self-test ``make vt-share-selftest`` (in CI) pipes the check on ``tests/cases/vt_share_over/netlist.v``, two SLVT
cells and one RVT cell, into ``tee`` in a recipe of its own and needs that recipe to fail with the check's message.
Run with ``.SHELLFLAGS=-c`` (the old setting) the self-test fails, since the recipe passes; with the new setting it
passes.

Flat timing (``scripts/flat_timing.tcl``) wrote "NOT FLAT SIGN-OFF TIMING" into its report when a level's parasitics
were missing and passed on its other figures. It now fails with "no parasitics of the LEVEL". Its self-test
(``make flat-timing-selftest``, now part of every release's sign-off checks) also runs it with the tile's sign-off
folder pointing nowhere, as after a tile run that stopped before extraction, and needs that failure. On the working
build of the 1.2 GHz top that run failed with the message (and 151 port misses, since the tile's nets were then
ideal wires).

Trials of the 1.2 GHz top
-------------------------

Each trial is the release 3.1 flow on the patched RTL, from synthesis to the routed top with spares, with the
tile's and the top's sign-off run for timing (``--only timing``) and flat timing in ``func`` at SS and FF. Release 3.1
itself was rebuilt in the same way for comparison and gave its released DEF (``48b6b42d``).

.. list-table::
   :header-rows: 1

   * - trial
     - tile outputs held to
     - top hold cells (tile inputs, gather registers)
     - tile pins ahead at SS, FF
     - top setup, hold (sign-off)
     - flat ``func`` SS, FF
   * - release 3.1 rebuilt
     - 25 ps
     - 1,276 (485, 404)
     - 177.9 to 180.5 ps, 76.1 to 77.4 ps
     - +38.3, +12.3 ps
     - pass (SS)
   * - 3.2, first
     - 25 ps
     - 1,474 (719, 304)
     - 184.6 to 186.9 ps, 87.9 to 89.7 ps
     - +29.2, +1.3 ps
     - FAIL, 38 and 25 misses
   * - 3.2, taken
     - 35 ps
     - 2,042 (809, 616)
     - 182.3 to 184.0 ps, 86.2 to 87.5 ps
     - +32.7, +13.7 ps
     - pass, pass

With the changed reset term the first 3.2 top's synthesis came out 81 cells larger (6,889 against 6,808), and its
tiles' tree fit took a BUFx10 root in place of BUFx12f, which leads the tiles by 6 to 7 ps more at SS and 11 to 13 ps
more at FF. Its hold repair then left the gather paths of ``xg_data`` bits 0, 1, 2 and 5 of every tile without a hold
cell (release 3.1 had three on each), and flat timing found them under their 0 ps minimum outside the tile::

    FLAT TIMING FAIL (func, slow): 38 misses
      g_tile[4].u_tile/xg_data[1]: -59.9 ps outside the tile, under 0 ps
      g_tile[7].u_tile/rst_n: 456.0 ps outside the tile, over 450.0 ps
    FLAT TIMING FAIL (func, fast): 25 misses
      g_tile[4].u_tile/xg_data[5]: -7.9 ps outside the tile, under 0 ps

Those paths had 98 ps of hold slack at SS and 58 ps at FF in the top's own sign-off against 172 ps and 101 ps in
release 3.1. Holding the tile outputs to 35 ps, as release 2.1 does, gave them hold cells, and flat timing passed
with the least time outside a tile 39.4 ps at SS and 18.9 ps at FF. The new top has 766 more hold cells than release
3.1. The 2.2 and 4.1 tops, with the settings of 2.1 and 4.0, passed flat timing at SS and FF at their first layout.

Release builds
--------------

Each release is one ``make -k`` from a clean clone of 9abd93d, with ``build/`` a link to an empty folder; the three
ran side by side on the fifteen cores, with a ``.ci/run`` of the same commit beside them for its first 53 minutes:

- Release 3.2: ``taskset -c 0-7 make -k signoff CPUS=0-7 IDLE_PREFIX="taskset -c 0-7"``, exit 0 in 115 minutes.
- Release 2.2: ``taskset -c 8-14 make -k signoff-2-2 CPUS=8-14 IDLE_PREFIX="taskset -c 8-14"``, exit 0 in 122 minutes.
- Release 4.1: ``taskset -c 0-14 make -k signoff-4-1 CPUS=0-14 THREADS=8 SIGNOFF_4_0_CORES=8 IDLE_PREFIX="taskset -c
  0-14"``, exit 0 in 100 minutes.

A first build of bb970a2, with the two new bench cases as runs of their own, failed the new tops' design check
(``fail bench/runs: 13 runs (at most 12)``) and passed every other check of the 1.2 GHz build; the two cases now run
together as ``+test=handshake_resets``.

The builds made the tiles and the replaced tops with the DEF checksums of their releases (tiles ``76739d28``,
``8e8a4978`` and ``492e9035``, tops ``a4444106``, ``6fc0f0f7`` and ``a6a1528d``). The new tops' DEFs are ``815d6e9d``
(3.2), ``36770860`` (2.2) and ``ee507793`` (4.1) before the spare stage and ``d0f471e7``, ``03604708`` and
``05544ec9`` with spares, the same as on the working build, where the 1.2 GHz top was laid out once at five threads
and once at eight with the same DEF. ``make handoff-3-2``, ``handoff-2-2`` and ``handoff-4-1`` ran on the builds.
Release runs (``signoff run --release``) of the new tops on those builds passed with 31 checks each, in 59 (3.2), 55
(2.2) and 57 minutes (4.1), side by side; the tiles' release runs were not repeated. The hand-offs wrote 33 files
each, with 752, 752 and 682 spare and tie cells in ``spares.csv``. Sign-off excerpts stand in
``runs/handshake_3_2_2_2_4_1_signoff.txt``, the pictures in ``doc/images/c3d_top_3_2.png``, ``c3d_top_2_2.png`` and
``c3d_top_4_1.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.1
     - release 2.2
     - release 2.1
     - release 4.1
     - release 4.0
   * - top sign-off
     - PASS, 30 checks
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 29
   * - top setup and hold slack
     - +32.7, +13.7 ps
     - +38.3, +12.3 ps
     - +41.2, +9.5 ps
     - +50.2, +4.6 ps
     - +45.2, +12.8 ps
     - +41.8, +12.8 ps
   * - flat: ``func`` setup at SS, hold at FF; least time outside a tile
     - +22.3, +8.8 ps; 18.9 ps
     - +22.3, +8.8 ps; 4.5 ps
     - +33.7, +10.4 ps; 0.8 ps
     - +33.7, +10.4 ps; 4.8 ps
     - +44.5, +10.6 ps; 11.3 ps
     - +40.7, +10.6 ps; 14.3 ps
   * - tile pins ahead of the registers at SS, spread
     - 182.3 to 184.0 ps, 1.7 ps
     - 177.9 to 180.5 ps, 2.6 ps
     - 174.8 to 175.6 ps, 0.8 ps
     - 170.9 to 172.6 ps, 1.8 ps
     - 172.1 to 174.4 ps, 2.3 ps
     - 163.9 to 164.8 ps, 0.9 ps
   * - top hold buffers (tile inputs, gather registers)
     - 2,042 (809, 616)
     - 1,276 (485, 404)
     - 865 (5, 627)
     - 846 (13, 540)
     - 993 (0, 715)
     - 991 (39, 578)
   * - time left to the chip at SS, ``rst_n`` and ``cfg_rst_n``
     - 599, 689 ps
     - 616, 689 ps
     - 812, 822 ps
     - 776, 866 ps
     - 734, 648 ps
     - 780, 649 ps
   * - top workload power, energy per frame
     - 317.67 mW, 18,338 nJ
     - 317.41 mW, 18,324 nJ
     - 285.29 mW, 19,576 nJ
     - 285.28 mW, 19,576 nJ
     - 224.64 mW, 29,499 nJ
     - 224.72 mW, 29,510 nJ
   * - top idle power less the SRAM estimate and leakage
     - 8.05 mW
     - 7.94 mW
     - 7.67 mW
     - 7.66 mW
     - 7.72 mW
     - 7.80 mW
   * - top placed cells, synthesized cells
     - 14,043, 6,889
     - 13,189, 6,808
     - 12,743, 6,800
     - 12,809, 6,799
     - 13,380, 6,804
     - 13,484, 6,808
   * - top insertion delay and skew (sign-off)
     - 492.4, 28.7 ps
     - 475.0, 21.1 ps
     - 474.0, 20.7 ps
     - 455.0, 34.6 ps
     - 439.7, 25.3 ps
     - 464.9, 31.7 ps

The figures of releases 3.1, 2.1 and 4.0 are those of their own builds (*Top respin, releases 3.1 and 2.1* and
*8-lane derivative, release 4.0*); the hold buffers of release 4.0 were counted again on its rebuilt DEF. Release 2.2
holds every tile port budget with 0.8 ps to spare at FF (``ld_data[0]`` of tile 3), less than release 2.1's 4.8 ps.
