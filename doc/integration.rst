Campbell-C3D integration
========================

Campbell-C3D is handed over as one hardened block, the top ``c3d_top``, which holds its own logic in a vertical
spine and eight placed copies of the compute tile ``c3d_tile``. Both levels are built on ASAP7 in two speed grades
from the same RTL: 1.2 GHz (release 3.1, which replaces the top of release 3.0) and 1.0 GHz (release 2.1, which
replaces that of release 2.0). The notes below describe release 3.0 where the grades differ, and give release 2.0's
figures beside it; releases 3.1 and 2.1 keep every port, pin, place and budget described there, and the section Top
respin below gives what changed. Release 4.0, an 8-lane derivative in a smaller die at 1.0 GHz, has a section of its
own below. The top
is used as a macro, and the tile's views serve flat timing and any rework of the top. The ports, packets, registers
and ordering rules are given in *Campbell-C3D interface*, and the sizes and budgets are derived in *Campbell-C3D
plan*.

The tables of ports, tile placements, blockages, supply straps and scan chains are generated from the hand-off views
by ``make handoff-doc`` and follow the layout that it last read. The first line of each generated file names its
generator and inputs.

Views
-----

``make handoff-3-0`` builds every view of release 3.0 in the same way from ``build/c3d_tile_3_0`` and
``build/c3d_top_3_0`` into ``build/handoff_3_0``, with the grade's period and budgets in its environment.
``make handoff-2-0`` builds every view from the final databases of both levels of release 2.0 (``final.odb``,
``final.def`` and ``final.gds`` under ``build/c3d_tile_2_0`` and ``build/c3d_top_2_0``, and the tile's views under
``build/c3d_tile_2_0/views``) into ``build/handoff``. ``make handoff`` builds those of release 1.2 from
``build/c3d_tile_spare`` and ``build/c3d_top_spare``. Make names these folders ``RELEASE_TILE_DIR`` and
``RELEASE_TOP_DIR``. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - built from
   * - ``c3d_top.gds``
     - the top with the tile's layout merged in
     - the top's stream, checked against the tile's own stream, and merged with it where the top's copy of the tile
       is empty
   * - ``c3d_tile.gds``
     - the tile
     - the tile's stream
   * - ``c3d_top.lef``, ``c3d_tile.lef``
     - abstracts, with the pins and an obstruction over the whole outline on every layer that the level uses,
       except in the top's PLL keep-out (see Floorplan)
     - the final database, in the slow corner's session, and for the top ``scripts/abstract_keepout.py``
   * - ``c3d_top_ss.lib``, ``c3d_top_tt.lib``, ``c3d_top_ff.lib``
     - timing views of the top in the ``func`` mode (estimates), without checks at ``rst_n`` and ``cfg_rst_n``
     - the final database and its SPEF, one corner a session, with the tile's views of the same corner
   * - ``c3d_tile_ss.lib``, ``c3d_tile_tt.lib``, ``c3d_tile_ff.lib``
     - timing views of the tile (estimates)
     - the tile's own views, one corner a session
   * - ``c3d_top.v``, ``c3d_tile.v``
     - final netlists, with the tile as a cell of the top
     - the final database
   * - ``c3d_top.spef``, ``c3d_tile.spef``
     - extracted parasitics, one file for every corner
     - the final database
   * - ``c3d_top_func.sdc``, ``c3d_top_shift.sdc``, ``c3d_tile.sdc``
     - constraints as the timer reads them, self-contained, the tile's with ``scan_en`` and ``test_mode`` free
     - the project's constraints read on the final database with its SPEF at SS, then written out
   * - ``c3d_top_resets.sdc``
     - the bounds of the chip's paths to ``rst_n`` and ``cfg_rst_n`` of every ``c3d_top`` instance (see Resets)
     - the top's functional constraints read on the final database with its SPEF at SS
   * - ``spares.csv``
     - every spare cell of both levels with its level, name, cell, lower left corner in um and the net that ties its
       inputs (see Spare cells)
     - ``scripts/spares.py`` on the final DEF of each level
   * - ``c3d_top_pins.csv``, ``c3d_tile_pins.csv``
     - every pin with its direction, edge, layer and place, and for the tile its budgets
     - ``scripts/pin_table.py`` on the abstracts and the tile's constraints
   * - ``c3d_top_tiles.csv``
     - the tile placements
     - ``scripts/floorplan_table.py`` on the top's DEF
   * - ``c3d_top_scan_chains.csv``, ``c3d_tile_scan_chains.csv``
     - every scan chain element in shift order
     - the chain files of the layout
   * - ``c3d_top_clock.rpt``
     - clock arrival at the top's registers and at each tile's clock pin, at every corner
     - the top's last layout step
   * - ``flat_func_slow.rpt``, ``flat_func_fast.rpt``, ``flat_shift_slow.rpt``, ``flat_shift_fast.rpt``
     - flat timing of both levels with every tile port budget (estimates)
     - ``make flat-timing`` on the handed-off netlists and SPEF files

