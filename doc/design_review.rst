Campbell-C3D design review
==========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows 1 to
10 are the faults that the review showed, each with its failing case. Rows 11 to 13 were found later by reading the
plan. A fault is serious when it gives wrong results, loses data or hangs the engine, and moderate when it costs
throughput or a floorplan or test margin. Every fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One four-word write queue is shared by both ring macros, so a word for the macro being read blocks words for
       the idle one. In the last pass of layer 1 or 2 at ``dx`` = +1, with the next frame loading at one beat a cycle,
       the queue needs five entries at ``LANES`` = 16 and up to 39 at ``LANES`` = 8, and a lost word corrupts the
       next layer's input.
     - serious
     - A four-word queue for each ring macro, written whenever that macro is not read. ``ld_ready`` and ``in_ready``
       fall while a queue is near full, and requantization never waits.
     - ``+test=fullrate``, also in the ``LANES`` = 8 simulation
   * - 2
     - At ``LANES`` = 8 the second half of a pixel reads the partial-sum word before the first half's write has
       landed. Channels 0 to 7 drop out of every middle pass, and the first pass keeps only the second half.
     - serious at ``LANES`` = 8
     - The two half dot products are added in a register after the adder trees, and the read-modify-write runs once
       per pixel, every second cycle.
     - the ``LANES`` = 8 simulation (``+test=workload``, ``+test=vectors``)
   * - 3
     - Stream order frame A, frame B, weights W2, frame C. B is accepted during A's layers 1 and 2, W2 waits only for
       A and rewrites the weights while B's layer 0 runs, so B mixes W1 and W2 and weight writes collide with reads.
     - serious
     - The ingress counts frames accepted and not yet drained and takes a weight payload only at a count of zero. No
       frame starts while weights are written.
     - ``+test=reload``
   * - 4
     - The load path writes 16 bits a beat into 64-bit words of a macro without a write mask, so each write wipes the
       lanes written before it. Three quarters of every input frame and seven eighths of the weights are lost. The
       kit's macro model merges writes and hides the fault.
     - serious
     - Four lanes are assembled in a 64-bit register and written as a whole word. The project's macro model replaces
       the whole word.
     - every bench run on the project's macro models (``+test=vectors``, ``+test=workload``), gate-level simulation
   * - 5
     - The weights of frame 6's first tap are prefetched during frame 5's last pass. A weight packet between the two
       frames leaves that tap on the old weights, and the first frame after a reset uses shadow registers that were
       never loaded.
     - serious
     - No prefetch across a frame boundary. Layer 0's first tap is fetched at every frame start, before the first
       operand arrives.
     - ``+test=reload``, ``+test=first_frame``
   * - 6
     - The ring holds enable = 1 and ``rst_n`` alone clears the core's copy. Transfers start only on an update, so
       none follows, the next weight packet waits forever and status reads stay stale.
     - serious
     - Both handshakes repeat without end. After a core reset ``in_ready`` stays low until the first control transfer
       has landed, within two round trips.
     - ``+test=core_reset``, ``+test=cfg_reset``, ``+test=both_resets``
   * - 7
     - Packets are framed only by length. A core reset at beat 700 of a weight packet makes beat 701 a header, a
       191-beat frame shifts every later packet, and a reset in the drain leaves the classifier out of step.
     - serious
     - Every packet starts with a header of a 32-bit signature, type and exact length and ends on ``in_last``. A bad
       packet is discarded up to the next valid header and sets an error bit. Output frames carry a header beat and
       ``out_last``.
     - ``+test=packets``, ``+test=core_reset``
   * - 8
     - The drain's credit loop takes eight to nine cycles, so an eight-entry output FIFO gives eight beats in nine
       cycles and the drain takes about 223 cycles instead of 200.
     - moderate
     - Twelve entries, at least the round trip plus two.
     - ``+test=workload`` (frame time and drain-rate assertion), ``+test=stalls``
   * - 9
     - A flop behind a clock gate whose enable is low during reset gets no edge and keeps a random value.
     - moderate
     - The reset is part of every gate's enable, and the minimum reset length counts the gate's cycle.
     - gate-level simulation from a random start state, ``+test=core_reset``
   * - 10
     - The 12 um channel span holds 125 pin slots on M4 at two tracks a pin, against 131 pins of a stream.
     - moderate
     - The stream pins use M4 and M6, 218 slots.
     - ``scripts/check_floorplan.py``
   * - 11
     - A truncated weight packet after a valid weight set is rejected but leaves half-overwritten weights marked
       valid, and the next frames run on them.
     - serious
     - Weights-valid is cleared when a weight header is accepted and set only by a correct, complete weight packet.
     - ``+test=packets`` (a truncated weight packet after a valid set, and the next frame dropped with
       ``no_weights_error``)
   * - 12
     - The engine is disabled to change weights. An accepted frame that waits while disabled keeps the frame count
       above zero, so the weight packet waits forever and the input stream hangs.
     - serious
     - Every accepted frame runs and drains whatever the enable. Frames that arrive while disabled are consumed and
       dropped with ``disabled_error``.
     - ``+test=packets``, ``+test=cfg_reset``
   * - 13
     - ``in_ready`` and ``out_valid`` are gated by the raw ``rst_n``, so they change asynchronously to ``clk``.
     - serious
     - Both come from registers cleared by the registered synchronized reset. They fall within four ``clk`` cycles of
       ``rst_n`` and only at ``clk`` edges, and their paths are timed against the port budgets.
     - ``+test=core_reset`` (protocol assertions), timing of the stream ports
   * - 14
     - Both resets released together at power-up. The core leaves reset two cycles after ``rst_n``, while the ring
       node's reset reaches its handshake sender only up to three ``cfg_clk`` cycles after ``cfg_rst_n``. In between
       the core takes a control transfer of power-up values, so ``in_ready`` can rise with a random enable. The
       four-state simulation of the synthesized netlist showed ``in_ready`` unknown for 53 cycles.
     - serious
     - The core takes control transfers only after ``cfg_rst_n`` has been high for 64 ``clk`` cycles, and the ring
       takes status transfers only while ``rst_n`` is high, each seen through its own synchronizer.
     - ``make xcheck-netlist``, ``+test=both_resets``
   * - 15
     - At the tile's own ports, a ring memory held by reads while a requantization word and load words meet in its
       write queue. The queue fills, and a load word among the eight beats that the tile was to take after
       ``ld_ready`` falls is lost without an error. The top never makes this case, since its schedule leaves at most
       two words in a queue.
     - serious at the tile's ports, none at the top's
     - Release 1.1 (ECO): ``ld_ready`` also counts the requantization words due for each queue, from their commands
       19 cycles ahead (20 with 8 lanes), and is 1 only while each queue's words and due words are at most one. A load
       word that finds no room sets ``xg_error`` like a requantization word.
     - tile testbench ``+test=requant_full`` and ``+test=requant_meets_loads`` at 16 and 8 lanes, both failing on
       release 1.0; the model's queue tests
   * - 16
     - The first wording of the release 1.1 source rule gave its deadline both as 16 cycles after the fall and as the
       16 edges after the edge after which ``ld_ready`` reads 0. With 16 lanes, a third load word whose lane 3 is
       presented in the 16th cycle after the fall, into a memory held by drains, meets a requantization word of a
       command captured at the last edge at which ``ld_ready`` was 1, and is dropped.
     - serious at the tile's ports
     - The rule counts edges only. Every beat while ``ld_ready`` is 0 is captured within the 16 edges after the edge
       after which it first read 0, which leaves a margin of one edge with 16 lanes and two with 8.
     - tile testbench ``+test=late_beats`` at 16 and 8 lanes
   * - 17
     - Beats of different ring words interleaved, lanes 0 to 2 of four words before their lanes 3, complete four words
       for one queue inside the window that the derivation bounds at three.
     - serious at the tile's ports
     - Command order requires the four beats of a ring word to be consecutive load beats. The derivation counts
       three words a window for both memories together.
     - the tile testbench's check of its own load source, and in the top the checker of every tile's load port
       (``make check-load-rule``), which fails on a tile that takes the lane of the beat before
   * - 18
     - A tile reset longer than 16 cycles while ``ld_ready`` is 0 leaves the first beat after the reset outside the
       source rule, and beats presented during the reset count toward the eight.
     - moderate
     - A cleared edge ends the count, and beats captured at cleared edges are not counted.
     - tile testbench ``+test=reset_mid_command``
   * - 19
     - "Not in reset" in the ``ld_ready`` rule can be read as the registered reset of the next cycle, which moves
       ``ld_ready`` by one cycle at both ends of a reset.
     - moderate
     - The rule names cleared edges, as Tile reset defines them.
     - tile testbench ``+test=reset_mid_command``, which compares ``ld_ready`` after every edge
   * - 20
     - The ``xg_error`` port row, the top's ordering rule for ring writes and the ``overflow_error`` bit still spoke
       of requantization words alone, and of one cycle for each word.
     - moderate
     - The three texts are rewritten together. ``xg_error`` is 1 for one cycle after each edge that dropped a word, of
       either kind, and within the interface only requantization words can be dropped.
     - tile testbench ``+test=load_drop``
   * - 21
     - The cost of the new rule was given for 16 lanes only and as 211 cycles a last pass, and the top's compliance
       with the source rule was assumed.
     - moderate
     - Interface, Ring write queues, gives both lane counts, and the frame time was measured again. The source rule
       is checked on every tile's load port in every run of the top's testbench at 16 and 8 lanes, where at most
       four beats came after a fall, the last at the fifth edge.
     - top testbench ``+test=workload`` (frame time); ``make check-load-rule`` and its self-test
   * - 22
     - A command or load beat arrives in the cycle in which a tile's root gate closes, 64 cycles after the last one,
       or in the cycle in which it opens. With a registered enable the gate would open one edge late, and the
       command or beat would be captured late or lost.
     - serious
     - The enable takes ``seq_valid`` and ``ld_valid`` from the ports in the same cycle, and they reload the count, so
       the capturing edge passes in every case.
     - idle testbench ``+test=wake`` (frames, weight packets and frames behind them at every offset across the
       closing cycle), ``+test=idle`` (a frame after idle has the latency of a frame from busy)
   * - 23
     - A core reset, or power-up, finds a tile's root gate closed or its enable unknown, so that the gated flops
       miss the synchronous reset and keep random values.
     - serious
     - The root gate's enable includes the tile's ``rst_n`` input and its reset register, so the gate is open in
       every cycle of a reset from its first, and the count starts full when the reset ends. The macro gates need
       no reset, since the macros hold no reset state.
     - idle testbench ``+test=reset_idle``, also from a random start; the four-state simulations of the RTL and the
       netlist; the sign-off's gate-level runs from random starts
   * - 24
     - Scan shift or ``test_mode`` with the root gate or a macro gate closed: the flops behind a closed root gate
       would not shift.
     - serious
     - Every gate, the root and macro gates included, takes ``scan_en`` as its test enable, and the root gate's
       counter and the reset register are scan flops on the free clock of the same domain.
     - the scan shift simulation through every chain of both levels on the final netlists
   * - 25
     - The register ring reaches a sleeping tile: the engine enable or an error clear is written while every tile
       sleeps.
     - moderate
     - The ring node and both handshakes are at the top, on clocks that are never gated by the tiles. Settings reach
       the tiles only through the sequencer's commands, which wake them, and take effect at the next frame boundary.
     - idle testbench ``+test=ring_idle``
   * - 26
     - A layer waits on ring writes while a tile sleeps: if a tile slept between its last requantization word and
       that word's write into its ring macro, the next layer would read a stale word.
     - serious
     - The count of 64 cycles is longer than the 30 cycles from a tile's last command to its last write, and than
       the layer turnaround of 32 cycles, so no tile sleeps inside a frame and every queue has emptied before a
       tile sleeps.
     - every frame of the top testbench on the 2.0 RTL and netlists (three layers each), idle testbench
       ``+test=wake``
   * - 27
     - A stage added for the 1.2 GHz grade misaligns a command with its operand, its partial sum or its
       requantization, so that a tap is added into the wrong pixel or channel.
     - serious
     - No stage is added: the RTL of release 2.0 meets 833 ps when synthesized and laid out for it. Were a stage
       added, the command pipeline in ``c3d_tile_ctrl`` would carry one more stage in step.
     - the top testbench's frames against the reference model at 16 and 8 lanes, clocked at 833 ps, on the 3.0 RTL
       and netlists; the tile testbench's runs
   * - 28
     - The exchange's six stages from the ring read to the operand register become unequal between tiles, for
       example where a tile nearer the center would meet the period with one stage less.
     - serious
     - The exchange registers R0 to R6 are the RTL's and stay in every tile and beside every tile row; the layout
       only sizes and buffers the hops between them.
     - the top testbench's frames against the model (every tile's operand meets every other tile's pixel); flat
       timing of every hop at 833 ps
   * - 29
     - The root gate's wake-up races the capturing edge at the new period: the enable from ``seq_valid`` or
       ``ld_valid`` arrives after the gate has sampled it, and the first command or load beat after idle is lost.
     - serious
     - The enable path is timed as a clock gating check at SS with the port's budget of 450 ps outside the tile, and
       the gate's clock pin is one cell from the tile's clock pin.
     - the sign-off's gating check at SS; the idle testbench's sweeps across the closing cycle clocked at 833 ps
       (``+test=wake``), at 16 and 8 lanes
   * - 30
     - Hold at FF fails after the lower threshold voltages and the new trees: faster launching cells and a
       different skew between the top's registers and each tile's.
     - serious
     - Hold is repaired at both corners after the tree, at global route and after routing, with 5 ps in hand in the
       tile for the flat analysis.
     - the sign-off's hold checks at FF in both modes at both levels; flat timing at FF in ``func`` and ``shift``
       with every tile port's minimum
   * - 31
     - A reset release or a register ring handshake crossing lands in an unknown cycle at the new period, since the
       bound of one core period shrinks to 833 ps.
     - moderate
     - The bounds on every path into a first synchronizer stage follow the period (``set_max_delay`` of one core
       period), and the second stage takes up any late change, as before.
     - the sign-off's crossing and setup checks with the 3.0 constraints; the top testbench's reset runs
       (``+test=core_reset``, ``cfg_reset``, ``both_resets``) and the idle testbench's ``+test=reset_idle`` and
       ``ring_idle`` at 833 ps
   * - 32
     - Scan shift breaks through the new chains: the re-laid-out tiles and top stitch their chains anew by
       location, and new hold buffers sit on the shift paths.
     - serious
     - Chains are stitched and counted by the same flow, and the shift mode is timed at 10 ns with hold at FF.
     - the scan shift simulation through every chain of both levels on the final netlists of release 3.0; flat
       timing in ``shift``
   * - 33
     - At 8 lanes a pixel takes two cycles, and the second half's dot product is added to the first half's in one more
       register. A misaligned half, or a partial-sum read-modify-write that reads before the first half's write has
       landed, adds the wrong channels into a pixel.
     - serious
     - The half sum and the read-modify-write run once per pixel, every second cycle, as the specification's Loop
       order gives them (row 2). No RTL changes for the derivative but the package's ``LANES``.
     - the sign-off's top testbench at 8 lanes, every frame of every run against the reference model over all three
       layers; the tile testbench at 8 lanes; mutants and coverage of both levels at 8 lanes
   * - 34
     - The exchange's six stages from the ring read to the operand register miss the period in the new die, or a tile
       nearer the centre would meet it with one stage less.
     - serious
     - The exchange registers R0 to R6 are the RTL's and stand beside every tile row in the new die as in the 16-lane
       part; the hops are shorter (the longest R3 to R4 hop 211 um in place of 226 um).
     - flat timing of every hop at SS; the exchange report of each top stage; the top testbench's frames
   * - 35
     - The partial-sum read-modify-write, which runs every second cycle, stretches across the smaller tile if the
       partial-sum macros move away from the MAC array and the adder.
     - moderate
     - The partial-sum macros keep their place between the MAC array and the requantizer, facing each other across a
       14 um channel that holds the adder (plan section Tile floorplan of the derivative).
     - the tile's path classes after routing (``runs/lanes8_4_0_classes.rst``, class ``partial sum``)
   * - 36
     - A layer's last ring writes land after the next layer's first read at 8 lanes, since the pipeline of a pixel is
       two cycles longer, and a stall there costs throughput.
     - serious
     - ``LAYER_GAP`` doubles to 64 cycles at 8 lanes while the last write's pipeline grows by at most two cycles
       (specification section Cycle budget), so the schedule stays fixed and never stalls.
     - the top testbench's frames against the model; its frame figure at 8 lanes against the schedule (cycles beyond
       the passes, gaps, load and drain count as stalls)
   * - 37
     - The root and macro gates close or open one cycle off at 8 lanes, where a command occupies two cycles and the
       macros are accessed in half the cycles.
     - serious
     - The gates' enables are the RTL of release 2.0 and count commands, not cycles; the wake terms are the same.
     - ``make gate-check-4-0`` and its self-test on the 8-lane RTL; the idle testbench at 8 lanes in the sign-off of
       ``c3d_top_l8``; the sign-off's gating checks
   * - 38
     - Scan shift breaks through the chains of the new layouts: the tile's chains are stitched anew by location in the
       smaller tile, and the top's chains pass through the mirrored east column.
     - serious
     - Chains are stitched and counted by the same flow, in tile order, and the shift mode is timed at 10 ns with hold
       at FF.
     - the scan shift simulation through every chain of both levels on the final netlists of release 4.0; flat
       timing in ``shift``
   * - 39
     - The tiles' own clock tree leads the top's registers by less than the tile's insertion delay at FF, so that a
       tile input misses its 0 ps minimum outside the tile without a hold reserve.
     - serious
     - The tree's root is set at SS, where the lead is the tile's insertion delay to within 2 ps, and the top's hold
       repair times every tile input against the tile's views at FF.
     - flat timing at FF in ``func`` and ``shift`` with every tile port's minimum, and the top's clock reports
   * - 40
     - A reset pin of the derivative keeps too little time outside the top when the shift mode's hold cells land on
       its functional path.
     - moderate
     - Each reset pin's path to its first synchronizer stages is bounded to half the period, and the path into the
       other clock's first stage has no hold check in either mode.
     - the sign-off's setup checks with the bounds; the hand-off's reset constraints, which fail under half the
       period
   * - 41
     - With no hold reserve at the tiles' inputs, a tile input of the 16-lane top misses its 0 ps minimum outside the
       tile at FF, where the tiles' registers run behind the top's by more than at SS.
     - serious
     - The tiles' tree is set at SS to lead the top's registers by the grade's tile insertion delay, and the top's
       hold repair times every tile input against the tile's fast view; where the tree leads by less at FF, as at
       1.2 GHz, a grade keeps a hold reserve at the tiles' inputs (plan section Top respin).
     - flat timing at FF in ``func`` and ``shift`` with every tile port's minimum, on both grades; the top's clock
       reports at SS and FF
   * - 42
     - The tiles' own tree shares little of the registers' tree, so the timer credits little common path between a
       tile output and the top register that captures it, and the top's hold repair pads those paths (580 hold
       buffers before the gather registers in release 4.0), more than the release replaced.
     - moderate
     - Each row of the tiles' tree can be taken from the registers' tree above that row's gather registers; each
       grade takes the form that meets the tile port budgets with no input reserve and fewer hold buffers (plan
       section Top respin).
     - the hold cells of each final DEF split by the cells that they drive (``scripts/hold_cells.py``), against
       releases 3.0 and 2.0; the top's clock reports after routing
   * - 43
     - The scan shift fails between tiles or into the top's chains when the tiles' clock pins move against the top's
       registers and the chains' hold cells no longer match.
     - serious
     - The top's hold repair runs with the test controls free, so every shift path gets its hold cells on the new
       tree, and shift is timed at FF in both sign-off levels.
     - the scan shift simulation through every chain of both levels on the final netlists; flat timing in
       ``shift`` at FF
   * - 44
     - A reset pin of the new tops keeps too little time outside the top in ``shift``, or the bound of half the
       period at 1.2 GHz (416.5 ps) is missed on the long way from the ring's pin to the core's synchronizer.
     - moderate
     - The bound holds each reset pin's path to its first stages in ``func``, the path into the other clock's first
       stage has no hold check in ``shift``, and the flow's hold repair keeps that exception.
     - the sign-off's setup checks with the bounds; flat timing in ``shift``; the hand-off's reset constraints,
       which fail under half the period
   * - 45
     - A spare island of the new tops lands where placement has left no room, or a top cell falls out of reach of a
       spare of each kind, since the cells around the islands are placed anew.
     - minor
     - The islands keep their points of release 2.0 and are planned on the new routed top, with the reach checked on
       the final layout.
     - ``scripts/spares.py check`` on both new tops, with its self-test
   * - 46
     - A handshake sender is reset only by its own side and holds its request and word through a reset of the
       receiving side. After a ring reset of 1.6 us with a packet error raised inside it, a capture at the fifth
       ``cfg_clk`` edge after the release reads the status from before the ring reset (``0x0000000C``, no
       ``packet_error``). After a core reset of 3,321 cycles during which error clear was written 0, ``in_ready``
       rises on the ring's old control word with error clear 1, and a bad header taken at once leaves
       ``packet_error`` at 0.
     - serious
     - Each sender drops its request while the receiving side's reset, seen through that reset's synchronizer on
       the sender's clock, is asserted, so the first transfer after the reset starts with a word taken after it
       (plan section Clocks and modes). The minimum reset lengths already let the other clock see each reset.
     - ``+test=ring_reset_status`` and ``+test=core_reset_control``, which fail without the fix and run together
       in the sign-off as ``+test=handshake_resets``; the reset runs ``core_reset``, ``cfg_reset`` and
       ``both_resets``

Row 14 was found after the plan was fixed, by the four-state simulation of the synthesized top, and the fix changed
the register ring node. Row 15 was found after the RTL freeze by the tile-level testbench and is fixed by the
functional ECO of release 1.1. Rows 16 to 21 were found by working cases through the proposed release 1.1 interface
before its patch was written. Rows 22 to 26 are the hazards that the idle and access gates of release 2.0 bring, each
worked through the specification's section Power. Rows 27 to 32 are the hazards of the 1.2 GHz grade, worked through
the specification's section Speed grade before its layouts. Rows 33 to 40 are the hazards of the 8-lane derivative,
worked through the specification's section 8-lane derivative before its layouts. Rows 41 to 45 are the hazards of the
top respin of releases 3.1 and 2.1. Row 46 was found after releases 3.1, 2.1 and 4.0 by simulating a long reset of one
domain with a handshake transfer in flight. Its fix was reviewed by working resets of each length and order through
both handshakes, which corrected two sentences of the specification's section Resets. The results of the runs named
here are recorded in ``doc/verification.rst`` and in the records of the runs, and this table claims none of them.
