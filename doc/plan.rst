Campbell-C3D plan
=================

Campbell-C3D computes three causal 3x3x3 convolution layers of 16 INT8 channels on a 16 x 12 feature map, once for
every video frame, in ASAP7 at 1.0 GHz. It is built on two hardened levels. The tile (``c3d_tile``) owns two output
channels and is laid out once and placed eight times. The top (``c3d_top``) holds the frame and layer sequencer, the
activation exchange, the two 128-bit streams and the register ring node, and places the tiles. The engine has
169,249 placed cells (8 x 19,564 in the tiles and 12,737 in the top) and 48 SRAM macros (six in each tile), for the
reason given under Planned size.

This document is the specification of the design. Ports, packet formats, registers and the ordering rules seen at the
ports are given in *Campbell-C3D interface* and are not repeated here.

Computation
-----------

Each layer forms, for every output channel and pixel, a sum of 27 taps x 16 input channels = 432 products of signed
INT8 values. The largest product magnitude is 128 x 128 = 16,384, so a sum is at most 432 x 16,384 = 7,077,888 in
magnitude, which is below 2^23 = 8,388,608 and fits a signed 24-bit accumulator without overflow. Requantization
multiplies the non-negative sum after ReLU (below 2^23) by the 16-bit multiplier ``M``. The product and the rounding
term stay below 2^39, so requantization works on 39 bits and loses nothing before the shift. The exact formula, the
rounding and the padding rules are given in *Campbell-C3D interface*, section Computation.

Schedule
--------

Loop order
~~~~~~~~~~

The loop order is weight-stationary. A layer runs 27 tap passes in tap order ``t = 9dt + 3(dy+1) + (dx+1)``, so the
current frame comes first, then the two earlier ones, and inside each frame ``dy`` and then ``dx`` go from -1 to +1.
During a pass the weights of one tap stay in the stationary registers of the MAC array, and the 192 output pixels
stream past in raster order, one pixel a cycle. In each cycle the exchange broadcasts the 16 channels of the input
pixel ``(y+dy, x+dx)`` of frame ``n-dt`` (128 bits) to all tiles. Each tile forms two 16-term dot products, one for
each of its output channels, and adds them to the partial sums of that output pixel. The first pass writes the partial
sums, the middle passes read, add and write them, and the last pass sends the final sums to requantization, whose INT8
results are written into the ring cache as the next layer's input (or, for layer 2, into the staging region that the
drain reads).

``LANES`` is the number of input channels that a tile multiplies in one cycle. With ``LANES`` = 8 a pixel takes two
cycles. The two half dot products are added in a register after the adder trees, and the partial-sum read-modify-write
runs once per pixel, every second cycle. ``LANES`` must divide 16 so that a pixel takes a whole number of cycles,
which leaves 16 and 8 in the accepted range of 8 to 16.

Cycle budget
~~~~~~~~~~~~

The sequencer's schedule is fixed. Layer ``l+1`` of a frame starts only after the last ring write of layer ``l`` has
landed, and layer 0 starts only after the whole input frame is in the ring cache. The sequencer waits ``LAYER_GAP``
cycles after each layer and before the first layer of every frame.

.. list-table::
   :header-rows: 1

   * - item
     - cycles, ``LANES`` = 16
     - cycles, ``LANES`` = 8
   * - one tap pass, 192 pixels
     - 192
     - 384
   * - one layer, 27 passes
     - 5,184
     - 10,368
   * - ``LAYER_GAP``
     - 32
     - 64
   * - three layers, each with the gap that follows it
     - 15,648
     - 31,296
   * - input load of the first frame, a header and 192 beats, and the ingress pipeline
     - 200
     - 200
   * - gap before layer 0
     - 32
     - 64
   * - drain, a header and 192 beats, and up to 22 cycles of latency
     - 215
     - 215
   * - first frame after a reset, in all
     - 16,095
     - 31,775
   * - limit, 17,500 x 16 / ``LANES``
     - 17,500
     - 35,000
   * - margin
     - 1,405 (8.0%)
     - 3,225 (9.2%)

The passes and the gaps double at ``LANES`` = 8, while the input load and the drain, which run at one beat a cycle, do
not. The frame time therefore nearly doubles. Doubling the whole frame (32,190 cycles) still stays under 35,000, so
the ``LANES`` = 8 figure holds even if the drain were paced at the compute rate. The sign-off figure
``frame_cycles_at_16_lanes`` scales the measured frame by ``LANES`` / 16, which gives about 15,890 at ``LANES`` = 8.

``LAYER_GAP`` = 32 is derived from the pipeline of the last command of a layer, captured by the tile at edge ``C``.
Its operand reaches the operand register at ``C+8``. The multipliers' partial-product reduction, the product adder and
four adder-tree levels give the dot product after ``C+14``, the partial-sum add ends at ``C+15``, the three
requantization stages at ``C+18`` and the lane assembly at ``C+19``. The word then waits behind at most four queued
words, which drain one a cycle because no reads run during the gap, so the last write lands by ``C+24``. The next
layer's first command is captured at ``C+32`` and samples its ring address at ``C+34``, ten cycles later. At ``LANES``
= 8 the same pipeline is at most two cycles longer, against a gap of 64.

The drain latency is counted from the sequencer's command register. A drain command reaches the tile two cycles later,
its word is in R3 (see below) after seven cycles, and it leaves the output register after nine. The 22 cycles of the
budget hold these nine and the start of the credit loop with margin. Frames after the first one are loaded while the
previous frame runs layers 1 and 2, so back-to-back frames repeat every 15,648 + 192 + 32 = 15,872 cycles, below the
first frame's figure.

Choice of LANES
~~~~~~~~~~~~~~~

``LANES`` is set to the value whose tile comes nearest the 26,000 cells on which the tile outline is based (see
Floorplan). The first synthesis at the slow corner gave 16,746 cells at ``LANES`` = 16 and 12,196 at ``LANES`` = 8
(runs record "c3d_tile, first placement"), so ``LANES`` is 16. The RTL takes ``LANES`` from the define ``C3D_LANES``,
and the ``LANES`` = 8 build is still simulated in CI.

Planned size
~~~~~~~~~~~~

The specification estimates 26,000 cells in each tile and 12,000 in the top, about 220,000 placed cells in all. At
``LANES`` = 16, the top of the accepted range, the tile synthesizes to 16,746 cells and is routed with 19,564, the
clock tree, scan, hold and repair cells included. The top's own logic synthesizes to 6,809 cells and is routed with
12,737, most of the difference being hold and slew buffers on the long exchange, stream and scan wires. The engine
therefore has 8 x 19,564 + 12,737 = 169,249 placed cells, not 220,000 (figures of the release 1.0 build). The estimate was made before the
logic was written. The MAC array of 16 lanes for two channels, the partial-sum and requantization pipeline, the
ring queues and the port registers are all that a tile needs, and ``LANES`` cannot go higher, so the tile stays at
this size. No logic is added to reach the estimate and none was cut to stay below it. The tile outline was fixed
from the synthesized area (see Floorplan), so the smaller count keeps the 54% starting utilization.

Memory maps
-----------

Every tile holds six macros. The word layouts of the ring cache and of the weight memories are part of the interface
(*Campbell-C3D interface*, sections Ring cache map and Weight payload). This section adds why they fit and how the
macros are shared.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - words per macro
     - used
     - share
   * - ring cache
     - ``fakeram_256x64``, single port
     - 2
     - 256
     - 240 (480 words in both)
     - 94%
   * - weights
     - ``fakeram_256x64``, single port
     - 2
     - 256
     - 165 (162 weight words and 3 parameter words)
     - 64%
   * - partial sums
     - ``fakeregfile_128x64``, one read and one write port
     - 2
     - 128
     - 96
     - 75%

Ring cache
~~~~~~~~~~

A ring word holds four horizontally adjacent pixels of the tile's two channels (4 x 2 x 8 = 64 bits), so a region of
192 pixels takes 48 words. Each layer's input needs three frame slots, because a tap reaches back two frames, and the
layer 2 output needs one staging region for the drain. The 3 x 3 + 1 = 10 regions take 480 words, 240 in each macro.

Word ``w`` lies in macro ``w mod 2`` at address ``w / 2``. Every region starts at an even word (48r), and a row takes
the four words ``4y`` to ``4y+3``, so columns 0 to 3 and 8 to 11 lie in macro 0 and columns 4 to 7 and 12 to 15 in
macro 1. Every compute command reads the word of its input pixel, and the reads of a pass alternate between the two
macros in runs of at most four cycles at every tap offset.

.. list-table::
   :header-rows: 1

   * - ``dx``
     - macro read in the 16 cycles of one row (0 or 1, or z for padding without a read)
   * - -1
     - z, 0 0 0 0, 1 1 1 1, 0 0 0 0, 1 1 1
   * - 0
     - 0 0 0 0, 1 1 1 1, 0 0 0 0, 1 1 1 1
   * - +1
     - 0 0 0, 1 1 1 1, 0 0 0 0, 1 1 1 1, z