The kit has a single set of extraction rules, so each level has one SPEF, which serves all three corners. The
Liberty views of each level are written one corner a session, because with several corners loaded the fast view
takes the slow corner's clock-to-output and hides hold misses at the next level. They are written from the
constraints without ``set_driving_cell``, since the timing model would count the port driver into every arc. The
constraint files keep the drivers and loads.

The port budgets of both levels count from the mean clock arrival at the level's own registers. The written
constraints name the register that stands nearest that mean at SS as the reference pin of every port delay, so they
read without the project's helper scripts. The timing views do not carry the exceptions that end at the first stage
of a synchronizer, so a view written from the functional constraints alone gives ``rst_n`` and ``cfg_rst_n`` setup
and hold checks against both clocks. The top's views are therefore written with every path from the two resets
taken out (``flow/handoff/views_resets.sdc``), and they have no timing arc at those pins. The bound that the top
puts on the resets is handed over in ``c3d_top_resets.sdc`` (see Resets).

The SRAM macros have a timing model at the typical corner only, which the slow and fast corners reuse, and an
abstract without a layout. Every timing figure of a path that starts or ends at a macro is therefore an estimate, and
the macros are empty cells in both streams.

The target ends with checks. Every view must exist and hold something. The layouts must agree, so each level's
stream and the tile's views must be newer than its database, and the top's database newer than the tile views that
it was built on. Every view must be newer than the final database of each level that it comes from, so that no view
of an earlier layout is handed on. Each flat timing report must have read the parasitics of both levels and pass.
The top's abstract must leave the PLL keep-out as described under Floorplan (``scripts/check_keepout.py``), and no
Liberty view of the top may have a setup, hold, recovery or removal arc at ``rst_n`` or ``cfg_rst_n``
(``scripts/check_lib_arcs.py``). ``check-keepout-selftest`` runs the keep-out check on the abstract as the router
writes it and expects a fault on every layer, and ``check-reset-arcs-selftest`` runs the arc check on an FF view
written from the functional constraints alone and expects the eight reset checks.

Floorplan
---------

The tiles stand in two columns of four, west and east of the spine. Tile ``k`` stands in row ``k / 2`` from the
south, in the west column for even ``k``. Every tile has its pins on its own east edge. The east column is mirrored
about the vertical axis (MY), so that every pin edge faces the spine. The mirror keeps the pin order and the pin
heights, so every tile port lies at the same height above its tile's lower edge in all eight tiles.

The PLL keep-out lies at the south edge of the spine. It holds no cell and no metal below M8, and only the M8 and
M9 supply straps cross it. The top's abstract blocks every layer over the whole outline except in the keep-out,
where it has no obstruction below M8 and, on M8 and M9, exactly the strap shapes that cross it, cut at its edges.
The M9 straps are also the top's supply pins. A PLL can therefore be placed in the keep-out from the abstract as it
is handed over, and routed on M1 to M7 there. The keep-out and the straps are read from the top's database when the
abstract is written, and the check reads them again from the top's DEF.

.. include:: tables/floorplan.rst

Ports
-----

