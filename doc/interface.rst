Campbell-C3D interface
======================

Campbell-C3D is seen from outside through two 128-bit valid/ready streams on the core clock ``clk``, a register ring
node on its own clock ``cfg_clk``, two active-low resets and the scan ports. Inside, the top (``c3d_top``) talks to each
of its eight tiles (``c3d_tile``) through the sequencer command, the exchange and the load path. This document gives
every port, packet format, register and ordering rule that a testbench needs.

Conventions
-----------

A transfer on a valid/ready stream happens at a rising edge of ``clk`` at which both valid and ready are 1. A source
holds its data and ``last`` stable, and keeps valid at 1, from the cycle in which it raises valid until the transfer.
Ready may change in any cycle. Bit numbers start at 0. Byte ``c`` of a 128-bit channel vector (bits ``8c+7:8c``) holds
channel ``c`` as a signed INT8 value. A pixel index ``p`` is ``16y + x`` for row ``y`` (0 to 11) and column ``x``
(0 to 15), so pixels go in raster order.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register ring reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input stream valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input stream ready, driven by a register
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - input stream beat
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output stream valid, driven by a register
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output stream ready
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - output stream beat, driven by a register
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of an output frame, driven by a register
   * - ``cfg_ring_in``
     - in
     - 1
     - ``cfg_clk``
     - serial data from the previous ring node
   * - ``cfg_ring_shift``
     - in
     - 1
     - ``cfg_clk``
     - shift strobe
   * - ``cfg_ring_capture``
     - in
     - 1
     - ``cfg_clk``
     - capture strobe
   * - ``cfg_ring_update``
     - in
     - 1
     - ``cfg_clk``
     - update strobe
   * - ``cfg_ring_out``
     - out
     - 1
     - ``cfg_clk``
     - serial data to the next ring node, driven by a register
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses the reset synchronizers for test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 5
     - ``clk``, ``cfg_clk``
     - chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 5
     - ``clk``, ``cfg_clk``
     - chain outputs, as ``scan_in``

In functional operation ``scan_en`` and ``test_mode`` are 0. The RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread at the top's own flops. Scan chains are stitched after placement. Chains 0 to 3 enter the matching chain of
tile 0 from ``scan_in``, pass through tiles 0 to 7 in order, as the RTL connects them, and then through the top's
own flops to ``scan_out``.

Input packets
-------------

Every packet on the input stream is a header beat followed by its payload beats. ``in_last`` is 1 on the last payload
beat and 0 on every other beat, the header included.

.. list-table:: Input header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:0
     - signature
     - ``32'h5A3C_C3D0``
   * - 39:32
     - type
     - ``8'h01`` frame, ``8'h02`` weights
   * - 47:40
     - reserved
     - ignored
   * - 63:48
     - length
     - payload beats, 192 for a frame and 1320 for weights
   * - 127:64
     - reserved
     - ignored

A header is valid when its signature matches, its type is one of the two, its length is the one of that type, and
``in_last`` is 0.

Frame payload
~~~~~~~~~~~~~

Beat ``p`` (0 to 191) is pixel ``p`` of the input frame, with all 16 channels (byte ``c`` is channel ``c``).

Weight payload
~~~~~~~~~~~~~~

The weight payload carries all eight tiles' weight memories in parallel. Beat ``b`` (0 to 1319) carries 16 bits for
every tile. Bits ``16k+15:16k`` go to tile ``k``, to word ``b / 8`` of weight memory ``(b / 4) mod 2`` of that tile, at
lane ``b mod 4`` (bits ``16l+15:16l`` of the 64-bit word). Weight memory ``s`` of tile ``k`` belongs to output channel
``o = 2k + s``.

.. list-table:: Weight memory words of output channel o
   :header-rows: 1

   * - word
     - contents
   * - ``54l + 2t + h`` (0 to 161)
     - byte ``j`` is weight ``w[o][8h+j][t]`` of layer ``l`` and tap ``t``
   * - ``162 + l`` (162 to 164)
     - bits 15:0 multiplier ``M`` (unsigned), bits 20:16 shift ``S``, other bits ignored

The tap number is ``t = 9dt + 3(dy+1) + (dx+1)`` with ``dt`` in 0 to 2 and ``dy``, ``dx`` in -1 to 1. Weights are
signed INT8.