Rows outside the map (``dy`` at the border) and frames outside the history are read as zero without a read. Each macro
is therefore idle at least four cycles in every eight (eight in sixteen at ``LANES`` = 8). Writes come from
requantization, one word per four output pixels, and from the load path, one word per four beats. Both alternate
between the macros, so each macro receives at most two words in eight cycles (three in sixteen at ``LANES`` = 8), well
within its idle cycles.

Each macro has its own write queue of four words, written whenever that macro is not read. A single queue for both
macros does not work, because a word for the macro being read blocks words for the idle one. ``ld_ready`` is 1 while
each queue holds at most one word. After it falls the ingress sends at most eight more beats, which the tile accepts.
They complete at most two words, one for each macro, so each queue keeps room for a requantization word.
Requantization never waits. A full queue would drop its word and raise ``xg_error``, which the top turns into the
sticky ring overflow error.

Weight memories
~~~~~~~~~~~~~~~

Weight memory ``s`` of tile ``k`` holds output channel ``2k+s``. One tap of one output channel is 16 weights of 8
bits, two words. The 27 taps of a layer take 54 words and the three layers 162 (words 0 to 161), followed by one
parameter word per layer (words 162 to 164) with ``M`` in bits 15:0 and ``S`` in bits 20:16. The weight packet carries
2 x 165 words x 4 lanes = 1,320 beats, so a weight load takes 1,322 cycles with ``in_valid`` held at 1, since
``in_ready`` is 0 in the cycle after its header (*Campbell-C3D interface*, section Packet handling).

During a pass the weight unit reads the next tap's two words from each weight memory into shadow registers and copies
them into the stationary registers when the next pass reaches the operand register. It never fetches across a frame
boundary. At every frame start it fetches layer 0's first tap before the frame's first operand reaches the operand
register, eight cycles after the first command. Weight words are written only from the load path, as whole words, and
only while no frame is in flight.

Partial sums
~~~~~~~~~~~~

Partial-sum memory ``s`` holds output channel ``2k+s``. A word holds two pixels of 24 bits, pixel ``2w`` in bits 23:0
and pixel ``2w+1`` in bits 47:24 of word ``w``, with bits 63:48 unused. The 192 pixels take 96 words.

.. list-table::
   :header-rows: 1

   * - pixel
     - bits
     - write mask
   * - ``2w``
     - 23:0
     - ``64'h0000_0000_00FF_FFFF``
   * - ``2w+1``
     - 47:24
     - ``64'h0000_FFFF_FF00_0000``

The read of a pixel comes two cycles before its write. The other pixel of the same word is read in between and writes
its own half under the complementary mask, so it cannot overwrite the first pixel's sum with a stale copy. The same
half word is touched again only one pass (192 pixels) later, and no bypass is needed. The first pass does not read,
and the last pass sends the sum to requantization without writing it back.

Exchange path
-------------

The exchange carries a 16-bit slice from every tile's ring cache to the die center and broadcasts the 128-bit vector
back to all tiles. The tap schedule allows six register stages from the ring read to the operand register, equal for
all tiles. The edges below are counted from the capture of the command at the tile (edge ``C``).

.. list-table::
   :header-rows: 1

   * - register
     - place
     - edge
     - path to the next register
     - length
   * - R0
     - ring macro, samples the read address
     - ``C+2``
     - macro read and lane select
     - below 30 um
   * - R1
     - ``xg_data``, the tile's gather output register
     - ``C+3``
     - tile pin to the top
     - below 30 um
   * - R2
     - top gather register beside each tile, in the spine
     - ``C+4``
     - along the spine to the center
     - about 200 um
   * - R3
     - 128-bit assembly register at the die center
     - ``C+5``
     - along the spine to the tile row, or to the output FIFO in the drain
     - up to about 185 um
   * - R4
     - broadcast register beside each tile row
     - ``C+6``
     - into both tiles of the row
     - up to about 40 um
   * - R5
     - ``xb_data``, the tile's input register
     - ``C+7``
     - to the MAC array beside the pin edge
     - below 40 um
   * - R6
     - operand register in the MAC array
     - ``C+8``
     -
     -

The long hops are R2 to R3 and R3 to R4, and their length follows from the floorplan. The gather pins lie about 10 um
into each tile's pin band, at y = 52 um in the south row and y = 400 um in the north row, while R3 sits at the die
center (144, 228 um). The south row's R2 to R3 route therefore runs 176 um along the spine and about 26 um across it,
about 200 um in all, and the north row's about 198 um. A hop of 200 um at the slow corner is estimated from the kit's
data as a flop's clock to output of about 100 ps, four repeater stages of about 65 ps on M4 to M7 (at most 20 ohm/um
and 0.19 fF/um), and a setup time of about 25 ps, about 400 ps with the 5% derate. The 1,000 ps period less 30 ps of
uncertainty leaves 970 ps, so each hop keeps more than 500 ps for clock skew between the spine's ends and for the
error of this estimate. R0 to R1 starts at the macro, whose model gives 218 ps from clock to read data at the typical
corner only, so its figure is an estimate.

The top's clock tree reaches each tile's clock pin earlier than the top's own registers by the tile's clock insertion
delay, so that R1 and R5 switch with R2 and R4.

Tile units
----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``c3d_tile``
     - Instantiates the units and the six macros, and registers every input at the tile edge, the core reset included.
   * - ``c3d_tile_ctrl``
     - Decodes the sequencer command into the ring read (tap offset, region, padding, history) and carries it down
       the pipeline to meet its operand, its partial sum and its requantization.
   * - ``c3d_ring``
     - Issues ring reads and selects the 16-bit lane into ``xg_data``. Assembles load beats and requantized pixels
       into 64-bit words and writes them through one queue per macro. Drives ``ld_ready`` and ``xg_error``.
   * - ``c3d_wbuf``
     - Fetches each tap's weights into shadow registers, loads the stationary registers at the pass boundary and holds
       the layer's requantization parameters. Writes assembled weight words from the load path.
   * - ``c3d_mac_array``
     - Holds the input and operand registers (R5, R6), 2 x ``LANES`` signed 8 x 8 multipliers and two adder trees.
       No stage holds more than a partial-product reduction or one carry-propagate adder. At ``LANES`` = 8 it adds
       the two halves of a pixel in a register after the trees.
   * - ``c3d_psum``
     - Runs the read-modify-write of both output channels on the two partial-sum macros.
   * - ``c3d_requant``
     - Applies ReLU, the multiplier and rounding, the shift and saturation in three stages.
   * - ``c3d_sram_sp``, ``c3d_sram_2p``, ``c3d_clock_gate``, ``c3d_sync``
     - Wrap ``fakeram_256x64``, ``fakeregfile_128x64``, ``ICGx1`` and the two-stage synchronizer. The project's macro
       models replace the whole word (single port) or the masked bits (two port) on a write, as the macros do.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``c3d_top``
     - Instantiates the units and the tiles, synchronizes both resets and registers the core reset before it fans out.
   * - ``c3d_seq``
     - Runs the frame and layer sequence and issues one command a cycle (one every second cycle in compute at
       ``LANES`` = 8) through a register at the center and one beside each tile row. Paces the drain by the output
       FIFO's credits and starts no frame while a weight packet is written.
   * - ``c3d_xchg``
     - Holds R2 beside every tile, R3 at the center and R4 beside every tile row, and collects ``xg_error`` into the
       overflow error bit.
   * - ``c3d_ingress``
     - Checks packet headers, lengths and ``in_last``, scatters each beat as eight 16-bit slices over the load path
       (through a register at the center and one beside each row), counts accepted frames that are not yet drained,
       and holds ``in_ready`` low for the interlocks of *Campbell-C3D interface*, section Ordering rules.
   * - ``c3d_egress``
     - Holds the 12-entry output FIFO, adds the header beat and ``out_last``, and drives the output stream from
       registers.
   * - ``c3d_cfg_ring``
     - Holds the 64-bit ring shift register and the control register on ``cfg_clk``, and both repeating handshakes
       between ``cfg_clk`` and ``clk``.
   * - ``c3d_handshake_send``, ``c3d_handshake_receive``
     - The two halves of a four-phase request and acknowledge handshake, each on its own clock, with ``c3d_sync`` on
       the signals that it receives.

The output FIFO must hold the drain's credit round trip of eight to nine cycles plus two, or the drain would run at
eight beats in nine cycles. Twelve entries give that with one to spare.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - pin
     - drives
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - south edge, beside the PLL keep-out
     - the tiles, the sequencer, the exchange and both streams
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - north edge, at the spine
     - the ring node and the ring side of both handshakes

The ``func`` mode holds ``scan_en`` and ``test_mode`` at 0. The ``shift`` mode holds both at 1 and runs both clocks at
100 MHz. The two clocks are asynchronous in both modes and are timed as separate clock groups. Only the resets and the
two handshakes cross between them, each through ``c3d_sync``. A handshake holds its data stable from the request to
the acknowledge, so the data bits need no timed path across the clocks.