The input stream stands on the west edge and the output stream on the east edge, both within the middle channel.
The other ports stand on the south and north edges within the spine's span, ``clk`` and the inputs of scan chains 0
to 3 on the south edge west of the keep-out, next to tile 0, where those chains start. Places are
measured along the edge from the die's lower left corner, as y on the west and east edges and as x on the south and
north edges. Every pin keeps the place, layer and size that it had in release 1.0, from ``flow/c3d_top/pin_places.csv``,
and ``make check-top-pins`` compares the routed top's pins with that file. The port budgets are given in *Campbell-C3D plan*, section Timing targets, and are part of
``c3d_top_func.sdc`` and ``c3d_top_shift.sdc``.

.. include:: tables/top_pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 1.2 GHz in release 3.0, 1.0 GHz in release 2.0
     - 100 MHz
     - the tiles, the sequencer, the exchange and both streams
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - the register ring node and the ring side of both handshakes

The two clocks are asynchronous. Only the resets and the two register ring handshakes cross between them, each
through a synchronizer, and every path into a first synchronizer stage is bounded to one core period. Both clocks
have 30 ps of setup and 8 ps of hold uncertainty.

The top's ``clk`` tree reaches each tile's clock pin earlier than the top's own registers by about the tile's own
insertion delay, so that the tile's port registers switch with the top's. The figures below come from the top's
clock report of the release 2.0 build (run record *Power recovery, release 2.0*) and from the views of the tile in
that build. The report of the handed-off layout is ``c3d_top_clock.rpt``.

.. list-table:: ``clk`` insertion delay (ps)
   :header-rows: 1

   * - corner
     - top registers, mean
     - top registers, spread
     - tile clock pins
     - tile pins ahead of the top's mean
     - tile view, mean at its registers
     - tile view, clock tree path
   * - SS
     - 414.4
     - 404.2 to 425.4
     - 232.1 to 253.4
     - 161.0 to 182.3
     - 165.3
     - 152.1 to 178.4
   * - TT
     - 302.4
     - 294.6 to 309.4
     - 171.7 to 192.8
     - 109.5 to 130.7
     - 124.4
     - 115.0 to 133.3
   * - FF
     - 238.5
     - 230.4 to 246.4
     - 136.9 to 156.9
     - 81.5 to 101.5
     - 101.6
     - 93.7 to 109.3

In release 3.0, from the top's clock report of its hand-off and the tile's views in the same build, at SS: the top's
registers at 391.8 ps mean (382.1 to 404.2), the tile clock pins at 219.1 to 236.8 ps, 165.2 to 172.7 ps ahead of the
top's mean for tiles 0 to 5 and 154.9 to 155.1 ps for tiles 6 and 7, and the tile view's mean at its registers 175.0
ps; at FF 220.9 ps, 124.4 to 148.3 ps, 72.6 to 96.6 ps ahead and 107.4 ps. The top's hold repair covers the later
tiles 6 and 7 with hold cells on their inputs (run record *Speed grade 1.2 GHz, release 3.0*).

The tile view's clock tree path is its ``min_clock_tree_path`` and ``max_clock_tree_path`` at the smallest input slew.
The ``cfg_clk`` tree is separate and short. A chip clock tree that drives ``clk`` must meet the top's ``clk`` pin with
the top's own insertion delay in mind, and the top's timing views carry it as their clock tree path.

Resets
------

Both resets are active low and asynchronous at their pins. Each passes through a two-stage synchronizer of its own
into every domain that it resets, and acts synchronously after it. With ``test_mode`` at 1 the synchronizers are
bypassed, and in the ``shift`` mode each reset is timed as a synchronous input of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - domains
     - released
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core on ``clk``, and on ``cfg_clk`` the ring node's receiving side of the status handshake and sending
       side of the control handshake
     - ``in_ready`` stays low until the first control transfer from the ring has landed, at most 300 ``clk``
       cycles after the later of the rises of ``rst_n`` and ``cfg_rst_n``, with ``cfg_clk`` running
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the ring node on ``cfg_clk``, and on ``clk`` the core's receiving side of the control handshake and sending
       side of the status handshake. The core's control word stays.
     - the ring node leaves reset at the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, and the core
       takes control transfers once both resets have been high for 64 ``clk`` cycles