Computation
-----------

For output channel ``o``, pixel ``(y, x)`` and frame ``n``, layer ``l`` computes

``acc = sum over i, dt, dy, dx of w[o][i][t] * a[i][n-dt][y+dy][x+dx]``

where ``a`` is the layer's input (the input frame for layer 0, the previous layer's output otherwise). A pixel outside
the 16 x 12 map reads as 0. A frame before the first frame processed after a core reset reads as 0. Frames that are
dropped (see below) are not processed and leave no history. ``acc`` is exact in 24 bits. The output is

``y = min(127, (max(acc, 0) * M + R) >> S)``

with ``R = 2^(S-1)`` for ``S > 0`` and ``R = 0`` for ``S = 0``, using the layer's ``M`` and ``S`` of channel ``o``. The
product is at most 39 bits and is computed without loss. The output of layer 2 is the engine's output.

Output packets
--------------

Every processed frame leaves as an output frame of a header beat and 192 data beats. ``out_last`` is 1 on the last data
beat only. An output frame counts as sent when its beat with ``out_last`` is transferred.

The header is queued at the start of the gap before the frame's drain, so with ``out_ready`` at 1 the first data beat
is transferred ``LAYER_GAP`` + 6 cycles after the header (38 with 16 lanes, 70 with 8), with ``LAYER_GAP`` + 5 idle
cycles between them. While ``out_ready`` is 1 the 192 data beats then leave one a cycle.

.. list-table:: Output header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:0
     - signature
     - ``32'hA5C3_C3D0``
   * - 39:32
     - type
     - ``8'h01``
   * - 47:40
     - reserved
     - 0
   * - 63:48
     - length
     - 192
   * - 95:64
     - frame number
     - output frames sent since the core reset, before this one (0 for the first), modulo 2^32
   * - 127:96
     - reserved
     - 0

Data beat ``p`` is pixel ``p`` of layer 2's output, byte ``c`` channel ``c`` (0 to 127 after ReLU and saturation).

Packet handling
---------------

The ingress examines each beat that it expects to be a header. A valid frame header starts a frame packet and a valid
weight header a weight packet. Any other beat in that place sets the packet error bit and is discarded, and the next
beat is examined as a header again. ``in_ready`` is 0 in the cycle after each beat that is examined as a header, valid
or not, so that no payload beat is taken before the header's type and interlocks are known. With ``in_valid`` held at
1 on an idle engine, a frame packet therefore takes 194 cycles from its header to its last beat, a weight packet
1,322, and ten bad headers in a row 19. Inside a packet, a beat with ``in_last`` at 1 before the last payload beat, or
a last payload beat with ``in_last`` at 0, ends the packet as bad. The packet error bit is set, and the next beat is
examined as a header.

A frame packet is processed only if the weights are valid and the engine is enabled when its header is accepted.
Otherwise its payload is accepted and discarded, and the no-weights or disabled error bit is set when the header is
accepted (no-weights wins when both apply). A processed frame's payload is written into the ring cache of every tile.
The frame counts as accepted when its last beat is accepted with ``in_last`` at 1. A bad frame packet is forgotten.
Its beats may have been written into a free ring slot, which the next frame overwrites.

A weight header clears the weights-valid bit as it is accepted. Its payload is written into the weight memories. Only
a weight packet whose last beat is correct sets the bit again. A bad weight packet therefore leaves the weights invalid,
and frames that follow are dropped until a correct weight packet arrives. A weight packet leaves the frame history as
it is, so the first frames after it read history computed with the earlier weights.

Ordering rules
~~~~~~~~~~~~~~

A frame counts as drained once the sequencer has issued its last drain command. Its last beats may still wait in the
output FIFO and the output register, so a weight payload can be taken before they leave.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a weight packet after accepted frames
     - The header is accepted, and ``in_ready`` stays low until every accepted frame has been drained. The weights then
       apply exactly to the frames that follow the weight packet on the stream.
   * - a frame packet while two frames are accepted and not drained, or while the previous frame's layer 0 runs
     - The header is accepted, and ``in_ready`` stays low until the frame's ring slot is free. A frame that is dropped
       (no valid weights, or the engine disabled) does not wait for a slot. Its payload is taken and discarded at once.
   * - a frame packet and a register ring update of the enable
     - The enable is sampled when the frame header is accepted. Frames already accepted run and drain whatever the
       enable becomes.
   * - ring reads against load and requantization writes
     - Reads win. Writes wait in a queue of four words for each ring memory. The ingress holds ``in_ready`` low while a
       tile's ``ld_ready`` is 0, that is while a queue is near full or requantization words are due for it, which is
       the case through every last pass. Requantization never waits. A word that finds its queue full is lost and
       sets the ring overflow error bit, which the top's schedule never causes.
   * - error clear and a new error
     - While the error clear bit is 1 in the core, every error bit is held at 0, and errors in that time are lost.