Both handshakes are four-phase and repeat without end. Each side acts only on the level of the other side's signal, so
after a reset of either side the pair returns to a clean transfer by itself. Each sender drops its request while the
receiving side is in reset, as that reset's own synchronizer on the sender's clock sees it (``ring_running`` on
``clk``, ``core_running`` on ``cfg_clk``). A request held across the receiver's reset would otherwise land after it
with a word taken before it, so the first transfer after a reset of either side carries a word taken after that reset.
A receiver loads the word from the data's own two synchronizer stages, which sample the data no later than the
receiver's synchronizer samples the sending side's reset. The sender clears its word only after that reset, so a word
cleared by the sending side's reset is never loaded. One round trip takes up to ten cycles of the receiving clock (the
first edge, two synchronizer stages, a settling stage and the acknowledge register, twice) and eight cycles of the
sending clock. The control handshake (sent on ``cfg_clk``) takes at most 8 x 10 + 10 x 1 = 90 ns and the status
handshake (sent on ``clk``) at most 8 x 1 + 10 x 10 = 108 ns. After a reset of one side, the first complete transfer
lands within two round trips, 180 ns for control and 216 ns for status. The core takes control transfers once both
resets have been high for 64 ``clk`` cycles, and its reset's release adds up to four, so the first control transfer
lands at most 4 + 64 + 180 = 248 ``clk`` cycles after the later release at 1.0 GHz and 284 at 1.2 GHz, within the 300
cycles of *Campbell-C3D interface*, section Resets.

Resets
------

Both resets are asynchronous at their pins. Each passes through its own ``c3d_sync`` and then acts synchronously on
every flop, and ``test_mode`` bypasses the synchronizer. The synchronized core reset is registered once at the top and
once at the edge of each tile before it fans out. What each reset does on its own is given in *Campbell-C3D
interface*, section Resets. The macros are not reset. A core reset clears the history and weights-valid, so no stale
word is read before it is written again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - edges needed
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 1 first edge that may find the synchronizer unresolved, 2 synchronizer stages, 1 top reset register, 1 tile
       reset register, 1 for a clock gate whose enable comes from a register, 1 edge at which every flop takes the
       reset, 7 in all
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 1 first edge, 2 synchronizer stages, 1 edge at which every ring flop takes the reset, 4 in all

The core reset needs seven edges and is specified at 16, which leaves nine for a slower release of the synchronizer
and for reset registers added in timing closure. The ring node's clock gate takes its enable straight from the
synchronized reset, so it adds no edge, and the ``cfg_clk`` domain has no reset register, so four cycles cover it.
``in_ready``, ``out_valid`` and the core's handshake outputs come from registers that this registered reset clears.
They fall within four ``clk`` cycles (sampling edge, second synchronizer stage, top reset register, output register)
and only at ``clk`` edges.

Neither reset needs to cover the handshakes. The handshakes recover by themselves within two round trips, as shown
above, and ``in_ready`` stays low after a core reset until the first control transfer has landed. Each reset at its
minimum length is seen by the synchronizer on the other clock, which the senders use: 16 ``clk`` cycles last at least
13.3 ns, longer than a ``cfg_clk`` period, so at least one ``cfg_clk`` edge samples the core reset clear of its edges,
and 4 ``cfg_clk`` cycles span 40 ``clk`` cycles or more. The core takes control transfers only 64 ``clk`` cycles after
its reset ends, later than the ring's sender can have dropped and raised its request again.

Clock gating and scan
---------------------

Register groups that hold a value for many cycles or idle between frames are clocked through ``c3d_clock_gate``. These
are the exchange registers R2 to R4 and the command registers beside the rows, which idle between frames, the weight
shadow and stationary registers, which load once per pass, and the ring shift register, which moves only on a strobe.
Every gate's enable includes the reset of its domain, so every gated flop sees an edge during reset. The gate's test
enable is ``scan_en``.

Scan is full. Every flop is a scan flop except the first stage of each synchronizer, which stays out of every chain,
so no chain starts or ends on it. Chains do not mix clocks.

.. list-table::
   :header-rows: 1

   * - top chain
     - clock
     - path
   * - 0 to 3
     - ``clk``
     - ``scan_in[c]``, chain ``c`` of tiles 0 to 7 in order, the top's own ``clk`` flops of chain ``c``,
       ``scan_out[c]``
   * - 4
     - ``cfg_clk``
     - ``scan_in[4]``, every scan flop on ``cfg_clk``, ``scan_out[4]``

Each tile has four chains on ``clk`` with their own ports in the RTL, which joins them from ``scan_in`` through tiles 0
to 7. The stitching keeps those connections and appends the top's own flops behind tile 7, so that chains 0 to 3
enter at the south edge beside tile 0 and leave at the north edge. The top's flops are stitched after placement,
grouped by the clock gate that drives them, so that a chain crosses between branches of the clock tree only where a
group ends. With the tile placement given under Floorplan, each tile-to-tile hop of a chain
either crosses the spine or climbs one row.

Floorplan
---------

The die is portrait. The tiles stand in two columns of four, west and east of a vertical spine at the die center,
which holds all the top's logic. Tile ``k`` stands in row ``k / 2``, counted from the south, in the west column for
even ``k`` and the east column for odd ``k``. The east column is mirrored about the vertical axis, so every tile's pin
edge faces the spine and every tile uses the same pin order. Three horizontal channels separate the four rows on each
side.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - tile cells and macros
     - synthesized tile at RTL freeze, each flop counted as its scan twin, with the six macros
     - 6,323 um2
   * - tile macros
     - 4 x (16.72 x 42.00) + 2 x (8.36 x 33.60) = 4 x 702.2 + 2 x 280.9
     - 3,371 um2
   * - tile core at 54% utilization
     - 6,323 / 0.54
     - 11,709 um2
   * - tile core
     - sides in the proportion 104 : 116 (below), each rounded up to the macro grid of 0.432 x 2.16 um
     - 114.480 x 103.680 um, 11,869 um2 (53.3%)
   * - tile outline
     - core with a margin of two rows (0.54 um) on each side
     - 115.560 x 104.760 um, 12,106 um2
   * - cell density beside the macros
     - (6,323 - 3,371) / (11,869 - 3,371)
     - 35%
   * - spine width
     - 45 um keep-out and 3.5 um on each side
     - 52 um
   * - channel width
     - at most 12 um, on the track grid
     - 11.976 um
   * - edge margin
     - 2 um at each die edge
     - 2 um
   * - die width
     - 2 x 115.560 + 52 + 4, on the placement grid
     - 287.226 um
   * - die height
     - 4 x 104.760 + 3 x 12 + 4, rows on the site grid
     - 459.540 um
   * - die aspect
     - 459.540 / 287.226
     - 1.600:1
   * - die area
     - 287.226 x 459.540
     - 131,992 um2

The tile's proportion follows from the die's aspect. A die of exactly 1.6:1 needs 4H + 40 = 1.6 (2W + 56), so H =
0.8W + 12.4, which for a tile of about 12,000 um2 gives W = 115.1 and H = 104.5 um, close to 116 x 104 um. The
floorplan keeps the ratio 104 : 116 and takes the area from the synthesized tile. Before synthesis the tile was sized
from the specification's estimate of 26,000 cells at 0.12 um2 each (3,120 um2), which gave nearly the same outline.
The outline was fixed at RTL freeze, and the floorplan script takes it as numbers since.

The spine's width is set by the keep-out, not by the logic. The top's own cells take about 2,100 um2 after routing,
and the spine offers 52 x 459.5 - 45 x 35 = 22,319 um2, so its density stays near 10%. The 3.5 um beside the
keep-out carry the ``clk`` entry, the scan chain inputs and the routes that pass the keep-out.

Keep-out and pins
~~~~~~~~~~~~~~~~~

The PLL keep-out (45 x 35 um, centered on the south edge) spans x = 121.5 to 166.5 um and y = 0 to 35 um, inside the
spine (x = 118 to 170 um). It holds no cells and no metal below M8. The south row of tiles starts at y = 2 um and its
pin band 40 um higher, at y = 42 um, so the lowest tile pin and its route into the spine pass 7 um above the keep-out.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place and layers
   * - tile pins
     - spine-facing edge of each tile
     - band from 40 um above the tile's lower edge, on M4 and M6, the same order in every tile
   * - ``in_`` stream
     - west
     - span of the middle west channel (y = 222 to 234 um), on M4 and M6
   * - ``out_`` stream
     - east
     - span of the middle east channel, on M4 and M6
   * - ``cfg_ring_``, ``cfg_clk``, ``cfg_rst_n``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[4]``,
       ``scan_out``
     - north
     - within the spine's span, on M5
   * - ``clk``, ``scan_in[0]`` to ``scan_in[3]``
     - south
     - in the 3.5 um west of the keep-out, clear of the tile's halo, on M5

Each stream has 131 pins (128 data bits, valid, last and ready). At two tracks a pin, the 12 um channel gives 125 pin
slots on M4 (pitch 48 nm) and 93 on M6 (pitch 64 nm). M4 alone is too short by six, and M4 and M6 together give 218.
The middle channel holds the die's horizontal center line (y = 228 um), so the stream wires reach the spine next to
R3, where the ingress and egress sit. A tile has 211 signal pins, which take about 12 um of its band on M4 and M6 and
leave the rest of the 64 um band to spread them.

The top routes over the tiles only on M7, which is vertical, so all horizontal top wiring runs in the spine and the
channels.

Tile floorplan
~~~~~~~~~~~~~~