Both resets may be asserted and released together at power-up, in any order. The minimum lengths count cycles of
a running clock. The functional constraints bound each path from a reset pin to its first synchronizer stages to one
core period, without a hold check.

The top's timing views leave the resets out, so chip timing needs ``c3d_top_resets.sdc`` to keep that bound. The file
sets a maximum delay, without clock latency, to each reset pin of every ``c3d_top`` instance, of what the top's
worst path from the pin to a first stage leaves of the core period at SS. The top's own share is the delay from the
pin to the stage's data input, with the port driver of the functional constraints, and the stage's setup time. The
chip's share starts wherever its reset is launched and takes its own driver. No hold check applies. OpenSTA takes
such a macro pin as an internal path endpoint, with a warning that it is not a valid endpoint. The figures below
come from the top built on the released tile, and the file keeps those of its own layout in its comments.

.. list-table:: Reset budgets at SS (ps)
   :header-rows: 1

   * - reset
     - first stage
     - pin to the stage's input
     - left to the chip
   * - ``rst_n``
     - ``u_core_reset_sync``
     - 123.1
     - 859
   * - ``rst_n``
     - ``u_core_reset_ring_sync``
     - 56.0
     - 924
   * - ``cfg_rst_n``
     - ``u_ring_reset_core_sync``
     - 718.0
     - 282
   * - ``cfg_rst_n``
     - ``u_cfg_reset_sync``
     - 383.7
     - 613

The rest of each 1,000 ps is the stage's setup time, -0.9 to 19.8 ps. The smaller figure of each reset is the bound
in the file. The ``cfg_rst_n`` path to the core's receiver is long, because it carries the hold cells that the
shift mode's early input delay asked for.

Scan
----

Scan is full. Every flop is a scan flop, except the first stage of each synchronizer, and no chain mixes clocks.
Chains 0 to 3 run on ``clk`` and chain 4 on ``cfg_clk``. Chains 0 to 3 pass through the matching chain of every
tile, from tile 0 to tile 7, and through a strip of the top's own ``clk`` flops. The kit's scan flop has an inverting
output only, so the data inverts at every flop of a chain. The chain files list every element in shift order.

.. list-table:: Test control settings
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``cfg_clk``
   * - functional
     - 0
     - 0
     - 1.0 GHz
     - 100 MHz
   * - shift
     - 1
     - 1
     - 100 MHz
     - 100 MHz

``scan_en`` is also the test enable of every clock gate, so the gated registers shift too.

.. include:: tables/scan_chains.rst

Supply
------

The supply nets are ``VDD`` and ``VSS`` at 0.7 V nominal. The tile's supply pins are its M6 straps, which the
top's M7 straps cross and join over every tile. The top adds horizontal M8 and vertical M9 straps over the whole die,
and its supply pins are its M9 straps. The widths and pitches of the pins are given with each level's port table, and
those of the M8 and M9 straps under Floorplan.

Static IR drop is limited to 3% of the supply on each rail, shared as 1.0% inside the tile and 2.0% in the top's
grid. The drop analysis fed each net over every supply pin of the level along its whole length, on the pins' highest
layer, since the sign-off configurations name no feed points. The tile was fed over its M6 straps and the top over
its M9 straps. A chip grid that delivers the supply at discrete bumps adds its own drop to the 3%, and that drop
has not been measured. Power is taken at the typical corner on the testbench's workload, with 2.5 mW for every SRAM
macro, and the top counts each tile with the power of the tile's own run.

From release 2.0 each tile stops its own clock at the root of its tree while it has no command and no load beat, and
each SRAM macro's clock runs only in the cycles that access it. Nothing of this is seen at the top's ports, and a
frame's latency after any idle time equals that of a frame from busy. The engine's power therefore depends strongly
on its duty. On the workload run, frames back to back, a tile draws 35.13 mW and the top 285.27 mW; in the idle run's
quiet window, with ``clk`` and ``cfg_clk`` running, a tile draws 15.83 mW and the top 127.65 mW. Of these, 15 mW a
tile and 120 mW in all are the SRAM estimate, which is drawn whatever the duty, and 0.78 mW a tile is leakage, most
of it in the macros' views. A chip power budget that takes the macros' real idle power in place of the estimate
should take the idle figure less the estimate, 0.83 mW a tile and 7.65 mW for the engine.