Throughput
----------

A processed frame takes three layers of 27 tap passes of 192 pixels, one pixel a cycle with 16 lanes per tile and one
every two cycles with 8, then a drain of 192 data beats at one a cycle, whose header has left during the gap before
them (Output packets). ``frame_cycles`` is the largest, over the frames of a run, of the cycles from the later of the
frame's first accepted input beat and the previous output frame's last accepted beat, to the frame's own last accepted
output beat, with neither stream stalling. It is at most ``17,500 x 16 / LANES``. A frame packet is accepted while the
previous frame runs its layers 1 and 2, so back-to-back frames do not wait for the input.

Register ring
-------------

The ring node is a 64-bit shift register ``DR`` on ``cfg_clk``. At each rising edge of ``cfg_clk``:

- with ``cfg_ring_capture`` at 1, ``DR`` is loaded with the status word below, whose bits 1:0 are the control
  register as it was before the edge;
- otherwise, with ``cfg_ring_shift`` at 1, ``DR`` becomes ``{cfg_ring_in, DR[63:1]}``;
- with ``cfg_ring_update`` at 1, the control register is loaded from ``DR[1:0]`` as it was before the edge.

``cfg_ring_out`` is ``DR[0]``. A host therefore captures, shifts 64 bits (reading the status, least significant bit
first, while shifting in the new control word), and updates.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - name
     - access
     - description
   * - 0
     - ``enable``
     - read, write
     - engine enable, 0 after a register ring reset
   * - 1
     - ``error_clear``
     - read, write
     - while 1, the core holds every error bit at 0
   * - 2
     - ``core_enable``
     - read
     - the enable as the core holds it
   * - 3
     - ``weights_valid``
     - read
     - a correct weight packet has been loaded since the last core reset or weight header
   * - 7:4
     - reserved
     - read
     - 0
   * - 8
     - ``packet_error``
     - read
     - a bad header or a packet of the wrong length was seen
   * - 9
     - ``no_weights_error``
     - read
     - a frame arrived without valid weights and was dropped
   * - 10
     - ``disabled_error``
     - read
     - a frame arrived while the engine was disabled and was dropped
   * - 11
     - ``overflow_error``
     - read
     - a ring write queue in some tile could not take a word
   * - 15:12
     - reserved
     - read
     - 0
   * - 31:16
     - ``frame_count``
     - read
     - output frames sent since the core reset (see Output packets), modulo 65,536
   * - 63:32
     - ``identification``
     - read
     - ``32'hC3D0_0100``

Bits 2 to 31 are read from the ring's copy of the core's status. The control bits cross to the core, and the status
bits back, through handshakes that repeat without end. Each side sends its whole word again as soon as the previous
transfer has completed. The core's status bits follow the port transfer that changes them within two ``clk`` cycles,
and the ring's copy lags them by at most two status round trips (216 ns). An updated control word reaches the core
within two control round trips (180 ns) of the update edge, or of the core taking control transfers again after a
reset, and takes effect at the next frame header.

Resets
------

Both resets are asynchronous at the pins and act synchronously inside after their own synchronizer. With ``test_mode``
at 1 the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 16 cycles of ``clk``
     - Clears every core register and the frame history, loses every packet and frame in flight, clears weights-valid,
       the error bits, the frame counter and the core's copy of the enable. ``in_ready``, ``out_valid`` and every
       handshake output of the core fall within four ``clk`` cycles after ``rst_n`` falls, and stay low until reset
       ends. The register ring keeps working.
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk``
     - Clears the ring shift register, the control register (engine disabled) and the ring's copy of the status.
       ``cfg_ring_out`` reads 0. The core keeps running on its own copy of the enable and error clear, which frames
       sent during the ring reset follow, until the first control transfer after the ring reset lands. That transfer
       carries the cleared control register and takes effect at the next frame header.