The ring macros and the MAC array lie next to the pin edge, the weight macros along the far edge, and the partial-sum
macros between the MAC array and the requantizer. The macros have their pins on one long edge, on M4, and each is
oriented so that this edge faces the logic it talks to. A strip of standard-cell rows stays between the ring macros
and the pin edge for the port registers.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - tile
     - M1 to M6
     - M1 and M2 rails along the rows, M5 vertical straps joined to the macros' M4 supply pins, M6 horizontal straps,
       which are the tile's supply pins
   * - top
     - M1 to M7
     - M7 vertical straps joined to every tile M6 strap that they cross, M8 horizontal and M9 vertical straps,
       supply pins on M9, and in the spine the tile's rail and M5 and M6 strap pattern
   * - keep-out
     - none
     - M8 and M9 only, the M7 straps stop at its edge

Static IR drop is within 3% of the supply on each rail in total. The tile and the top grid drops add along the path,
so the limit is shared as 1.0% inside the tile and 2.0% in the top grid. The top takes the larger share because it
carries the current of all eight tiles through its straps and via stacks, while a tile carries its own over at most
116 um of a dense M5 and M6 grid. At the nominal 0.7 V the shares are 7 mV and 14 mV. Every SRAM macro counts 2.5 mW,
15 mW per tile and 120 mW for the engine, about 171 mA at 0.7 V before the logic's own power, which is taken from the
workload run's activity. The drop figures rest on this macro power and are estimates.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - SS, 0.63 V, 100 C, with 5% OCV
   * - hold
     - SS and FF, with 5% OCV
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - ``clk`` period
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``cfg_clk`` period
     - 10 ns
   * - ``in_`` ports (``in_valid``, ``in_data``, ``in_last``, ``in_ready``)
     - 450 ps input and output delay, in ``func``
   * - ``out_`` ports (``out_valid``, ``out_data``, ``out_last``, ``out_ready``)
     - 400 ps input and output delay, in ``func``
   * - ``cfg_ring_`` ports
     - 4 ns input and output delay, in ``func``
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 300 ps input delay, in both modes
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 450 ps output delay, in both modes
   * - ``scan_in[4]``, ``scan_out[4]``
     - 4 ns input and output delay, in both modes
   * - SLVT cells
     - at most 35% of each level's cells, measured by the project's own script

The stream budgets leave 1,000 - 450 - 30 = 520 ps inside the die for ``in_`` and 570 ps for ``out_``, for about 120
um of wire between the edge and the first or last register in the spine. The ring ports leave 5.97 ns of their 10 ns
period. The macros have a timing model at the typical corner only, which the slow and fast corners reuse, so every
timing figure of a path that starts or ends at a macro is an estimate.

Tile port budgets
-----------------

The tile's port budgets are written from the top's exchange, command and load paths. Every tile input except ``clk``
is captured by a register at the tile edge and every output leaves from one, so each budget covers one top hop between
a tile port register and a top register. Each port gets 550 ps outside the tile and 450 ps inside, with a minimum of 0
ps outside.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside the tile
     - top path
   * - ``seq_*``
     - in
     - 550 ps
     - command register beside the tile row
   * - ``xb_data``
     - in
     - 550 ps
     - R4 beside the tile row
   * - ``ld_valid``, ``ld_weight``, ``ld_sel``, ``ld_addr``, ``ld_lane``, ``ld_data``
     - in
     - 550 ps
     - load register beside the tile row
   * - ``rst_n``
     - in
     - 550 ps
     - top reset register in the spine
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 550 ps
     - test pins, or the previous tile's chain output in ``shift``
   * - ``xg_data``, ``xg_error``
     - out
     - 550 ps
     - R2 beside the tile
   * - ``ld_ready``
     - out
     - 550 ps
     - ingress ready logic
   * - ``scan_out``
     - out
     - 550 ps
     - the next tile's chain input, or the top's first flop of the chain behind tile 7, in ``shift``

Chains 0 to 3 enter tile 0 straight from the ``scan_in`` ports, as the RTL connects them, so the port's budget and
the path to tile 0 share the tile's 550 ps. That path carries the delay that the tile's input hold asks for at FF,
which came to 120 to 160 ps at SS in flat timing of the routed layouts, so the ports get 300 ps. A port changes as early as the mean clock arrival less the early
derate, which would reach tile 0 before its minimum of 0 ps outside, so each of these paths holds one more buffer,
placed in the flow.

The top takes the larger share because of its longest sides. The core reset reaches all eight tiles from one register,
and ``ld_ready`` returns to the ingress at the center. Both run about 200 um and are estimated like a long exchange
hop at about 400 ps. The other top sides run below about 40 um from a register beside the tile or its row, and inside
the tile the port register sits beside the pin. These budgets are checked against flat timing with extracted
parasitics across both levels.

RTL freeze
----------

The RTL is frozen at commit 9ee0e5f, the last commit that changed ``rtl/``. The tile passed a full sign-off run on
that RTL, and the top was routed from it. ``LANES`` is 16, and the tile outline is fixed at 115.560 x 104.760 um (die)
with a core of 114.480 x 103.680 um, derived under Floorplan from the synthesized area and since given to the
floorplan script as numbers. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, and coverage runs in CI with the other function checks.

Release 1.0
-----------

Release 1.0 is the build of commit b71fbb1, made by one ``make -k signoff`` from a clean checkout. Both levels passed
their whole sign-off run and the sign-off's release run on that build, with no item pending, and flat timing across
both levels, the scan shift through every chain, the four-state checks and the floorplan check passed on it. The run
records *Closure of both levels on one build* and *Release 1.0* give the figures, and *Campbell-C3D integration*
describes the views handed over.

Release 1.1
-----------

Release 1.1 changes the tile by a functional ECO for design review row 15: ``ld_ready`` also counts the
requantization words due for each ring write queue, a load word that finds no room sets ``xg_error``, and the load
source's beats after a fall of ``ld_ready`` come within 16 edges (Campbell-C3D interface, Ring write queues). The
frozen RTL is changed only by the patch in ``eco/``, on a copy, and the layout only by the ECO stage on the routed
release tile, which keeps its floorplan, placement, clock tree, pins and outline. The top's RTL is unchanged. The top
is laid out again on the tile after the ECO, with the floorplan and every pin of release 1.0. The top's hand-off
views leave the PLL keep-out open below M8 and carry no check arc on the asynchronous resets. The frame time is
unchanged at 16,074 cycles with 16 lanes and 31,751 with 8.

Release 1.1 is the build of commit 63fc401. One ``make -k signoff`` from a clean checkout of that commit passed the
sign-off of the tile after the ECO and of the top, flat timing and the project's own checks, and the release runs and
the hand-off passed on that build (run record *Ring write queue ECO*). Release 1.0, the build of commit b71fbb1, is
still built by ``make -k signoff`` in a checkout of that commit.

Spare cells
-----------

After tape-out a fix must be made in metal alone, so both levels carry spare cells from release 1.2 on. They are added
to the routed layouts of release 1.1, in sites that fill cells held, so that the floorplan, placement, clock tree and
routes of 1.1 stay. A new layout with the spares placed before the logic would give them a better spread, but it would
also repeat every closure step of both levels, and the free sites of the routed tile give the spread below.

Mix
~~~

A fix is a change of a few gates in the next-state logic of some registers, as the ring write queue change of release
1.1 was. Its 173 cells were 55 inverters, AND and OR gates of two to five inputs (77), AND-OR and OR-AND gates (20),
NAND and NOR gates (10) and 8 majority gates, and no register. Two-input NAND and NOR gates and AND-OR-invert gates
build each of these kinds, the wider ones as small trees, and an XOR gate covers comparisons, which are costly in
NAND gates. Inverters come three to an island, since a fix needs most of them, for polarity, for the one output of the
scan flop (QN) and for the majority and wide gates. A buffer drives a long wire to a pin that the fix reaches from
afar. Every register of both levels is a scan flop (``SDFHx1``), and the top also has plain flops (``DFFHQNx1``) in
its synchronizers. No register has an asynchronous reset, since every reset acts synchronously after its
synchronizer, so the flops in the mix have none. A tie-high cell gives a fix a constant.

Every spare has the regular threshold voltage, which most cells of both levels use, and the smallest drive of its
kind that the design uses. Neither can be changed by a fix in metal alone.

.. list-table:: One island
   :header-rows: 1

   * - kind
     - cell
     - tile
     - top
   * - inverter
     - ``INVx1``
     - 3
     - 3
   * - buffer
     - ``BUFx2``
     - 1
     - 1
   * - two-input NAND
     - ``NAND2x1``
     - 2
     - 2
   * - two-input NOR
     - ``NOR2x1``
     - 2
     - 2
   * - AND-OR-invert
     - ``AOI21x1``
     - 1
     - 1
   * - OR-AND-invert
     - ``OAI21x1``
     - 1
     - 1
   * - exclusive OR
     - ``XOR2x2``
     - 1
     - 1
   * - scan flop
     - ``SDFHx1``
     - 1
     - 1
   * - flop
     - ``DFFHQNx1``
     -
     - 1
   * - tie high
     - ``TIEHIx1``
     - 1
     - 1
   * - tie low, holding the inputs
     - ``TIELOx1``
     - 1
     - 1