.. list-table::
   :header-rows: 1

   * - level
     - fed over
     - share
     - measured
     - run
   * - tile
     - the M6 supply straps
     - 1.0% (7 mV)
     - 0.35% (2.5 mV, estimate)
     - run record *Power recovery, release 2.0*, release build
   * - top
     - the M9 supply straps
     - 2.0% (14 mV)
     - 1.29% (9.0 mV, estimate)
     - run record *Power recovery, release 2.0*, release build

Tile
----

Every tile port lies on the tile's east edge in the order of ``flow/c3d_tile/pin_order.txt``, each bus from bit 0
up, from 40 um above the tile's lower edge at a pitch of 0.288 um, on M4 and M6 in turn. A pin whose M6 place would
meet a supply strap takes M4 instead. Every input except ``clk`` is captured by a register at the tile's edge, and
every output leaves from one.

In release 3.0 each functional port has 450 ps of the 833 ps period outside the tile at most and 0 ps at least,
counted from the mean clock arrival at the tile's registers, which leaves 383 ps inside the tile, and the scan data
ports keep 550 ps outside. In release 2.0 each port has 550 ps of the 1,000 ps period outside the tile at most and 0
ps at least, which leaves 450 ps inside. Tile 0's ``scan_in`` pins are driven from the
top's ``scan_in`` ports through the port buffer, one more buffer and the hold cells that the tile's input asks
for, so those ports have 300 ps of input delay and the path to tile 0 the
rest. The budgets are checked in flat timing with
extracted parasitics of both levels in every tile instance. ``clk`` has no budget.

.. include:: tables/tile_pins.rst

Spare cells
-----------

Both levels carry spare cells for fixes in metal alone, in islands of one tie-low cell and the spares that it ties:
three inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a scan flop (``SDFHx1``) and a tie-high
cell, with a plain flop (``DFFHQNx1``) as well in the top. All have the regular threshold voltage. The tile has 28
islands (364 spares), so that every free site of its core lies within 20 um of a spare of every kind, and the top 18
(252 spares) along the spine and in the middle channel. ``spares.csv`` lists them, and *Campbell-C3D plan*, section
Spare cells, gives the mix and the grid.

Each spare's inputs, the flops' clock, scan input and scan enable included, are tied low by its island's
``spare_ISLAND_tie`` on the net ``spare_ISLAND_tie_net``. Outputs are open. Spares are placed FIXED, marked do not
touch, belong to no scan chain and take no part in the function, so equivalence, scan and timing are those of the
layout without them.

A fix is made on the final database of the level it changes:

1. Synthesize the changed RTL with only the spare kinds available, and take the cones of the registers and ports
   whose function changed, back to registers and ports that both netlists share.
2. Give each cone cell the nearest free spare of its kind to the pins that it connects to. A spare is free while all
   its inputs are on the tie net and its output is open. A kind with no free spare within 20 um of those pins means
   that the fix cannot be made in metal.
3. Take the chosen spares' inputs off the tie net and connect the cone. A new flop's clock pin goes to the leaf net
   of the clock tree that clocks the register next to it, which adds one sink to that net. The input or port that
   the cone replaces leaves its old driver, whose cells stay where they are, unloaded.
4. Route the changed nets alone, on M1 to M6 in the tile and M1 to M7 in the top (M7 alone over the tiles), and
   leave every cell and filler where it is.
5. Sign the level off with a ``[frozen]`` table that keeps ``base_layers`` against the database before the fix, and
   ``equiv`` against the changed RTL.

The project shows such a fix once, on a scratch copy of the tile, in the run record *Spare cells, release 1.2*. That
trial is not part of any view handed over.

Top respin
----------

Releases 3.1 and 2.1 hand over a new top of each grade on the tile of release 3.0 and 2.0, which is the same layout,
GDS and views as in those releases (DEF checksums ``76739d28`` and ``8e8a4978``). The die, the tile places and
mirroring, the top's pins and pin order, the stream and ring budgets and the tile port budgets are those of releases
3.0 and 2.0; the sign-off of each new top checks its ports, pins, pin order and outline against the top it replaces.
Its views come from ``make handoff-3-1`` into ``build/handoff_3_1`` and ``make handoff-2-1`` into
``build/handoff_2_1``, in the same form as above.