Beats that are transferred in the cycles between the fall of ``rst_n`` and the fall of ``in_ready`` are discarded, and
so is the output frame that was being sent. After ``rst_n`` rises, ``in_ready`` stays low until the first control
transfer from the register ring has landed in the core. With ``cfg_clk`` running at 100 MHz it rises at most 300
``clk`` cycles after the later of the rises of ``rst_n`` and ``cfg_rst_n``, and 67 to 70 cycles after it in the
testbench's reset runs. The first input beat after that is examined as a header, and the first frame processed has no
history.

The core takes control transfers only once both ``rst_n`` and ``cfg_rst_n`` have been high for 64 ``clk`` cycles, and
the ring node takes status transfers only while ``rst_n`` is high, each seen through a synchronizer of its own. A
domain that has not yet left reset therefore cannot start a transfer with values from before its reset, so both resets
may be asserted and released together at power-up in any order. Each side also drops a transfer that it is sending
while the other side is in reset, as seen through the same synchronizers, so the first transfer that lands after a
reset of either side carries a word taken after that reset.

The ring node leaves reset at the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, when its synchronizer
has let go. Strobes before that edge are ignored, and the first access may start at it. Until the first status
transfer after a ring reset has landed in the ring, at most two round trips after the later of the rises of
``cfg_rst_n`` and ``rst_n``, bits 2 to 31 read 0. That transfer carries the core's status as it was after the ring
reset. After a core reset alone they read the last status from before the reset until the first status transfer after
it lands.

Tile ports
----------

Every tile has the same ports. Tile ``k`` owns output channels ``2k`` and ``2k+1``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low, from the top's reset register
   * - ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs
   * - ``seq_valid``
     - in
     - 1
     - a command is present
   * - ``seq_drain``
     - in
     - 1
     - 1 for a drain command, 0 for a compute command
   * - ``seq_layer``
     - in
     - 2
     - layer 0 to 2
   * - ``seq_tap``
     - in
     - 5
     - tap ``t``, 0 to 26
   * - ``seq_pixel``
     - in
     - 8
     - output pixel ``p``, 0 to 191
   * - ``seq_first``
     - in
     - 1
     - first pass of the layer (tap 0)
   * - ``seq_last``
     - in
     - 1
     - last pass of the layer (tap 26)
   * - ``seq_slot``
     - in
     - 2
     - ring slot of the frame being computed
   * - ``seq_hist``
     - in
     - 2
     - earlier frames of history, 0 to 2
   * - ``xg_data``
     - out
     - 16
     - gather output register (R1)
   * - ``xg_error``
     - out
     - 1
     - 1 in the cycle after an edge at which a ring write queue could not take a word, driven by a register
   * - ``xb_data``
     - in
     - 128
     - exchange broadcast, captured by the tile's input register (R5)
   * - ``ld_valid``
     - in
     - 1
     - a load beat is present
   * - ``ld_weight``
     - in
     - 1
     - 1 for a weight memory word, 0 for a ring word
   * - ``ld_sel``
     - in
     - 1
     - weight memory (output channel ``2k + ld_sel``)
   * - ``ld_addr``
     - in
     - 9
     - word address, 0 to 479 in the ring, 0 to 164 in a weight memory
   * - ``ld_lane``
     - in
     - 2
     - 16-bit lane of the word
   * - ``ld_data``
     - in
     - 16
     - lane data
   * - ``ld_ready``
     - out
     - 1
     - 1 in the cycle after an edge before which each ring write queue had room for the load words of the eight-beat
       rule (see Ring write queues), driven by a register

Every tile input except ``clk`` is captured by a register at the tile's edge, and every output leaves from one.

Ring cache map
~~~~~~~~~~~~~~

The ring cache holds ten regions of 48 words. Region ``3l + s`` is slot ``s`` of layer ``l``'s input, and region 9
stages layer 2's output for the drain. Pixel ``(y, x)`` of a region lies in word ``48r + 4y + x/4`` at lane ``x mod 4``.
The lane holds channel ``2k`` in bits 7:0 and channel ``2k+1`` in bits 15:8. Even words lie in ring memory 0 and odd
words in ring memory 1, at address ``word / 2``.