Amount and spread
~~~~~~~~~~~~~~~~~

Spares take about 2% of each level's placed cells, 395 in the tile (19,734 cells) and 253 in the top (12,674).

In the tile, islands stand on a square grid of 22 um pitch over the core. An island whose grid point falls on a macro
moves to the nearest sites with room for it, and where the grid leaves free sites farther than 17 um from every
island, such as the rows between the weight macros, an island is added there. Its cells lie within about 3 um of
its place, so every free site of the tile's core lies within 20 um of a spare of every kind. The distance is taken in
a straight line, so a wire to a spare can be up to 28 um long. On the routed tile of release 1.1 this gives 28
islands, 364 spares and 28 tie cells, 392 cells or 2.0%.

The top's own logic lies in the spine and in the middle channel, where the streams enter and leave, and it is
densest around the exchange registers at the die center. Fourteen islands stand in the spine, in two columns at x =
131 and 157 um and seven rows from y = 60 to 420 um, the lowest 25 um above the PLL keep-out. Four more stand in the
middle channel, two on each side of the spine, at x = 30, 80, 208 and 258 um. That gives 18 islands, 252 spares and
18 tie cells. No island lies in the keep-out.

In release 1.2 the buffers that the layout put at the die-edge ends of the channels, beside the stream pins and in
the lower west channel, lay up to 115 um from a spare, and those beside the clock input south of the spine up to
59 um. From release 2.0 the top has six more islands: at the die-edge ends of the middle channel (x = 8 and 282 um,
y = 229 um), at the west ends of the lower and upper west channels (8, 113 and 60, 341), and on both sides of the
keep-out above its corners (125, 40 and 163, 40). That gives 24 islands, 336 spares and 24 tie cells.

Connection
~~~~~~~~~~

The inputs of every spare of an island are tied low by the island's tie-low cell, on one net. Outputs stay open.
Spares are placed FIXED, keep no scan connection and are named ``spare_ISLAND_KIND_N``, the tie cell
``spare_ISLAND_tie`` and its net ``spare_ISLAND_tie_net``. The spare flops' clock pins are tied low as well. On the
clock tree they would add sinks and load to released leaf nets, so the clock tree, its skew and the hold of its
flops would change. Tied off, a fix that uses a spare flop must route its clock pin in metal to a leaf net of the
tree, that of the register it works with where one is near, which adds one sink, and its own timing run shows what
that costs.

How a fix uses them
~~~~~~~~~~~~~~~~~~~

The changed RTL is synthesized with only the kinds of the mix, and the cones of the registers and ports whose
function changed are taken from that netlist, up to the registers and ports that both netlists share. Synthesis maps
no register onto a scan flop, so the plain flop with the same output stands for the spare scan flop, which acts as
that flop with its scan enable and scan input low. Each cell of
a cone takes the nearest free spare of its kind to the pins that it connects to, cells that drive a register or a
port first. A cone that needs a kind with no free spare within 20 um of those pins cannot be made in metal, and the
fix stops there. The chosen spares leave the tie net, the cone's nets are connected, and the input that the cone
replaces leaves its old driver, whose cells stay in place and unloaded. Only the changed nets are routed again.

A fix in the tile may use M1 to M6 and the vias between them, the layers that the tile routes its signals on. M7 and
the grid's stripes belong to the top. A fix in the top may use M1 to M7 in the spine and the channels, and M7 alone
over the tiles. M8 and M9 carry only the top's grid and are never changed by a fix.

Release 1.2
-----------

Release 1.2 adds the spare cells above to the routed tile and top of release 1.1. The tile's stage places 28 islands
in free sites of the routed tile, and the top's stage places 18 in the routed top, read on the views of the tile with
spares. Neither level is laid out again: every cell, pin, clock tree and route of 1.1 stays, but for the wires that
the router moved aside to reach the tie cells' pins. The function, the frame time, the scan chains and the timing are
those of release 1.1. A trial fix on a scratch copy of the tile, which holds ``xg_error`` for a second cycle with
three spares and new wires alone, shows that the spares serve, and is not part of the release.

Release 1.2 is the build of commit 2bc23cf. One ``make -k signoff`` from a clean checkout of that commit built
releases 1.1 and 1.2 of both levels and the trial, and passed the sign-off of the tile and top with spares and of the
trial, flat timing and the project's own checks. The release runs and the hand-off passed on that build (run record
*Spare cells, release 1.2*). Release 1.1, the build of commit 63fc401, and release 1.0, the build of commit b71fbb1,
are still built by ``make -k signoff`` in a checkout of their commit.

Power
-----

The engine sits in an always-on vision processor. A frame takes 16 us, so at the frame rates of always-on vision it
is idle nearly all the time with ``clk`` running. Release 2.0 recovers the power that releases up to 1.2 spent on
clock edges that did no work, in the workload and above all while idle.

Where the power goes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check of release 1.2 on the workload run gives the following figures per tile. The SRAM macros'
own power is what their Liberty views state, an energy of 1.345 pJ for each edge of each macro clock, whatever the
macro does in that cycle. A single-port macro has one clock and a two-port macro two. On top of it stands the
specification's estimate of 2.5 mW per macro, 15 mW per tile.

.. list-table::
   :header-rows: 1

   * - part, workload run, one tile
     - mW
   * - clock pins of the six macros (two ring, two weight, two partial-sum)
     - 22.31
   * - standard cells: clock network
     - 1.95
   * - standard cells: flops
     - 4.61
   * - standard cells: logic
     - 1.95
   * - SRAM estimate
     - 15.00
   * - total
     - 45.81

The macros' clocks run on every cycle, while their accesses do not. In the workload run the ring macros are selected in
32% of the cycles, the weight macros in 1.2%, and the partial-sum macros read and write in 87%. While idle none is
accessed, yet all six still draw their 22.3 mW, and the tile's clock tree and every flop on an ungated branch still
switch. Leakage is 0.79 mW per tile, of which 0.77 mW is the macros' views and 0.02 mW the cells, so the threshold
voltage of the cells matters little at the typical corner.

At the top, 366.47 of the 370.83 mW are the eight tiles. The top's own cells draw 4.36 mW: 1.12 mW in its clock tree,
1.16 mW in the exchange registers, 0.55 mW in the other flops and 1.31 mW in logic. The exchange registers R2 to R4 are
already gated while no frame runs.

Levers
~~~~~~

Each lever is estimated from the release 1.2 figures above: the workload run (W) and an idle run in which ``clk`` runs
with no frame, load or command (I).

.. list-table::
   :header-rows: 1

   * - lever
     - estimate per tile
     - estimate at the top
     - cost
     - taken
   * - clock gate on each macro's clock, enabled by its access
     - W: -10.4 mW (ring 3.7, weights 5.3, partial sums 1.4). I: -22.3 mW
     - W: -83 mW. I: -178 mW
     - eight ``ICGx1`` a tile. The enable path meets the gate's setup at a clock pin about one tree level earlier
       than the macro's. No test change: the gate is open in shift
     - yes
   * - clock gate at the root of each tile's tree, closed while the tile has nothing to do
     - W: under 0.1 mW, since the workload keeps every tile busy. I: the whole tree and every flop's clock pin, about
       4 mW with leakage left out
     - W: under 1 mW. I: about 32 mW
     - one gate and a 7-bit counter. The gate adds one cell to the tile's insertion delay, which the top's tree
       takes from the tile's views. Port inputs reach the gate's enable within the cycle
     - yes
   * - finer gating of flops with low enables
     - W: under 0.2 mW. The ungated flops are the command pipeline and the MAC array's stages, whose enables are high
       in every cycle of a frame. I: covered by the root gate
     - W: under 2 mW
     - more gates, each with its own enable path and scan test
     - no
   * - holding the exchange's broadcast bus while nothing new is sent
     - W: a few hundred uW in the tile's input register, counted at the top
     - W: about 0.1 mW. R2 to R4 are already gated between frames, and within a pass every cycle sends a new pixel
     - an enable for R4 from the sequencer
     - no
   * - a clock tree built for power (buffer threshold voltage and size, levels, sink grouping)
     - W: 0.2 to 0.4 mW of the 1.95 mW of the clock network. I: none once the root gate is closed
     - W: about 3 mW with the top's own tree
     - a longer insertion delay and more skew
     - tried
   * - recovery of size and threshold voltage on paths with slack after routing
     - W: under 0.1 mW. The cells leak 0.02 mW, and the downsizing of cells off the critical paths saves little
       switching power
     - W: under 1 mW
     - a longer ECO stage, and slack margins eaten
     - tried

Only the first two levers are needed for the targets. With them, the tile's workload power less its SRAM estimate is
expected to fall from 30.8 to about 20.4 mW, 34% less, the top's from 370.8 to about 287 mW, and the idle power less
the SRAM estimate and leakage, at both levels, by over 95%.

Idle and access gating
~~~~~~~~~~~~~~~~~~~~~~

Every macro's clock passes its own ``c3d_clock_gate``. A single-port macro's gate is enabled by the macro's select,
and a two-port macro's read and write clocks each by that port's enable. The macros hold no reset state, so these
enables leave the reset out. A macro's output holds between reads, as it did with a free-running clock, so the gates
change nothing seen at the macro's pins in any cycle that accesses it.