The top's ``clk`` tree drives the tiles' clock pins through a tree of their own, symmetric about the spine and the
middle channels, with its root set so that the pins lead the top's registers by the tile's insertion delay at SS.
From the top's clock reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 2.1
   * - top's registers at SS, mean (range)
     - 472.3 ps (462.9 to 482.7)
     - 450.2 ps (440.1 to 473.6)
   * - tile clock pins at SS; ahead of the mean
     - 291.8 to 294.4 ps; 177.9 to 180.5 ps
     - 277.6 to 279.4 ps; 170.9 to 172.6 ps
   * - ahead of the mean at FF
     - 76.1 to 77.4 ps
     - 83.5 to 84.6 ps
   * - tile's mean insertion delay, SS and FF
     - 175.0 and 107.4 ps
     - 165.3 and 101.6 ps
   * - least time outside a tile at FF, flat timing
     - 4.5 ps
     - 4.8 ps (at SS; 5.8 ps at FF)

At 1.2 GHz the tiles' registers run about 30 ps behind the top's at FF, and the top's hold repair keeps a 20 ps
reserve at the tiles' inputs for it. A chip that reads the top's views times every tile port through them, and flat
timing of both levels on the handed-over netlists and parasitics holds every tile port budget at both grades.

The functional constraints bound each reset pin's path inside the top to half the period, and
``c3d_top_resets.sdc`` gives the chip the rest of the period less the top's worst path, at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - release 3.1 (833 ps)
     - release 3.0
     - release 2.1 (1,000 ps)
     - release 2.0
   * - ``rst_n``
     - 616 ps
     - 650 ps
     - 776 ps
     - 859 ps
   * - ``cfg_rst_n``
     - 689 ps
     - 119 ps
     - 866 ps
     - 282 ps

In ``shift`` each reset's path into the other clock's first synchronizer stage has no hold check, as in ``func``,
and ``cfg_rst_n`` carries no hold cell at either grade (release 3.0: eight, release 2.0: four).

Releases 3.2, 2.2 and 4.1
-------------------------

Releases 3.2, 2.2 and 4.1 hand over new tops in place of those of releases 3.1, 2.1 and 4.0, with the register
ring's handshakes mended (*Campbell-C3D interface*, section Resets), on the same tiles (DEF checksums ``76739d28``,
``8e8a4978`` and ``492e9035``). The die, the tile places and mirroring, the top's pins and pin order, the stream and
ring budgets and the tile port budgets do not change, and the sign-off of each new top checks its ports, pins, pin
order and outline against the top of release 3.0, 2.0 or 4.0. Its views come from ``make handoff-3-2``,
``handoff-2-2`` and ``handoff-4-1`` into ``build/handoff_3_2``, ``build/handoff_2_2`` and ``build/handoff_4_1``, in
the same form as above. Figures from the new tops' clock reports, flat timing and reset constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2
     - release 2.2
     - release 4.1
   * - tile clock pins ahead of the top's registers, SS
     - 182.3 to 184.0 ps
     - 174.8 to 175.6 ps
     - 172.1 to 174.4 ps
   * - the same at FF
     - 86.2 to 87.5 ps
     - 90.0 to 90.5 ps
     - 89.7 to 90.9 ps
   * - least time outside a tile, flat timing
     - 18.9 ps
     - 0.8 ps
     - 11.3 ps
   * - time left to the chip at SS, ``rst_n`` and ``cfg_rst_n``
     - 599 and 689 ps
     - 812 and 822 ps
     - 734 and 648 ps

8-lane derivative
-----------------

Release 4.0 is a lower-cost engine with ``LANES`` = 8 in smaller tiles and a smaller die, at 1.0 GHz (*Campbell-C3D
plan*, section 8-lane derivative). A frame takes 31,751 cycles, 31.75 us, against 16,074 in the 16-lane part. Its
views come from ``make handoff-4-0`` into ``build/handoff_4_0``, from ``build/c3d_tile_4_0`` and
``build/c3d_top_4_0``, in the same form as above. The ports, packets and registers are those of the 16-lane part.