Frame ``n`` (counted from 0 over the frames processed since the core reset) uses slot ``n mod 3`` at every layer.

Command timing
~~~~~~~~~~~~~~

The top sends the same command to all tiles in the same cycle. For a compute command captured at edge ``C`` with layer
``l``, tap ``t`` and pixel ``(y, x)``, the tile reads the input pixel ``(y+dy, x+dx)`` of region
``3l + ((seq_slot - dt) mod 3)``. The read is replaced by 0 when the pixel lies outside the map or ``dt`` exceeds
``seq_hist``. The ring memory samples the read address at edge ``C+2`` (R0), and ``xg_data`` shows the selected lane
from edge ``C+3`` (R1) for one cycle. A drain command reads pixel ``seq_pixel`` of region 9 in the same way. After an
edge that ends no read, because no command was captured three edges before or its read was replaced by 0, ``xg_data``
is 0.

The top places exactly three registers between every tile's ``xg_data`` and every tile's ``xb_data`` (R2 beside the
tile, R3 at the die center, R4 beside the tile row), with ``xb_data[16k+15:16k]`` taken from tile ``k``. The tile's
input register (R5) captures the broadcast at ``C+7`` and its operand register (R6) at ``C+8``.

With 16 lanes the top issues one compute command a cycle. With 8 lanes it issues one every second cycle, and the tile
uses the two cycles for the two halves of the channel vector. Drain commands come at most one a cycle, paced by the
output FIFO's credits.

A layer's passes follow each other without gaps. The first command of the next layer, or the first drain command, is
captured ``LAYER_GAP`` cycles (32 with 16 lanes, 64 with 8) after the last command of the layer. Every ring write that a
layer causes has landed by then. With 16 lanes a frame therefore takes ``3 x (5,184 + 32) + 193`` cycles plus the
drain's latency.

Load path timing
~~~~~~~~~~~~~~~~

A load beat is captured by the tile at an edge where ``ld_valid`` is 1. A word is written when its lane 3 arrives, and
the beats of one word come in lane order with the same address. Ring words enter the write queue of their memory.
Weight words are written into the weight memory directly, since no frame is in flight while weights load.

Command order
~~~~~~~~~~~~~

The tile relies on the order in which the top sends commands and load beats. A testbench of the tile must keep to the
same rules.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - A frame runs layers 0, 1 and 2 in order, each as 27 passes with taps 0 to 26 in order. Its first command is layer
       0, tap 0, pixel 0.
     - The tile fetches each pass's weights while the pass before it runs, and a frame's first weights at its first
       command.
   * - A pass sends pixels 0 to 191 in order, with ``seq_first`` set in tap 0 and ``seq_last`` in tap 26. Compute
       commands come at most one a cycle with 16 lanes and at least two cycles apart with 8. Idle cycles and drain
       commands may come between them.
     - A pass starts at pixel 0, and a last pass completes a ring word with every fourth pixel.
   * - The first compute command of a layer comes at least ``LAYER_GAP`` cycles after the last command of the layer
       before it, in the same frame or the previous one.
     - The layer's ring writes and the use of its requantization parameters end within the gap.
   * - Drain commands may come in any cycle without a compute command, for any pixel.
     - A drain only reads.
   * - Weight beats come only between frames, from ``LAYER_GAP`` cycles after a frame's last compute command until the
       next frame's first command.
     - A weight write and a weight fetch share the memory's port.
   * - The four beats of a ring word are consecutive load beats.
     - The tile assembles one ring word at a time.
   * - While ``ld_ready`` is 0, at most eight beats come, each captured within the 16 edges after the edge after which
       ``ld_ready`` first read 0. A cleared edge ends this count, and beats captured at cleared edges are not counted.
     - See Ring write queues.
   * - After a tile reset, every ring word is loaded again from lane 0, and the first compute command starts a frame.
     - A reset loses the partial word and the weights of the pass in flight.

Ring write queues
~~~~~~~~~~~~~~~~~

Each ring memory has a write queue of four words. A load word enters the queue of its memory at edge ``L+1``, where
``L`` is the edge that captured its lane 3 beat. A requantization word holds pixels ``4j`` to ``4j+3`` of a last pass
and belongs to word ``48r + j`` of the layer's output region ``r`` (see Ring cache map), so it goes to ring memory
``j mod 2``. It enters its queue at edge ``C+19`` (``C+20`` with 8 lanes), where ``C`` is the edge that captured the
command of pixel ``4j+3``.