Every tile's clock passes a root gate, ``u_root_gate``, ahead of its tree. Only the tile's reset register and an
idle counter run on the free clock. The gate is open:

* while the core reset is asserted at the tile's ``rst_n`` input or in its reset register,
* in every cycle in which ``seq_valid`` or ``ld_valid`` is high at the tile's ports,
* for ``IDLE_CYCLES`` = 64 cycles after the last such cycle.

Otherwise the tile sleeps. Its clock stops and its outputs (``xg_data``, ``xg_error``, ``ld_ready``) hold. The
enable reads the two valid ports in the same cycle, so the first command or load beat after a sleep is captured at
the same edge as with a free-running clock. Waking costs no cycle, and a frame's latency after any idle time equals
that of the same frame sent while the engine is busy.

The count covers everything that a tile does after its last command or beat: the command reaches its result stage
19 cycles after capture at most (at ``LANES`` = 8), requantization and the word assembly add five, and each write
queue empties within four cycles once no read is pending, about 30 cycles in all. The layer turnaround is at most 32
cycles, so a tile never sleeps between the layers of a frame, and a layer never waits on ring writes of a sleeping
tile. ``ld_ready`` is high whenever a tile sleeps, since its write queues are empty by then. The register ring lives
at the top, on ``cfg_clk``, and reaches the tiles only through the sequencer's commands, so its accesses run while the
tiles sleep and take effect at the next frame boundary as before.

The root gate's enable takes the tile's reset input straight, so it adds no edge to the core reset's count under
Resets. The gate's test enable is ``scan_en``, as for every gate, so the whole tile shifts with the root gate closed
and every flop stays in its chain. The top's sequencer, exchange, streams and register ring keep their clocks: they
draw 4.4 mW in the workload and less while idle, and their gates between frames stay as they are.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the RTL of release 1.1 with the macro access gates and the tiles' root gates above, applied as the
patch ``eco/power/1_idle_gates_rtl.patch``. Both levels are laid out anew from it on the floorplans, pins and scripts
of release 1.0: the tile keeps the ports, pins, pin order and outline of release 1.2 and the top its outline and
pins. Two layout settings serve power. The tile's clock tree groups up to 48 sinks within 50 um under each leaf
buffer, which takes 175 buffers in place of 250. After routing, cells of both levels that keep 40 ps of setup slack
take the next higher threshold voltage in the same footprint, which leaves the wires as they are. The spare cells
are placed again as above, with the six further islands of the top.

Release 2.0 is the build of commit 83283ed. One ``make -k signoff`` from a clean checkout of that commit built the
layouts of release 1.2, whose boundaries the new ones must keep, and both levels of release 2.0, and passed the
sign-off of both levels, their idle runs with their goals, flat timing and the project's own checks. The figures
before and after stand in the run record *Power recovery, release 2.0*. Release 1.2 is still built and signed off on
main by ``make -k signoff-1-2``, and from its commit 2bc23cf by ``make -k signoff``.

Speed grade
-----------

Release 3.0 is a 1.2 GHz grade of the engine: an 833 ps ``clk`` in ``func``, at the same corner and margins as the
1.0 GHz grade (SS, 0.63 V, 100 C with 5% OCV for setup, FF for hold, 30 ps and 8 ps of uncertainty), the same scan
shift at 100 MHz and ``cfg_clk`` at 100 MHz. Release 2.0 stays the 1.0 GHz grade. The stream budgets (450 ps west,
400 ps east) and the register ring's 4 ns stay in absolute time, so the die keeps 833 - 450 - 30 = 353 ps inside for
``in_`` and 403 ps for ``out_``. The tap schedule keeps six register stages from the ring read to the operand register.

Release 2.0 at 833 ps
~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed databases, timed at 833 ps with the constraints of release 3.0 (sign-off runs ``--only timing``
of the 3.0 configurations on the 2.0 databases, ``make speed-before-tile speed-before-top``), miss setup at SS by
133 ps in the tile and 120 ps at the top. Hold at FF stays as in release 2.0 (+10.4 ps and +12.3 ps), since the
hold paths do not see the period. Failing setup endpoints by class, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - worst slack
     - failing endpoints
   * - tile
     - MAC array products, adder levels and sum rows
     - -127 ps
     - 281 of 1,876
   * - tile
     - partial-sum read-modify-write from the macros, and writes into them
     - -133 ps
     - 31
   * - tile
     - requantizer
     - -125 ps
     - 170 of 244
   * - tile
     - control (command taps, ring reads) and the macro clock gates' enables
     - -117 ps
     - 47
   * - tile
     - port inputs to the root gate's enable
     - -21 ps
     - 1
   * - top
     - output stream (the header counter, ``out_ready`` into the frame and credit counts, ``out_data``)
     - -120 ps
     - 42
   * - top
     - core reset fan-out into the egress and its clock gate
     - -96 ps
     - 49
   * - top
     - input stream into the beat register and its clock gate
     - -61 ps
     - 25
   * - top
     - ``scan_out`` ports in ``func``
     - -99 ps
     - 2

The exchange hops R1 to R5, the sequencer, the tile ports and the ring crossing keep slack: their hops were planned
with over 500 ps to spare at 1.0 GHz. Every failing path of the tile misses by about 1,000 - 833 = 167 ps less the
33 ps that release 2.0 kept: its stages were mapped for a 1,000 ps clock, with 5% SLVT cells at synthesis, and each
fills that cycle. No failing path holds more logic than an 833 ps cycle allows: synthesis of the same RTL for an
833 ps clock estimates every path met with 14 ps to spare in the tile and 8 ps at the top, with the wires, the tree
and the port buffers counted.

The top had kept +118.6 ps at 1.0 GHz in release 1.2 and kept +47.4 ps in release 2.0. The cause is release 2.0's
threshold voltage recovery, not its layout: with every recovery swap undone in release 2.0's sign-off database, on
the same parasitics, the top's worst slack reads +124.9 ps. The recovery raised 297 SLVT cells to LVT and 1,221 LVT
cells to RVT wherever 40 ps of slack stayed. On the new worst path, the egress header counter's carry chain
(``header_number_q[1]`` to ``header_number_q[31]``), 18 of its 19 cells and the launching flop were raised, which
took 269 ps: the path fell from +316.1 ps to +47.4 ps. Many of the top's paths now sit near the 40 ps floor. The
tile's worst slack was +31.9 ps in release 1.2 and +33.7 ps in release 2.0; its misses at 833 ps come from the
shorter period.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - estimated gain
     - cost
   * - every failing class of both levels
     - synthesis for the 833 ps clock, which maps the stages with more LVT and SLVT cells and larger drives, and
       repair in the layout at the new period
     - the 133 ps and 120 ps missed, by the synthesis estimate
     - no latency or test change. About 1% more cell area at synthesis. More leakage from the lower threshold
       voltages; switching power per frame unchanged. Faster cells shorten hold paths, repaired as before
   * - a stage that a cycle cannot hold
     - retiming into, or a stage after, the MAC array or the requantizer
     - not needed: no such path at 833 ps
     - one cycle of latency in the tile, which the command pipeline in ``c3d_tile_ctrl`` would carry with one more
       stage, and the frame with about one more cycle per pass. Not taken
   * - root gate wake-up in the cycle of a port input
     - kept: the gate's clock pin is one cell from the tile's clock pin (41 ps at SS), while the port budget counts
       from the registers' mean arrival (207 ps), so the enable has 833 - 450 - 30 less those 166 ps and the gate's
       39 ps setup: about 148 ps for the OR of the four wake terms and the counter test, which took 170 ps in
       release 2.0
     - 21 ps, by synthesis and repair of the enable cone
     - none. Were it to fail, the top would send a wake one cycle ahead of the command, which the frame absorbs
   * - tile port budgets
     - 450 ps outside and 383 ps inside for the command, exchange, load and reset ports (release 2.0's flat timing
       took at most 343 ps outside); the scan data ports keep 550 ps for the hold buffers on chains 0 to 3
     - the top's side keeps over 100 ps
     - the tile's port registers keep 67 ps less inside
   * - threshold voltage
     - SLVT where synthesis and repair need it, at most 35% of each level's cells; recovery after routing as in
       release 2.0
     - part of the first fix
     - leakage, which the recovery stage keeps down
   * - sizing
     - repair_timing at placement, after the tree and at global route, as in release 2.0
     - part of the first fix
     - area
   * - clock latency and skew
     - the tile's tree as in release 2.0 (skew bound 20 ps, about 200 ps of insertion delay); the top's tree reaches
       each tile's clock pin earlier than its own registers by the tile's insertion delay, from the tile's views.
       Useful skew is not used
     - none needed
     - none
   * - macro and pin placement
     - kept: the failing paths are within units, not between the macros and the pins
     - none needed
     - none
   * - VT recovery margin
     - kept at 40 ps: the uncertainty and the derates that it guards are absolute, not a share of the period
     - none
     - less leakage recovered than a smaller margin would give
   * - the tiles' input minimum at FF, found by flat timing of the first build of release 3.0
     - 45 ps more hold uncertainty at the tiles' clock pins in the top's hold repair (``TOP_TILE_INPUT_RESERVE``):
       the top's view of a tile input credits the common path of the tree, which the budget's 0 ps minimum from
       the tile registers' mean arrival does not
     - tile 6's ``ld_valid`` and ``seq_valid`` from 0.9 and 0.1 ps under the minimum to over 6 ps above it
     - hold buffers at the top: 331 at the tree and 760 at global route, against 172 and 381 without the reserve;
       none in release 2.0, whose top is built as before
   * - the top's output and input streams, the reset fan-out and ``scan_out``
     - the first fix: the header counter and the credit logic map with faster carries, the reset fan-out gets its
       buffer tree at the new period
     - 120 ps
     - none