.. list-table::
   :header-rows: 1

   * - item
     - release 4.0
     - releases 2.0 and 3.0
   * - die
     - 270.810 x 433.620 um
     - 287.226 x 459.540 um
   * - tile outline
     - 107.352 x 98.280 um
     - 115.560 x 104.760 um
   * - keep-out
     - x = 112.905 to 157.905 um, y = 0 to 35 um
     - x = 121.113 to 166.113 um, y = 0 to 35 um
   * - stream pins
     - middle channels, y = 210.8 to 222.7 um
     - middle channels, y = 223.9 to 235.7 um
   * - north and south pins
     - those of release 1.0, 8.208 um west
     - those of release 1.0
   * - tile pin band
     - from 40 um above the tile's lower edge, 0.24 um a pin, to 90.6 um
     - from 40 um, 0.288 um a pin

Every port keeps its place relative to the spine's centre line and the middle channels, so a chip route to the
16-lane top moves with the die's edge. The tile's port budgets are those of the 1.0 GHz grade: 550 ps outside and
450 ps inside for every port, with a minimum of 0 ps outside. The flat timing of release 4.0 took at most 317.3 ps
outside the tile at SS for a functional port and left at least 14.3 ps at FF.

The top's ``clk`` tree drives the tiles' clock pins through a tree of their own that is symmetric about the spine and
the middle channels, with its root set so that the pins lead the top's registers by the tile's insertion delay at
SS. From the top's clock report of release 4.0: the top's registers at 460.7 ps mean (449.4 to 480.9) at SS and 270.8
ps (259.2 to 280.2) at FF, the eight tile pins at 295.9 to 296.8 ps and 180.3 to 181.0 ps, 163.9 to 164.8 ps and
89.8 to 90.5 ps ahead of the mean, against the tile view's 164.8 and 99.2 ps.

The functional constraints of the derivative bound each reset pin's path inside the top to half the period, 500 ps,
and ``c3d_top_resets.sdc`` gives the chip the rest of the period less the top's worst path: ``rst_n`` 780 ps and
``cfg_rst_n`` 649 ps at SS (release 3.0: 650 and 119 ps at 833 ps). In ``shift`` each reset's path into the other
clock's first synchronizer stage has no hold check, as in ``func``.

Building
--------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make handoff-3-1``, ``make handoff-2-1``
     - every view of release 3.1 in ``build/handoff_3_1`` and of release 2.1 in ``build/handoff_2_1``, then the check
   * - ``make handoff-4-0``
     - every view of release 4.0 in ``build/handoff_4_0``, then the check
   * - ``make handoff-2-0``
     - every view above in ``build/handoff`` from the layouts of release 2.0, then the check; it remakes any level
       whose final database is out of date (``make handoff`` does the same for release 1.2)
   * - ``make handoff-doc-2-0``
     - the generated tables of this document under ``doc/tables``, from the views of release 2.0
   * - ``make power-tile-spare``
     - the abstract and timing views of the tile of release 2.0 in ``build/c3d_tile_2_0/views``, on which the top of
       release 2.0 is read
   * - ``make tile-spare-views``
     - the abstract and timing views of the tile with spares in ``build/c3d_tile_spare/views``, on which the top of
       release 1.2 is read
   * - ``make tile-eco-views``
     - the views of the tile of release 1.1 in ``build/c3d_tile_eco/views``, on which the top was laid out

Each timing view is written in a session of its own, which reads the kit's libraries of one corner, the tile's
view of the same corner for the top, the final database, its extracted parasitics and the constraints without
driving cells. The abstract comes from the slow corner's session. The constraint files are written from a session
at SS. The tile's SPEF is extracted from its final database, since the tile's last step extracts for its own timing
only, and the top's is the one that its last step wrote. Flat timing runs the project's flat timing target on the
handed-off netlists and SPEF files, laid out as a sign-off run's, in ``build/handoff_work``. The runs take
``THREADS`` threads on the cores ``CPUS``.