At every edge at which a ring memory does not sample a read address, the oldest word of its queue is written into it. A
word is therefore written one edge after it entered at the earliest. A read returns what the memory holds, so it does
not see a word that is still queued.

A word that reaches a queue finds room if the queue holds fewer than four words once the word written at that edge has
left. When a requantization word and a load word reach one queue at the same edge, the requantization word enters first.
A word of either kind that finds no room is dropped, and ``xg_error`` is 1 for the one cycle after that edge. Two words
dropped at one edge give one such cycle.

For each ring memory, let ``N`` be the number of words its queue holds in the cycle before edge ``E``, and ``D`` the
number of requantization words due for it there: words whose command was captured before ``E`` and which enter the
queue at ``E`` or later, that is commands captured at ``E-19`` to ``E-1`` (``E-20`` to ``E-1`` with 8 lanes).
``ld_ready`` is 1 after edge ``E`` if ``E`` is not a cleared edge (see Tile reset) and ``N + D`` is at most 1 for both
memories, and 0 otherwise.

With this rule and the eight-beat rule of Command order, no load word is dropped. Let ``E0`` be an edge after which
``ld_ready`` is 1 and ``E0+1`` the edge after which it is 0. The load words that reach a queue at ``E0`` or later are
completed by beats captured from ``E0-1`` on: at most three while ``ld_ready`` was 1 and eight while it is 0. These
eleven consecutive beats complete at most three words, and the last of them enters at ``E0+18`` at the latest. The
requantization words that reach the queue by then are the ``D`` words due before ``E0``, since a command captured at
``E0`` or later enters at ``E0+19`` at the earliest. Even with its memory read at every edge, the queue therefore
holds at most ``N + D + 3``, which is four words, until every load word it owes has entered. The margin is one edge
with 16 lanes and two with 8. A requantization word can still be dropped when reads hold its memory for many cycles
while later words arrive. The top's schedule never does this.

The top never fills a queue. With 16 lanes a ring memory is read in at most four consecutive cycles, load words
alternate between the memories, and each memory receives a requantization word at most every eight cycles, so no queue
holds more than two words. The top's load path follows each tile's ``ld_ready`` through two registers and
carries each beat through three, so at most five beats reach a tile after a fall, the last at the fifth edge. A checker
on every tile's load port in every run of the top's testbench confirms this at 16 and 8 lanes (Campbell-C3D
verification, Load-port source rule in the top). Requantization words are due for both memories through every last
pass, so with 16 lanes ``ld_ready`` stays 0 for about 195 cycles of each last pass, and with 8 lanes it falls for a few
cycles at a time. The input of the next frame loads during layers 1 and 2, and the frame time is unchanged.

Tile reset
~~~~~~~~~~

The tile registers ``rst_n`` at its edge and clears its registers from that copy. When ``rst_n`` is captured 0 at edges
``E0`` to ``E1-1`` and 1 at edge ``E1``, every tile register is cleared at edges ``E0+1`` to ``E1``, the cleared edges.
The memories are not cleared.

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - ``xg_data``, ``xg_error``, ``ld_ready``
     - 0 after every cleared edge. ``ld_ready`` is 1 again after edge ``E1+1``.
   * - command or beat captured at a cleared edge
     - Ignored. The first one that takes effect is captured at ``E1+1``, the second edge at which ``rst_n`` is 1.
   * - command captured at ``C`` before the reset
     - Abandoned at the first cleared edge after ``C``, from which on it does nothing. A ring read due at that edge
       still takes place and keeps a queued word of its memory waiting, but its lane is not shown on ``xg_data``. Its
       partial sum and its requantization word are lost unless they were done before that edge.
   * - ring write queues
     - The oldest word of a queue is still written at ``E0+1`` if its memory is not read there. The words left after
       that edge are lost, and so is a ring word whose lane 3 was captured at ``E0``.
   * - load word in assembly
     - Lanes captured before the reset are lost. A weight word whose lane 3 was captured at ``E0`` may still be written.
   * - ring, weight and partial-sum memories
     - Keep every word written before the reset, so a frame after the reset can read history from the ring.