The frame keeps its 16,074 cycles at 16 lanes, 13.4 us at 1.2 GHz, since no stage is added. The risks that the new
grade brings and their tests are rows 27 to 32 of the design review.

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1.2 GHz grade and release 2.0 the 1.0 GHz grade, from the same RTL. Release 3.0 takes no patch
beyond those of release 2.0. Both levels are synthesized and laid out anew for 833 ps on the floorplans, pins and
scripts of release 2.0: the constraints take the grade's period and the tile's port budget from the sign-off
configurations' mode variables and from the flow's environment, the tile keeps the ports, pins, pin order and outline
of release 2.0 and the top its outline and pins, and the top's hold repair gives the tiles' inputs the reserve
above. Release 3.0 is the build of commit f26c8bc. One ``make -k signoff`` from a clean checkout of that commit built
both levels of release 2.0, whose boundaries the new layouts keep, and both levels of release 3.0, and passed the
sign-off of both levels at 1.2 GHz, their idle runs at 833 ps with their goals, flat timing and the project's own
checks. The figures stand in the run record *Speed grade 1.2 GHz, release 3.0*. Release 2.0 is still built and signed
off on main by ``make -k signoff-2-0``.

8-lane derivative
-----------------

Release 4.0 is a lower-cost engine with the same function: ``LANES`` = 8 in every tile, the same 48 macros, and
tiles and a die sized for them, at 1.0 GHz and every other target of the 16-lane part. A pixel takes two cycles, so
the frame budget is 35,000 cycles. Releases 3.0 (1.2 GHz) and 2.0 (1.0 GHz) stay the 16-lane part. The derivative
runs the RTL of release 2.0 with one patch, ``eco/lanes8/1_lanes8_rtl.patch``, which sets the package's default of
``C3D_LANES`` to 8 in the copy of the sources that its configurations read. Its levels are signed off as
``c3d_tile_l8`` and ``c3d_top_l8``; the modules keep their names.

Sizes of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The tile of release 2.0 at 8 lanes synthesizes at SS for 1.0 GHz to 12,455 cells. Counted with every flop as its
scan twin, its cells take 2,200 um2, and with the six macros 5,571 um2. The outline is derived from that area as in
the Sizes table above, and the die from the outline.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - 8 lanes
     - 16 lanes
   * - tile cells and macros
     - synthesized tile, each flop as its scan twin, with the six macros
     - 5,571 um2
     - 6,323 um2
   * - tile core at 54% utilization
     - cells and macros / 0.54
     - 10,317 um2
     - 11,709 um2
   * - tile core
     - outline sides with H = 0.8 W + 12.4 for a 1.6:1 die, less the margins, each rounded up to the macro grid of
       0.432 x 2.16 um
     - 106.272 x 97.200 um, 10,330 um2 (53.9%)
     - 114.480 x 103.680 um, 11,869 um2 (53.3%)
   * - tile outline
     - core with a margin of two rows (0.54 um) on each side
     - 107.352 x 98.280 um, 10,551 um2
     - 115.560 x 104.760 um, 12,106 um2
   * - cell density beside the macros
     - (cells and macros - 3,371) / (core - 3,371)
     - 32%
     - 35%
   * - spine width
     - 45 um keep-out and 3.5 um on each side
     - 52 um
     - 52 um
   * - channel width
     - 12 um less the rest of the 0.192 um step shared by the M4 and M6 tracks
     - 11.928 um
     - 11.976 um
   * - die width
     - 2 x tile width + 52 + 2 x 2 um edge margin, on the site grid
     - 270.810 um
     - 287.226 um
   * - die height
     - 4 x tile height + 3 channels + edge margins, on the track step and the row grid
     - 433.620 um
     - 459.540 um
   * - die aspect
     - height / width
     - 1.601:1
     - 1.600:1
   * - die area
     - width x height
     - 117,429 um2
     - 131,992 um2

The specification's bounds for the derivative are a tile of at most 11,000 um2 and a die of at most 122,000 um2;
the derivative takes 4.1% and 3.7% less. The spine keeps its 52 um, since the keep-out sets it, and its share of the
die grows from 18% to 19%.

The engine's planned size changes with the tile. At 8 lanes the MAC array holds 16 multipliers for two channels in
place of 32, and adds the two half dot products of a pixel in one more register. The tile synthesizes to 12,455
cells against 17,059 at 16 lanes (release 2.0), and the top's own logic to 6,808 cells. The placed counts of the
build that declares release 4.0 stand under Release 4.0 below.

Tile floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep the places that the data flow of the 16-lane tile gave them, scaled to the smaller core, since the
flow between them does not change with the lane count. The ring macros stand in the south-east corner under the pin
band, beside the load and gather pins: every compute command reads the ring and sends the word to the gather pins,
and load words and requantized words are written there. They face each other across a 14 um channel that holds the
ring logic. The weight macros stand on the west edge, far from the pins, because they are read only at a tap change
(1.2% of cycles) into the shadow registers. The partial-sum macros stand 2 um above the ring macros, centred between
the weight and ring macros, and face each other across a 14 um channel, so that the read-modify-write, which at 8
lanes runs every second cycle, goes from the read ports through the adder in that channel and back to the write
ports. The MAC array, which feeds the adder, and the requantizer, which the last pass feeds, fill the rows around
them.

The 211 tile pins keep their order (the load and gather pins first, beside the ring, then the command, clock and test
pins, and the exchange broadcast last, beside the MAC array), in one band from 40 um above the tile's lower edge on
M4 and M6. At the 16-lane tile's 0.288 um a pin the band would run 2.5 um past the shorter tile's upper edge, so the
derivative places a pin every 0.24 um: the band ends at 90.6 um, 7.7 um below the upper edge, and each layer's pins
stand 0.48 um apart.

Top floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps its plan: two columns of four tiles around the spine, the east column mirrored so that every pin band
faces the spine, three channels on each side. The south row starts 2 um above the die edge, so the lowest tile pin
stands 42 um above it and 7 um above the keep-out (x = 112.905 to 157.905 um, y = 0 to 35 um). Every port keeps its
place of release 1.0 relative to the spine's centre line and the middle channels: the north and south pins move 8.208
um west and the stream pins 13.056 um lower, whole numbers of their tracks
(``flow/c3d_top_l8/pin_places.csv``, written by ``scripts/shift_pin_places.py``). The ``in_`` and ``out_`` pins stand
in the middle channels (y = 210.8 to 222.7 um), ``clk`` and ``scan_in[0]`` to ``scan_in[3]`` west of the keep-out on
the south edge, and the ring, reset and test pins on the north edge within the spine.

Tile port budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile keeps the port budgets of the 16-lane part at 1.0 GHz: 550 ps outside and 450 ps inside for every port,
with a minimum of 0 ps outside. The top's paths to them are shorter in the smaller die. The longest, the core reset
to the north row and ``ld_ready`` back to the ingress at the centre, run about 190 um in place of 200 um; the
exchange, command and load paths still start or end at a register beside the tile row. The inside share stays at
450 ps because the tile's port registers are unchanged. The flat timing of release 4.0 holds every budget (see
Release 4.0).

Clock and resets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.0 the top's tree reached the north row's clock pins (tiles 6 and 7) about 20 ps later than the
others against the top's registers: the tree builder drove that row through one more long wire from the row below.
The derivative gives the tiles' clock pins a tree of their own that is symmetric by construction
(``flow/c3d_top/tile_clock.tcl``): a root buffer in the spine between rows 1 and 2, one buffer between rows 0 and 1
and one between rows 2 and 3, and one buffer on each row that drives the pins of both tiles of that row, which face
each other across the spine. Every pin then sees the same cells and the same wire lengths. The tree builder builds
the registers' tree around it and leaves its cells in place. Since the builder drives the root as if its own three
stages were all of the delay, and leaves out the tiles' insertion delay behind them, the flow then moves the root's
input up the registers' tree and sizes the root buffer until the tile pins lead the top's registers by the tile's
insertion delay at SS, the midpoint of the early and late clock tree paths of the tile's view at the slew at its pin.
The top's hold repair then needs no added reserve at the tiles' inputs.

In release 3.0 ``cfg_rst_n`` took 713.7 ps of its 833 ps bound inside the top, on its path to the core's
ring-reset synchronizer (``u_ring_reset_core_sync``). The cause is the hold repair for ``shift``. There the
synchronizers are bypassed and each reset is timed as an input of its own clock, so ``cfg_rst_n``, launched at the
mean arrival of ``cfg_clk`` (about 185 ps at SS), reaches the first stage of a ``clk`` synchronizer and, through the
bypass, core registers, whose clock arrives over 200 ps later. Hold repair put that difference into the pin's path,
which the functional path to the same first stage shares. The derivative bounds each reset pin's path to its first
synchronizer stages at half the period (``C3D_RESET_BOUND_PS`` = 500 in the functional constraints), leaves the path
into the other clock's first stage without a hold check in ``shift`` as in ``func`` (the stage is a plain flop
outside the chains), and keeps that exception in the flow's hold repair. Each reset pin then has at least half the
period outside the top at SS, and the hand-off's reset constraints give the chip the period less the top's path.

Release 4.0
~~~~~~~~~~~

Release 4.0 was the 8-lane derivative at 1.0 GHz, beside releases 3.0 and 2.0 and then 3.1 and 2.1, until release
4.1 replaced its top. It is the build of commit 1fa4a4e: one ``make -k signoff-4-0`` from a clean checkout of that
commit built both levels with their spares and passed the sign-off of ``c3d_tile_l8`` and ``c3d_top_l8`` with their
area and frame goals, their idle runs with their goals, flat timing in both modes at SS and FF with every tile port
budget, and the project's own checks. The tile is routed with 14,766 cells, spares included, and the top's own logic
with 13,484, so the engine has 8 x 14,766 + 13,484 = 131,612 placed cells and 48 SRAM macros. A frame takes 31,751
cycles (``frame_cycles_at_16_lanes`` 15,876). The figures stand in the run record *8-lane derivative, release 4.0*.
Release 3.0 is still built and signed off on main by ``make -k signoff-3-0`` (``make -k signoff`` until release 3.1),
and release 2.0 by ``make -k signoff-2-0``; both keep the DEF checksums of their builds.

Top respin
----------

Releases 3.1 and 2.1 lay out the top of the 16-lane part again, at 1.2 GHz and at 1.0 GHz, with the clock and reset
fixes of the 8-lane derivative (section 8-lane derivative, Clock and resets of the derivative), on the tile that each
grade released. The tile is frozen: it is the same layout as in release 3.0 (DEF checksum ``76739d28``) and in
release 2.0 (``8e8a4978``), built by the same make from the same files, with the same GDS and views, and its own
sign-off runs again on the new build, so that tile and top pass on one build.

What changes in the top's flow (``flow/respin.mk``), at each grade:

- The tiles' clock pins get a tree of their own. In its first form it is the derivative's symmetric tree, whose
  root is moved up the registers' tree and sized until the pins lead the top's registers by that grade's tile
  insertion delay at SS (the midpoint of the early and late clock tree paths of the tile's slow view at the slew at
  its pin). In a second form (``rows``) each row's buffer is taken from the registers' tree itself, from the deepest
  net above the clock gates of that row's gather registers (R2) on which a size of the row buffer still brings the
  row's pins to that lead within 2 ps; the root and the south and north buffers are removed, and the rows are
  fitted again until a pass leaves all four within 2 ps, three passes at most. The tile's outputs and the gather
  registers that capture them then share the registers' tree down to that net, which the timer credits as common
  path; in release 4.0 the tiles' tree shared only its first buffer with the registers' tree, and 580 of the top's
  991 hold buffers stood before the gather registers. A grade takes the form that meets the tile port budgets in
  flat timing with no reserve on the tiles' inputs and fewer hold buffers, and keeps the eight tile pins within
  10 ps of each other at SS after routing where it can; the trials that are not taken are recorded.
- The top's hold repair holds the tiles' outputs to a reserve beyond the clock's uncertainty that each grade sets
  from its trials (release 2.0: 60 ps; release 4.0: 25 ps), and puts no reserve on the tiles' inputs (release 3.0
  put 45 ps there, and about 460 hold buffers).

After the trials (run record *Top respin, releases 3.1 and 2.1*), release 3.1 keeps the symmetric tree, with 25 ps
on the tiles' outputs and a hold reserve of 20 ps on their inputs. Its tree's long wires scale less between corners
than the registers' tree, so the tiles' registers run 31 ps behind the top's at FF, and without the reserve 53 tile
inputs missed their minimum outside the tile at FF. The rows form met them, but its rows ended 12.9 ps apart after
routing, and with 50 ps on the outputs, which it needed at SS, one tile's scan output went 0.6 ps over its budget in
the release build of that form. Release 3.1 therefore misses two targets of this respin, no input reserve and fewer
hold buffers than release 3.0 (1,276 against 1,103), and meets flat timing. Release 2.1 keeps the symmetric tree,
whose pins arrive within 2 ps, with 35 ps on the outputs, since 25 ps left two exchange outputs 3.2 ps short at SS,
and no input reserve.

What stays: the RTL, benches, limits and released patches; the die of 131,992 um2, the tile places and mirroring,
the top's pins (the pin table of release 1.0, checked on the floorplan and on the routed top), the stream and ring
budgets, the tile port budgets (550 ps at 1.0 GHz, 450 ps at 1.2 GHz outside the tile), the power grid, the exchange
fences and placement, the spare islands' points, VT recovery after routing, and every target of the requirements.
The new tops' sign-off configurations (``c3d_top_3_1``, ``c3d_top_2_1``) keep the ports, pins, pin order and outline
of the tops that they replace (``[frozen]`` against the DEF of release 3.0's and release 2.0's top, built beside
them), and the goals of those releases.

Figures expected from release 4.0's trials, against the releases replaced:

.. list-table::
   :header-rows: 1

   * - figure
     - expected
     - release 3.0
     - release 2.0
   * - tile pin arrivals at SS, spread
     - within 2 ps (4.0: 0.9 ps)
     - 17.8 to 21.9 ps, tiles 6 and 7 late
     - 21.3 ps
   * - tile inputs at FF outside the tile, least
     - at or above 0 ps with no reserve (4.0: 14.3 ps in ``func``, 9.3 ps in ``shift``)
     - with a 45 ps reserve
     - with no reserve
   * - top hold buffers
     - fewer than the release replaced: few on the tiles' inputs, more before the gather registers
     - 1,103 (about 460 on the tiles' inputs, 388 before the gather registers)
     - 855 (475 before the gather registers)
   * - least time left to the chip by ``cfg_rst_n`` at SS in ``func``
     - at least half the period: 416.5 ps (3.1), 500 ps (2.1)
     - 119.6 ps of 833 ps
     - 282 ps of 1,000 ps

The results stand in the run record *Top respin, releases 3.1 and 2.1* (``runs/respin_3_1_2_1.rst``).

Releases 3.1 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 3.1 (1.2 GHz) and 2.1 (1.0 GHz) were the 16-lane grades beside release 4.0 until releases 3.2 and 2.2
replaced their tops. Release 3.1 is the build of commit 8c2be54: one ``make -k signoff`` from a clean checkout, on
eight cores, built the tile of release 2.0, the tile and top of release 3.0 and the new top with its spares, and
passed the sign-off of ``c3d_tile_3_0`` and ``c3d_top_3_1`` with their goals, both idle runs with their goals, flat
timing in both modes at SS and FF with every tile port budget, and the project's own checks, in 54 minutes. Release
2.1 is the build of commit 8207911: one ``make -k signoff-2-1`` did the same with ``c3d_tile_2_0`` and ``c3d_top_2_1``
in 57 minutes on seven cores. The release runs of both levels passed on each build. The tiles are those of releases
3.0 and 2.0 (DEF ``76739d28`` and ``8e8a4978``); the engines have 8 x 21,068 + 13,189 = 181,733 placed cells (3.1) and
8 x 20,117 + 12,809 = 173,745 (2.1), with 48 SRAM macros each. The figures stand in the run record *Top respin,
releases 3.1 and 2.1*. Releases 3.0 and 2.0 are rebuilt by ``make -k signoff-3-0`` and ``make -k signoff-2-0``,
release 1.2 by ``make -k signoff-1-2``; the builds of 3.1 and 2.1 made the layouts of 3.0 and 2.0 with their DEF
checksums.

Releases 3.2, 2.2 and 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 3.2, 2.2 and 4.1 are releases 3.1, 2.1 and 4.0 with the register ring's handshake senders mended
(*Campbell-C3D design review*, row 46, and section Clocks and modes above). The change is in the top alone, as a patch
in ``eco/handshake`` applied behind those of each grade, so each release keeps the tile of the release that it
replaces and lays out the top again from the patched RTL, with the floorplan, pins, tiles' tree and settings of the
top that it replaces. Release 3.2 holds the tiles' outputs to 35 ps in the top's hold repair, as release 2.1 does,
since with 25 ps its top left four exchange outputs of every tile without hold cells (run record *Register ring
handshakes, releases 3.2, 2.2 and 4.1*). The releases are the builds of commit 9abd93d: ``make -k signoff``, ``make -k
signoff-2-2`` and ``make -k signoff-4-1`` from clean checkouts passed the sign-off of the tile and the new top of
each, with their goals, the idle goals, flat timing in both modes at SS and FF with every tile port budget, and the
project's own checks. The engines have 8 x 21,068 + 14,043 = 182,587 placed cells (3.2), 8 x 20,117 + 12,743 = 173,679
(2.2) and 8 x 14,766 + 13,380 = 131,508 (4.1), with 48 SRAM macros each.
