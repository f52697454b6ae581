Campbell-C3D verification
=========================

The top level is verified by one self-checking testbench, ``c3d_tb`` in ``tb/c3d_tb.sv``, written from
*Campbell-C3D interface*. It instantiates ``c3d_top`` once as ``dut`` with its default parameters, drives both streams
and the register ring, and predicts every output beat with a transaction-level reference model. The bench reads
files but writes none, uses no DPI and refers to no signal inside the design. Each run is selected by plusargs and
ends on the line ``BENCH PASS``, or prints ``BENCH FAIL`` and stops through ``$fatal``. The tile is verified at its own
ports as well, by a second bench (see Tile bench).

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/c3d_tb_pkg.sv``
     - package ``c3d_tb_pkg``: the beat type, header builders, a xorshift generator, the frame and weight set
       classes that build packets, and the reference model class ``c3d_reference``
   * - ``tb/c3d_tb.sv``
     - module ``c3d_tb``: clocks and resets, the stream drivers, the register ring driver, the monitors and the runs
   * - ``tb/c3d_tb.f``
     - file list of the RTL, the macro and clock gate models and the bench
   * - ``tb/run_bench.sh``
     - builds the bench in Verilator at a chosen ``LANES`` and runs every bench entry of ``designs/c3d_top.json``

The stimulus comes from the bench's own generator, seeded by ``+seed``, so that a run repeats alike in every
simulator and from every start state of the design.

Reference model
~~~~~~~~~~~~~~~

The monitor hands every input beat that is transferred outside core reset to ``c3d_reference``. The model examines
headers, follows packets to their ``in_last`` and length, keeps the weight memories as the tiles hold them, and tracks
weights-valid, the error bits and the frame count. A frame that completes while the weights are valid and the enable
was 1 at its header is computed at once, through the three layers with spatial and causal zero padding, exact
accumulation in 32 bits and the requantization rule, with the history of the last three processed frames of each
layer. Its header and 192 data beats are queued as the expected output. A core reset seen at the pins clears the model's
history, weights-valid, errors, frame count and expected queue.

The enable that the model uses is the one that the core holds. The bench knows it only after a ring read has shown
``core_enable`` at the written value, or after ``in_ready`` has risen from a core reset while the ring's control had
been stable for 30 ``cfg_clk`` cycles. A frame header accepted while the enable is not known is a bench error.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - period from ``+period_ns`` (1.0 ns if absent)
   * - ``cfg_clk``
     - 10.0 ns, first rising edge at 3.3 ns; 10.07 ns in the ``stalls`` and ``cfg_reset`` runs
   * - ``rst_n``
     - low from time 0 for 16 ``clk`` cycles, and 16 cycles for every later core reset
   * - ``cfg_rst_n``
     - low from time 0 for 4 ``cfg_clk`` cycles, and 4 cycles for every later ring reset
   * - ``test_mode``
     - 0, except in one part of ``both_resets``
   * - ``scan_en``, ``scan_in``
     - 0

Every bench input changes at a falling edge of its clock. The design's gated clocks rise a delta cycle after ``clk``,
and inputs driven at the rising edge would race them. The monitors sample at the rising edge.

A ring access raises ``cfg_ring_capture`` for one cycle, shifts 64 bits with ``cfg_ring_shift`` (reading the status
from ``cfg_ring_out`` and shifting in the new control word) and raises ``cfg_ring_update`` for one cycle, 66
``cfg_clk`` cycles in all. Status is compared once traffic has been idle for 30 ``cfg_clk`` cycles, which covers the two
round trips by which the status copy may lag.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - condition
   * - output beats
     - every beat transferred outside core reset equals the model's next expected beat, header and ``out_last``
       included, and no beat arrives with none expected
   * - output stability
     - while ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid``, ``out_data`` and ``out_last`` hold
   * - input stability
     - the bench's own driver holds its beat until the transfer
   * - core reset outputs
     - ``in_ready`` and ``out_valid`` are 0 from the fifth rising edge after ``rst_n`` falls until it rises, so no
       beat is accepted in reset. Transfers in the first four cycles are discarded.
   * - known controls
     - once a reset has acted, ``in_ready``, ``out_valid`` and ``out_last`` are never unknown outside reset, and beats
       are compared with case inequality
   * - ``in_ready`` after reset
     - ``in_ready`` rises within 300 ``clk`` cycles once both resets are high, and never while the register ring is
       still in reset, since no control transfer can land then
   * - ring reset
     - ``cfg_ring_out`` is 0 at the end of a 4-cycle ring reset. The first access, captured at the third rising
       ``cfg_clk`` edge after ``cfg_rst_n`` rises, reads control 00 and the identification 32'hC3D0_0100, and bits 2 to
       31 read either 0 or the core's status. Captures at the first two edges are ignored, so that 64 shifts from the
       fourth edge read 0.
   * - weight ordering
     - no weight payload beat is accepted before every frame accepted ahead of the weight header has sent its output
       header
   * - status
     - control bits as written, ``core_enable``, ``weights_valid``, the four error bits (``overflow_error`` always 0),
       the reserved bits at 0, ``frame_count`` and the identification, all against the model
   * - enable
     - ``core_enable`` follows a written enable by the second ring read after the write
   * - drain rate
     - in ``workload``, each output frame's 192 data beats follow one another in consecutive cycles
   * - frame time
     - in ``workload``, ``frame_cycles`` is at most 17,500 x 16 / ``LANES``
   * - case file
     - in ``vectors``, every output beat also equals the case file's next beat, and all of them arrive
   * - watchdog
     - each run ends within its own cycle limit, derived from its frame count and the frame budget

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus and purpose
   * - ``+test=workload``
     - Weights, then four random frames back to back with neither stream stalling. Prints ``FIGURE frame_cycles``,
       ``FIGURE lanes`` and the power window ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, from the first frame
       header to the last output beat. The activity for power comes from this run.
   * - ``+test=stalls +seed=N``
     - Input gaps of 10 to 50% and output stalls of 10 to 60%, drawn from the seed, over weights and three frames,
       with status reads over the ring throughout.
   * - ``+test=reload``
     - Weights A, two frames, weights B, a frame, then an extreme weight set and three frames of -128 that reach the
       largest sum of 7,077,888. Each weight packet follows accepted frames at once.
   * - ``+test=fullrate``
     - A frame from idle, then four frames, each timed to load during the last pass of layer 1 or 2 of the frame
       before it, with ``out_ready`` at 1. The first two load at one beat per cycle. The last two follow frames that
       read two frames of history, so that their last pass also reads the ring, and pause one cycle after every eight
       beats, which steps the load words through every phase of the requantization writes. The status read at the
       end must show no ring overflow.
   * - ``+test=packets``
     - Stray beats, headers with a bad signature, type, length or ``in_last``, short and long frames, a bad header
       while ``error_clear`` is 1, a weight packet cut at beat 700 after a valid set (the next frame is dropped with
       ``no_weights_error``), disabling with a frame in flight, weights and a frame while disabled (dropped with
       ``disabled_error``), and a long weight packet while disabled (``no_weights_error`` alone).
   * - ``+test=first_frame``
     - With ``+verilator+rand+reset+2``, weights and the first two frames from a random start.
   * - ``+test=core_reset``
     - A 16-cycle core reset in a weight packet, in a frame payload and in a drain. In each, a beat is offered
       through the reset and a header in the first cycle after it, which must be taken as a header when ``in_ready``
       rises. Weights are reloaded and the next frames are checked.
   * - ``+test=cfg_reset``
     - A 4-cycle ring reset in a frame payload and in a ring access, the first access that the ring node takes after
       it, a status read two round trips later, the frame in flight completed, the next frame dropped, a second ring
       reset with captures before the node leaves reset, and processing restored by writing the enable.
   * - ``+test=both_resets``
     - With ``+verilator+rand+reset+2``, both resets together from the random start with the first ring access
       after them, four staggered pairs, a core reset inside a ring reset of 30 cycles, and a
       16-cycle core reset started 0 to 99 ``clk`` cycles after a ring update that changes the enable, which covers
       every cycle of a control round trip. Then both resets once with ``test_mode`` raised inside them, and once
       with it lowered again. Each is followed by a status check, and the run ends with weights and a frame.
   * - ``+test=handshake_resets``
     - Releases 3.2, 2.2 and 4.1. The rounds of ``ring_reset_status`` and then those of ``core_reset_control`` in one
       run, which the sign-off configurations list, since the sign-off takes at most twelve runs.
   * - ``+test=ring_reset_status``
     - Releases 3.2, 2.2 and 4.1, outside the sign-off's list. With weights loaded and the status settled, a ring reset of 159 ``cfg_clk`` cycles
       with a frame header of one flipped signature bit sent 300 ns into it, then a capture at each ``cfg_clk`` edge
       from the third to the twelfth after the release, in turn. Bits 31:2 must read 0 or the current status, which
       has ``packet_error``, and a read a microsecond later must match the model. The same again with a weight
       packet cut after 200 beats in place of the header, so that ``weights_valid`` also falls.
   * - ``+test=core_reset_control``
     - Releases 3.2, 2.2 and 4.1, outside the sign-off's list. With enable and error clear in force, a core reset of 3,321 cycles during which
       control word 1 (error clear 0) is written 600, 700 or 800 ns after the reset falls, and a header with a bad
       signature waiting at the input from the release on. Two captures from about 260 ns after the header is taken
       must show ``packet_error``, and every status bit must match the model.
   * - ``+test=vectors +case=DIR``
     - Drives ``DIR/input.hex`` back to back and compares the output with ``DIR/output.hex`` and with the model, so
       that the bench's model is checked against the Python model.

Other plusargs are ``+frames=N`` (``workload``, ``stalls``), ``+sweep=N`` (cycles of the reset sweep),
``+cfg_period_ns`` and ``+cfg_phase_ns``, ``+max_errors=N`` (errors before the run stops, 1 by default) and
``+verbose``.

Running
-------

``tb/run_bench.sh`` builds the bench in Verilator with ``--binary --timing`` and runs every entry. ``--lanes 8`` builds
with ``+define+C3D_LANES=8``. ``--simulator other`` runs the same entries with the command prefix in ``SIMULATOR``,
for the simulator named in ``tools/README.rst``.

Results
-------

Measured at commit ``67c9781`` with ``tb/run_bench.sh``, Verilator 5.046 on one thread, ``clk`` at 1.0 ns. The
seconds are wall time of each run on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - LANES = 16
     - seconds
     - LANES = 8
     - seconds
   * - ``workload``
     - pass, ``frame_cycles`` 16,074
     - 1.43
     - pass, ``frame_cycles`` 31,751
     - 1.98
   * - ``stalls +seed=1``
     - pass
     - 1.05
     - pass
     - 1.51
   * - ``reload``
     - pass
     - 2.83
     - pass
     - 2.86
   * - ``fullrate``
     - pass
     - 2.28
     - pass
     - 2.39
   * - ``packets``
     - pass
     - 1.07
     - pass
     - 1.55
   * - ``first_frame``, random start seed 7
     - pass
     - 0.67
     - pass
     - 1.18
   * - ``core_reset``
     - pass
     - 1.56
     - pass
     - 2.45
   * - ``cfg_reset``
     - pass
     - 0.97
     - pass
     - 2.02
   * - ``both_resets``, random start seed 11
     - pass
     - 1.36
     - pass
     - 1.64
   * - ``vectors`` on ``basic``
     - pass
     - 0.93
     - pass
     - 1.43
   * - ``vectors`` on ``bad_packets``
     - pass
     - 1.24
     - pass
     - 1.87
   * - all runs together
     - 11 of 11 pass
     - 15.39
     - 11 of 11 pass
     - 20.89

``frame_cycles`` is within the budget of 17,500 cycles at 16 lanes and 35,000 at 8. At 16 lanes the ``vectors`` runs
on the ``reload`` and ``extremes`` cases also pass (1.35 s and 1.50 s), as do ``first_frame`` and ``both_resets``
from random start seeds 1 to 5, and the same eleven runs in the simulator named in ``tools/README.rst`` (17.14 s
together), without a random start there. The checks were seen to fail on bad input: a case file with one output byte
changed fails the ``vectors`` run at that pixel, a model without the rounding term fails ``workload`` at its first
output beat, a first ring access started one edge early reads 0 and fails ``cfg_reset``, and a ring write queue that
writes a requantization word over a load word fails ``fullrate`` at output frame 4.

Tile bench
----------

``c3d_tile_tb`` in ``tb/c3d_tile_tb.sv`` instantiates ``c3d_tile`` once as ``dut`` with its default parameters and
checks it against *Campbell-C3D interface*, sections Tile ports to Tile reset. Its checks were written from that
document and the reference model. Like the top's bench it reads no file, writes none, uses no DPI, refers to no signal
inside the design and ends each run on ``BENCH PASS``, or on ``BENCH FAIL`` and ``$fatal``. Its stimulus reaches what
the top's schedule never does: a full ring write queue, a requantization word that finds one, and a tile reset with
commands in flight.

Commands, resets and load beats come from two plans that the drivers present one entry a cycle at the falling edge of
``clk``, so that a run places each of them in the exact cycle it needs. Every plan keeps to the interface's command
order and to the eight-beat rule. At each rising edge a model of the tile, written from the interface, takes the inputs
that the edge captures. It follows every command to its ring read at ``C+2``, its ``xg_data`` lane after ``C+3`` and its
requantization word at ``C+19``, the load words into the two write queues, the queued words into the memories at edges
without a read, and the edges that a reset clears. The ring starts unknown and becomes known word by word, and every run
first loads all 480 words.

Requantized words come from a reference of the tile's two output channels. The bench chooses the broadcast vector of
each compute command (0 where the read is replaced by 0), drives it on ``xb_data`` for edge ``C+7``, and accumulates and
requantizes it with the weights and parameters that it loaded, whose spare parameter bits are random.

.. list-table::
   :header-rows: 1

   * - check
     - condition
   * - ``xg_data``
     - After every edge, the lane that the model's memory held when the read was sampled, or 0 after an edge that ends
       no read. A word that the model has never written is not compared.
   * - ``xg_error``
     - After every edge, 1 exactly when the model dropped a requantization word at that edge.
   * - ``ld_ready``
     - After every edge, 1 exactly when both of the model's queues held at most one word before it and the edge was not
       cleared.
   * - load rule
     - An immediate assertion on the bench's own driver: at most eight beats presented while ``ld_ready`` is 0. The
       model also checks that the beats of a word come in lane order with one address.
   * - run goals
     - Each run fails unless it reached the cases listed for it below.
   * - watchdog
     - Each run ends within its own cycle limit.

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus and goals
   * - ``+test=frame``
     - Weights, then three frames in slots 0 to 2 with histories 0, 1 and 2, each with its drain. The next frame's input
       loads at one beat a cycle during layers 1 and 2.
   * - ``+test=queue_full``, ``+test=queue_full +seed=2``
     - Sixteen episodes in which drains hold one ring memory for 40 to 54 cycles while six load words arrive at one beat
       a cycle: all into that memory, with gaps between words, or alternating between the memories, from starting delays
       of 0 to 7 cycles. Drains that read words still queued must see the old contents, and two drains of region 9 read
       everything back. Goals: both queues held four words, and the source presented eight beats after a fall of
       ``ld_ready``.
   * - ``+test=requant_full``
     - The last pass of layer 0 in frame 0 pauses before eleven of its words, and drains hold the word's memory while
       load words arrive on a fixed schedule. The words of groups 10 and 45, one in each memory, find four words queued
       and are dropped. The word of group 21 finds three, and the load word that reaches the queue at the same edge is
       lost. The words of groups 30 to 37 find one word and enter with a load word at the same edge, so that over four
       meetings a queue's entries take every position. Layer 1 reads the dropped words' old contents, and frame 1 reads
       the load words in slot 1. Goals: one word dropped in each memory, two ``xg_error`` pulses and one lost load word.
   * - ``+test=reset_mid_command``, ``+test=reset_mid_command +seed=3 +verilator+rand+reset+2``
     - Four words queued behind drains when a 4-cycle reset starts, their memory read at ``E0`` and free at ``E0+1``, so
       that one word is written and three are lost. A drain and a lone lane 3 beat in the first cycle with ``rst_n``
       high, which must be ignored, and a drain and a whole word from the second, which must take effect. A one-cycle
       reset in a run of drains with a word in assembly. A frame cut by a 6-cycle reset in the last pass of layer 1, a
       frame start in the first cycle after it, which must be ignored, and the next frame from the second cycle, which
       reads the cut frame's words as history. Goals: one word written and three lost at the first reset, and four
       resets.

The runs also take ``+max_errors=N``. The sign-off runs them at 16 lanes. Built by hand with ``+define+C3D_LANES=8``,
all six runs pass as well, which confirms the entry edge ``C+20`` of a requantization word at 8 lanes.

Tile bench results
~~~~~~~~~~~~~~~~~~

Measured at commit ``18fd329``, with the bench built by Verilator 5.046 (``--binary --timing``) and run on one thread
with ``clk`` at 1.0 ns. The seconds are wall time, start-up included.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - ``frame``
     - pass
     - 0.20
   * - ``queue_full``
     - pass
     - 0.02
   * - ``queue_full +seed=2``
     - pass
     - 0.02
   * - ``requant_full``
     - pass
     - 0.13
   * - ``reset_mid_command``
     - pass
     - 0.10
   * - ``reset_mid_command +seed=3``, random start
     - pass
     - 0.10
   * - all runs together
     - 6 of 6 pass
     - 0.57

The runs also pass from seeds 2 to 6 with a random start. Each check was seen to fail once on a copy of the bench with
one fault, kept outside the repository.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failure
   * - no ``xg_error`` expected for a dropped word
     - ``requant_full``
     - ``xg_error`` 1 after edge 8380, expected 0
   * - requantization queued behind a load word of the same edge
     - ``requant_full``
     - ``xg_error`` 0 after edge 8493, expected 1
   * - ``ld_ready`` expected while a queue holds two words
     - ``queue_full``
     - ``ld_ready`` 0 after edge 1967, expected 1
   * - driver allowed a ninth beat while ``ld_ready`` is 0
     - ``queue_full``
     - the load rule assertion
   * - queued words visible to reads at once
     - ``queue_full``
     - ``xg_data`` d4de after edge 1979, expected d422
   * - room for a fifth word in a queue
     - ``requant_full``
     - ``ld_ready`` 1 after edge 8501, expected 0
   * - a requantization word taken into a full queue
     - ``requant_full``
     - ``xg_error`` 1 after edge 8380, expected 0
   * - input in the first cycle with ``rst_n`` high taken
     - ``reset_mid_command``
     - ``ld_ready`` 0 after edge 10, expected 1
   * - queues kept through a reset
     - ``reset_mid_command``
     - 4 words written and 6 lost at the reset, then ``xg_data`` mismatches
   * - the next frame started in the first cycle with ``rst_n`` high
     - ``reset_mid_command``
     - ``xg_data`` 1500 after edge 19228, expected 0e00
   * - ``xg_data`` expected nonzero after an edge without a read
     - ``frame``
     - ``xg_data`` 0000 after edge 2, expected 0001
   * - no rounding term in the reference
     - ``frame``
     - ``xg_data`` 2d00 after edge 8537, expected 2c00

Tile bench after the ring write queue ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile after the ECO of release 1.1 is tested with the same bench, patched on a copy like the RTL
(``eco/2_ring_queue_bench.patch``). Its reference computes ``ld_ready`` from the words each queue holds plus the
requantization words due for it, counted from the captured commands, and expects ``xg_error`` after a dropped load
word too. Its load source and rule checker keep the eight-beat rule with its 16-edge deadline, cleared edges and
consecutive lanes, except in ``load_drop``, which breaks the rule on purpose and says so. The runs
``requant_meets_loads``, ``late_beats`` and ``load_drop`` cover design review rows 15, 16 and 20, and
``reset_mid_command`` holds a reset of 21 cycles while ``ld_ready`` is 0. The sign-off configuration of the tile after
the ECO runs them at 16 lanes. At 8 lanes they run in ``make ci-lanes8`` (``tb/run_bench.sh --lanes 8 --source
build/eco --bench tile``), next to the patched top bench at 8 lanes. They are not a sign-off bench at 8 lanes,
because the sign-off's mutant check reads the RTL once, without a bench's defines, and such a bench then meets the
tile at 16 lanes and fails with no mutant on. On the release RTL the bench fails at the first edge where a
requantization word is due. The run record *Ring write queue ECO* gives the lines. The top's load source is checked
against the same rule (see Load-port source rule in the top).

The function checks of the tile's sign-off after the ECO passed in the whole run of the release 1.1 build (commit
``63fc401``): all 269 lines and 80 branches of the patched tile covered, and 29 of 30 mutants over all modules and 18
of 20 in control logic caught (26 of 30 and 17 of 20 by the top's bench alone, as the release run counts them). The three survivors are those of the release tile listed below
(the test enable of the parameters' gate, and ``!rst_n`` in the enables of the parameters' and the operand gates).

Trial fix on the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial of a metal-only fix (*Campbell-C3D plan*, section Spare cells) holds ``xg_error`` for a second cycle. Its
bench patch (``eco/trial/2_error_hold_bench.patch``) expects ``xg_error`` in the cycle after a drop as well, counts
each pulse once, and adds the run ``error_hold``, which loses one load word in each memory and checks that each pulse
is exactly two cycles wide before the cycle-by-cycle comparison. ``make trial-bench`` runs ``error_hold`` on the RTL
of release 1.2, where it must fail on the width of ``xg_error`` (it stops at the first drop, "held for 1 cycle(s)"),
and every tile run of the trial's sign-off configuration on the trial's RTL, where all ten pass. The run list of
``tb/run_bench.sh`` comes from a sign-off configuration (``--config``), and a call whose ``--only`` names no run now
fails.

Idle bench
----------

Release 2.0 gates each tile's clock at its root while the tile has nothing to do, and each macro's clock by its
access (*Campbell-C3D plan*, section Power). ``c3d_idle_tb`` (``tb/c3d_idle_tb.sv``) tests this from the top's ports
alone, with the reference model of ``c3d_tb_pkg``. It is written from the specification, holds for the RTL of
releases 1.2 and 2.0 alike, and is an extra bench of the top's sign-off configuration of release 2.0. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``idle``
     - Brings the engine up, loads weights and runs a checked frame, leaves both streams and the register ring quiet for
       over 10 us (the window ``idle_from_ns`` to ``idle_to_ns`` that the idle configurations' power check reads),
       then sends the same frame after the idle time and once more with its header taken in the cycle of the first
       copy's last output beat. Both latencies are printed (``wake_frame_cycles``, ``busy_frame_cycles``) and must be
       equal.
   * - ``wake``, seeds 1 to 7
     - Frames, weight packets and frames behind them at offsets around the end of a frame, pauses inside payloads,
       and output drains held step by step with one beat of the next frame a step. Every output is checked.
   * - ``ring_idle``, seeds 1 and 2
     - Register ring accesses whose capture and update fall at exact offsets after a beat that reaches the tiles,
       with error clear, disable and enable, and frames dropped while disabled or without weights. Every read is
       checked against the model.
   * - ``reset_idle``, seeds 1 and 2
     - Core resets after a frame's end, after a load beat and after another core reset, and ring resets after a load
       beat, then bring-up and a checked frame. The second seed starts from a random state.

Each kind splits its sweep of offsets over its seeds, and ``make idle-bench`` merges them and fails where a full
sweep misses an offset. Beats and drain commands after beats or drains, ring captures and updates after a beat, and
core and ring resets after a beat or reset are swept at every offset from 0 or 1 to 120 or 121 cycles. Frames and
weight packets after a real frame end are sampled only around the closing cycle, since a frame takes 16 us. A
temporary probe outside the repository showed that the full sweeps place events at the tile's ports on the gate's
last open cycle and its first closed cycle.

Mutated copies of the RTL, kept outside the repository, showed each kind of run failing: a registered gate enable
(waking costs a cycle) fails all twelve runs, a tile that holds ``ld_ready`` low for four cycles after waking fails
``idle`` on the latency (16,078 against 16,074 cycles), a counter restarted only when it has run out fails ``wake``,
an ingress that no longer flags a packet cut short fails ``ring_idle`` and ``reset_idle``, and a reset that does not
open the gate fails ``reset_idle`` in the four-state simulator and every run in Verilator. A gate that opens a cycle
early or closes a cycle late, or that only commands restart, changes nothing at the ports and passes.

The bench takes its ``clk`` period by ``+period_ns`` (1.0 ns when absent), as the top bench does, and places each
edge on an exact multiple of the half period. Its checks count cycles and stay as they are; the lead of the idle
window after the last output beat is 200 cycles, and the window stays 10 us long. At 1.0 ns all twelve runs at 16 and
at 8 lanes printed the same figures as before the plusarg. At 833 ps on the RTL of release 3.0 (``make
idle-bench-3-0``, ``make idle-bench-3-0-lanes8``) all twelve runs passed at 16 and at 8 lanes with every full sweep
covered, the window from 16,707 to 26,707 ns at 16 lanes, and a frame after idle took 16,074 cycles, as one from busy.
The locked top and tile benches round their half period to the picosecond, so at ``+period_ns=0.833`` their clock
runs at 834 ps, 0.1% slow.

Clock gate check
----------------

What the ports cannot show, the gate check does. ``c3d_gate_check_tb`` (``tb/c3d_gate_check_tb.sv``, ``make
gate-check``) drives the tile alone with a random mix of commands, load beats, gaps of 0 to 200 cycles, resets and
``scan_en`` pulses for 20,000 cycles, and compares, at every edge, the edges of the tile's gated clock and of each of
the eight macro clock pins with a reference of the specification's rule written from the ports. It also checks that
the waking command or beat is captured and that ``xg_data``, ``xg_error`` and ``ld_ready`` hold while the tile
sleeps. It passes only when each kind of event (sleeps, wakes by a command and by a beat, a command in the first cycle
that would sleep, resets begun while asleep, scan pulses while asleep) was seen a stated number of times. ``make
gate-check-selftest`` applies eight mutants to copies of the RTL and requires the check to fail on each: ``ld_valid``
or the reset terms held at 1 in the enable, ``ld_valid`` inverted in the counter's reload, 63 idle cycles, the root
gate's test enable tied off, the reset pin left out of the enable, and a single-port and a two-port macro gate held
open. These are the mutants that the sign-off's draw finds surviving in the gate logic.

Load-port source rule in the top
--------------------------------

The source rule of *Campbell-C3D interface*, section Command order, is checked on the load port of every tile inside
the top. ``c3d_load_rule_tb`` (``tb/c3d_load_rule_tb.sv``) instantiates the top's bench unchanged and adds one
``c3d_load_rule_check`` for each of the eight tiles, connected to the ports of ``dut.g_tile[k].u_tile`` (``clk``,
``rst_n``, ``ld_valid``, ``ld_weight``, ``ld_sel``, ``ld_addr``, ``ld_lane`` and ``ld_ready``). The top's bench itself
still refers to no signal inside the design.

Each checker samples the port at every rising edge of ``clk`` and keeps its own register of the tile's ``rst_n``, so
that an edge is cleared exactly when it is cleared in the tile. Nothing is counted before the first cleared edge,
because a random start leaves the load path undefined until then. The checker counts the following.

.. list-table::
   :header-rows: 1

   * - rule
     - count and failure
   * - at most eight beats while ``ld_ready`` is 0
     - Beats captured at edges before which ``ld_ready`` read 0, from the edge after which it first read 0 until it
       reads 1 or an edge is cleared. The ninth beat fails.
   * - each such beat within 16 edges
     - Edges from the edge after which ``ld_ready`` first read 0 to the edge that captures the beat. A beat at the
       17th edge or later fails.
   * - the beats of a word consecutive and in lane order
     - A beat of lane 1 to 3 must follow the lane before it of the same word (ring or weight, memory and address). A
       lane 0 starts a new word. A word left before its lane 3 by a packet cut short or by a reset is never written,
       so it is counted and does not fail.

Beats captured at cleared edges are not counted, and a cleared edge also ends the word in assembly. Every break prints
``BENCH FAIL load rule tile N`` with the time, the edge number and the figures (the beat's number in its low period,
the edge after which ``ld_ready`` fell, and the limit). At the end of a run each checker prints the line
``LOAD RULE tile N`` with its beats, the beats while ``ld_ready`` was 0, the low periods, the most beats in one of
them, the latest beat after a fall in edges, the words left before lane 3 and the breaks. A tile that saw no load beat
fails the run.

``tb/run_load_rule.sh --lanes 16|8 --jobs N`` applies the ECO patches to the copies under ``build/eco``, builds the
wrapper in Verilator under ``build/load_rule/lanesN`` and runs every bench entry of the design description, ``--jobs``
runs at a time. A run passes when ``BENCH PASS`` is its last line apart from the checkers' summaries, no
``BENCH FAIL`` is printed and all eight summaries are present. Because only some runs load while ``ld_ready`` is 0,
the script also fails when a tile saw no such beat over all runs, as the count would then have gone unchecked.
``make check-load-rule`` runs both lane counts, and ``make check-load-rule-selftest`` the self-test. Both are CI
targets.

The self-test builds a copy of the top with ``tests/load_rule/retimed_ports.patch``, in which tile 5 receives its load
port through 16 more registers that ``ld_ready`` does not reach and tile 2 takes each beat's lane from the beat before.
It runs ``fullrate`` at 16 lanes and passes only if the run fails with the lines listed in
``tests/load_rule/retimed_ports.expect`` and with no load rule failure of any other tile.

The top's load path follows ``ld_ready`` through two registers (one for each tile row, then ``in_ready``) and sends a
beat through three (the ingress input register, the load register at the center and the one beside the row). Beats
taken from two edges before the fall to two edges after it are therefore the last that can arrive, at most five beats
and no later than the fifth edge after the fall.

Results
~~~~~~~

Measured with the files of commit ``b385a03`` by ``taskset -c 8-11 make -f Makefile -f flow/load_rule.mk
check-load-rule`` and the same with ``check-load-rule-selftest`` (``LOAD_RULE_JOBS`` of 4), Verilator 5.046, on a shared
machine. Times in the lines are in picoseconds. The figures are the same on all eight tiles, which take the same
commands and load beats.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 16
     - LANES = 8
   * - runs
     - 11 of 11 pass
     - 11 of 11 pass
   * - beats while ``ld_ready`` was 0, each tile
     - 20, all in ``fullrate``
     - 398, all in ``fullrate``
   * - most beats in one low period (limit 8)
     - 4
     - 4
   * - latest beat after a fall (limit 16 edges)
     - 5 edges
     - 5 edges
   * - words left before lane 3, each tile
     - 3 in ``packets``, 2 in ``core_reset``, 4 in ``vectors`` on ``bad_packets``
     - the same
   * - build and runs
     - 121 s and 8.3 s
     - 53 s and 8.1 s

``make check-load-rule`` took 3 minutes 13 seconds from an empty build folder. The self-test took 1 minute 45 seconds
and failed as it must, first with these lines::

    BENCH FAIL load rule tile 2 at 2057500 (edge 2058): lane 3 of weight word 0 of memory 1 after lane 2 of weight
    word 0 of memory 0
    BENCH FAIL load rule tile 5 at 13827500 (edge 13828): beat 9 while ld_ready was 0 since edge 13819 (13818500),
    at most 8 allowed
    BENCH FAIL load rule tile 5 at 13835500 (edge 13836): beat 16 captured 17 edges after edge 13819 (13818500),
    after which ld_ready read 0, at most 16 allowed

The top's own bench then stops at the first output beat, which the two faults make wrong. A separate build, kept
outside the repository, compared the valid, lane and address that the checkers sample with the tile's own load capture
registers at every edge of ``fullrate``, ``packets``, ``first_frame``, ``core_reset`` and ``both_resets`` at 16 lanes,
and found no difference.

No run of the top's bench resets the core while ``ld_ready`` is 0 with beats in flight, so the end of a count at a
cleared edge is reached at the top only without beats to count. The tile bench's ``reset_mid_command`` covers that
case at the tile's ports.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level, and runs
every bench entry against each. The tile's mutants were first run through the top's bench alone, with the tile inside
the top. Both levels were checked at 16 lanes with ``signoff run ... --only mutants,coverage`` before and after the
``fullrate`` run gained its loads with gaps.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - commit ``bda293b``
     - commit ``67c9781``
   * - ``c3d_top``
     - all modules
     - 29 of 30
     - 29 of 30
   * - ``c3d_top``
     - control logic
     - 16 of 20
     - 17 of 20
   * - ``c3d_tile``
     - all modules
     - 28 of 30
     - 28 of 30
   * - ``c3d_tile``
     - control logic
     - 17 of 20
     - 17 of 20

The same runs cover all 637 lines and 242 of the 244 branches of the top. The two branches missed are the hold arm of
the ring's shift register and the second cycle of a pixel at 8 lanes. In the tile they cover all 262 lines and all 80
branches. The check took 8 minutes for the top and 4 for the tile.

Since then the tile's sign-off configuration also names the tile bench as an extra bench. The tile was checked again at
commit ``18fd329`` with both benches, by the following command, whose report is in
``build/signoff/c3d_tile.tilebench``::

    taskset -c 8-11 signoff run signoff/c3d_tile.toml --only bench,mutants,coverage -j 4 \
        --out build/signoff/c3d_tile.tilebench

An extra bench counts for the mutant and coverage checks of such a run but not at a release run, where the top's bench
binds alone. The sign-off prints that share as a note, and it is the figure of commit ``67c9781``.

.. list-table::
   :header-rows: 1

   * - draw
     - top's bench alone (release)
     - both benches
   * - all modules
     - 28 of 30
     - 29 of 30
   * - control logic
     - 17 of 20
     - 18 of 20

The tile bench catches the two survivors that the top's ports cannot reach: the dropped-word flag in ``requant_full``
and ``ld_ready`` stuck at 1 in ``queue_full``. Coverage stays at all 262 lines and 80 branches of the tile, from the
top's bench alone as well. The mutant check took 9 minutes.

Several survivors change the ring write queues only when a queue is deeper than the schedule lets it become. At 16
lanes a read holds a ring memory for at most four consecutive cycles. Load words of a frame alternate between the two
memories, so each memory receives one at most every eight cycles, or seven when a packet cut short by ``in_last``
is followed at once by the next. Requantization sends each memory one word every eight cycles in a last pass, always
in a cycle in which that memory is not read. A load word therefore waits at most four cycles, and no queue holds
more than two words. A build with a monitor on the queues, kept outside the bench, saw at most two words, no word
added to a queue while another waited, and no requantization word arriving during a read, in every run and in
variants of ``fullrate`` with the loads started at each of 18 consecutive cycles.

.. list-table:: Survivors
   :header-rows: 1

   * - level
     - mutant
     - verdict
   * - top
     - ``c3d_ring.sv:182``, ``tail == 2'(entry)`` stuck at 1 in ``result_here`` of entry 2 of queue 1 in tile 6
     - Caught by ``fullrate``. A requantization word and a load word that reach one queue in the same cycle go to
       adjacent entries, and the mutant writes the requantization word over the load word, which is lost. In the
       full-rate loads the two met only with the requantization word in entry 0. The run now makes them meet at every
       entry of both queues, and the lost word changes output frame 4. The same mutant at each of the eight entries,
       applied by hand, fails ``fullrate`` as well. Applied by hand to the tile alone, it fails the tile bench's
       ``requant_full``.
   * - top, release 1.1
     - ``c3d_ring.sv:186`` of the patched copy, the same mutant
     - Not reachable at the top's ports after the ECO, and a survivor of the top's draw in the release 1.1 build.
       ``ld_ready`` now falls at least 18 edges before a requantization word enters its queue, and the top's load
       path delivers its last beat by the fifth edge after a fall, so no load word enters a queue at the edge at which a
       requantization word does. Applied by hand to entry 2 of queue 1 of the patched tile alone, it fails the tile
       bench's ``requant_full``, ``requant_meets_loads`` and ``late_beats``.
   * - top
     - ``c3d_xchg.sv:98``, ``error_clear`` inverted in the clear of ``overflow_error``, and ``c3d_ring.sv:161``,
       ``space == 3'd0`` stuck at 0 in ``result_drop``
     - Not reachable at the top's ports. Both change only what happens when requantization finds its queue full, which
       needs four words in a queue.
   * - tile
     - ``c3d_ring.sv:161``, ``space == 3'd0`` stuck at 0 in ``result_drop``
     - Caught by the tile bench's ``requant_full``. The word of group 10 is dropped, and ``xg_error`` stays 0.
   * - top
     - ``c3d_ring.sv:160``, ``result_accept`` inverted in ``load_accept`` of queue 0 in tile 4
     - Not reachable at the top's ports. It changes only whether a load word is taken by a queue that holds three words.
       Applied by hand to the tile alone, it fails ``queue_full`` and ``requant_full``.
   * - top
     - ``c3d_ring.sv:183``, ``load_slot == 2'(entry)`` stuck at 1 in ``load_here`` of entry 1 of queue 0 in tile 1
     - Not reachable at the top's ports. It overwrites entry 1 when a load word is taken while entry 1 holds a word that
       is not written to the memory in that cycle. That needs a load word to arrive while another word waits, which the
       bound above excludes. Applied by hand to the tile alone, it fails ``queue_full`` and ``requant_full``.
   * - top
     - ``c3d_tile.sv:43``, the reset register of tile 3 stuck at 1
     - Not reachable at the top's ports. Tile 3 then finishes the commands it holds when the core reset arrives. Its
       reads end before the 16-cycle reset does, so the top's gather registers, which load through the reset, end on 0
       as in the design. Its late ring and partial-sum writes land in regions that the next frames write before they
       read them, since a core reset empties the history. Its ``ld_ready``, which is not cleared, is hidden because
       ``in_ready`` waits for the first control transfer, which the core takes no earlier than 64 cycles after its reset
       ends. Applied by hand to the tile alone, it fails ``frame``, ``queue_full``, ``requant_full`` and
       ``reset_mid_command`` at their first reset, where ``ld_ready`` stays 1.
   * - top (earlier draw)
     - ``c3d_handshake_receive.sv:33``, ``acknowledge`` stuck at 0 in the status receiver's capture condition
     - Not reachable. The receiver then captures in every cycle in which it sees the request, not only the first.
       The sender changes its data only when it starts a transfer, after it has seen the acknowledge fall, or in a
       core reset. The receiver lowers the acknowledge only after it has seen the request low or in its own reset,
       so it sees every new request with the new data settled, and in a core reset it stops listening before the
       cleared data can be captured. Every capture therefore takes the same word. The mutant is not in the current
       draw.
   * - tile
     - ``c3d_clock_gate.sv:8``, test enable stuck at 1 on the gate of the requantization parameters
     - Equivalent under the rule of *Campbell-C3D interface*, section Command order, that the first compute command of a
       layer comes at least ``LAYER_GAP`` cycles after the last command of the layer before it. The parameter registers
       then load the weight memory's output in every cycle. That output holds the parameter word from its fetch at the
       start of a layer's last pass until the next fetch, which the rule places after the layer's last requantization,
       so the registers hold the same values whenever they are used. A copy of the bench that runs two frames with their
       layers back to back, outside the rule, passes on the design and fails on this mutant applied by hand, with 208
       wrong lanes.
   * - tile
     - ``c3d_ring.sv:252``, ``ready_q`` stuck at 1
     - Caught by the tile bench's ``queue_full``. ``ld_ready`` stays 1 after a queue has held two words.
   * - tile
     - ``c3d_wbuf.sv:165``, ``!rst_n`` stuck at 0 in the enable of the parameters' gate
     - Equivalent under the rules of *Campbell-C3D interface*, section Command order, that a pass starts at pixel 0 and
       that the first compute command after a tile reset starts a frame. The parameter registers have no reset, and
       every last pass fetches its parameters at pixel 0 before its first requantization, so what they load in reset is
       never used. A copy of the bench that cuts a frame by a reset in tap 25 of layer 1 and resumes at pixel 4 of tap
       26, outside both rules, gives other requantized words with this mutant applied by hand than with the design. Both
       differ from the reference, as the weights of the cut pass are lost.
   * - tile
     - ``c3d_mac_array.sv:88``, ``!rst_n`` inverted in the enable of the operand gate
     - Still a survivor: no input at the tile's ports shows it at 16 lanes. The operand register then loads the exchange
       input register in every cycle outside reset, and not at all in reset. The input register changes only in a
       capture cycle, and the operand register follows it in the next cycle in the design as well, so both hold the same
       value in every cycle whose product is used. A reset clears every command in flight, and the first product used
       after it comes from an operand loaded for its own command. It passes every run of both benches in the sign-off,
       and a copy of the tile bench that resets a frame's first pass at 24 different cycles passes with it applied by
       hand.
   * - tile, release 1.1
     - ``c3d_tile_ctrl.sv:249`` and ``:250``, the terms of ``result_due_two`` and ``result_due_one`` stuck, and
       ``c3d_ring.sv:259`` and ``:262``, ``result_due_one`` inverted in ``room`` and ``ready_q`` stuck at 1
     - The ECO's new logic. Each only moves the cycles in which ``ld_ready`` is 0. The top's load path waits for
       ``ld_ready`` wherever it falls, and its schedule never leaves more than two words in a queue, so no output of
       the top changes and all four survive the release run, where the top's bench counts alone. In the whole sign-off
       run of the same build the tile bench catches them, in ``queue_full`` and ``requant_full``.

The eight-beat rule after a fall of ``ld_ready`` makes no mutant of the current draws equivalent. ``ready_q`` stuck at 1
shows with a lawful input, because the bench checks ``ld_ready`` itself. The copies of the bench and the mutants applied
by hand stay outside the repository.

Two mutants that survived an earlier draw, the core taking its first control transfer as landed at once and the ring
reset bypassing its synchronizer, are caught since by the checks of ``in_ready`` during a ring reset and of the
captures before the ring node leaves reset.

Release 2.0
~~~~~~~~~~~

The sign-off runs of release 2.0 (build of commit 83283ed) drew the tile's mutants through the top's bench and the
tile bench, and the top's through the top's bench and the idle bench. The tile caught 29 of 30 and 16 of 20 in
control logic, with 100% of its 274 lines and 83 branches; the top 28 of 30 and 15 of 20, with 100% of its 649 lines and 245 of 247 branches. Three of the tile's five survivors are in
the root gate's enable: ``ld_valid`` inverted in the counter's reload, and ``ld_valid`` or the reset terms held at 1
in ``tile_awake``. Each keeps the gate open longer or for good and changes nothing but power, so no bench at the
ports can catch it; ``make gate-check`` fails on each (section Clock gate check). The other two, ``!rst_n`` held in
the enables of the parameters' and the operand gates, are the survivors of release 1.2 given above. The top's draw
left seven survivors. Four are in the gates: the test enable of a weight macro's access gate held at 1, ``!rst_n`` inverted in ``tile_awake``, the tile's ``rst_n`` inverted there, and the tile's reset register held at 1. Applied by hand to copies of the RTL outside the repository, each fails ``make gate-check``, the last on an unknown macro clock enable, since the tile's units are then never reset, which no bench at the top's ports shows. The other three, ``error_clear`` inverted in the clear of ``overflow_error`` and the two terms of the ring's queue entries, are survivors of earlier draws given above.

Release 3.0
~~~~~~~~~~~

Release 3.0 has the RTL of release 2.0 (the patched copies under ``build/speed/rtl`` and ``build/power/rtl`` are
the same, file for file), and its sign-off configurations run the same benches clocked at 833 ps. The sign-off runs
of its build drew the same mutants as release 2.0's and left the same survivors: the tile caught 29 of 30 and 16 of 20
in control logic, with 100% of its 274 lines and 83 branches, and the top 28 of 30 and 15 of 20, with 100% of its 649
lines and 245 of 247 branches. The answers given above for release 2.0's survivors hold for them, since the RTL, the
mutants and the gate check are the same; the gate check was run on the 3.0 copy (``make gate-check-3-0`` and its
self-test, in CI). The top and tile benches at 8 lanes clocked at 833 ps (``make ci-lanes8``) passed 11 and 9 runs,
the frame at 8 lanes taking 31,751 cycles, within 35,000.

Release 4.0
~~~~~~~~~~~

Release 4.0 runs the RTL of release 2.0 at ``LANES`` = 8, set in the copy of the sources that its sign-off
configurations read (``build/lanes8``), so that the sign-off's benches, coverage and mutants see the tile at 8 lanes.
Its configurations run the top bench's eleven runs, the idle bench's twelve and the tile bench's nine at 1.0 GHz. In
the sign-off run of ``c3d_tile_l8`` in the build of release 4.0, the tile's draw was caught 28 of 30 times and 16 of
20 in control logic with both benches (26 of 30 and 15 of 20 by the top's bench alone, as the release run counts
them), with 100% of its 281 lines and 89 branches. The six survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - ``c3d_tile.sv:58``, ``ld_valid`` inverted in the reload of ``idle_count_q``; ``c3d_tile.sv:65``, ``ld_valid``
       held at 1, and the reset terms held at 1, in ``tile_awake``
     - Keep the root gate open longer or for good and change only power, as in release 2.0. ``make gate-check-4-0``
       checks the gates edge by edge on the 8-lane RTL.
   * - ``c3d_wbuf.sv:166``, ``!rst_n`` held at 0 in the enable of the parameters' gate; ``c3d_mac_array.sv:88``,
       ``!rst_n`` inverted in the enable of the operand gate
     - The survivors of release 1.2 given above. Their answers rest on rules that hold at 8 lanes too: the
       parameters are fetched at pixel 0 of every last pass, and the operand register follows the input register in
       the cycle after each capture. The bench copies that release 1.2 ran for them were not run again at 8 lanes.
   * - ``c3d_tile_ctrl.sv:249``, one term of ``result_due_two`` held at 0 (memory 1, stage 9)
     - Equivalent under the rule of *Campbell-C3D interface*, section Command order, that a pass sends pixels 0 to 191
       in order with compute commands at least two cycles apart at 8 lanes. The term counts a second word of the same
       ring macro due within nine edges of another; in order, the words of one macro are due 16 edges apart at 8
       lanes, and 8 at 16 lanes, where the 16-lane draws catch it. A copy of the tile bench that sends the four-pixel
       groups of each last pass in the order g, g+2, g+1, g+3, outside the rule, passes on the design and fails on
       this mutant applied by hand at 8 lanes (``ld_ready`` 1 where 0 is expected), and passes at 16 lanes. That copy
       is not a run of the sign-off, since it breaks the rule that the tile relies on.

The sign-off run of ``c3d_top_l8`` drew the top's mutants through the top's bench and the idle bench at 8 lanes and
caught 28 of 30 and 15 of 20 in control logic, with 100% of its 656 lines and 252 of 253 branches. Its seven
survivors are of the kinds that release 2.0's draw left, with the same answers: ``error_clear`` inverted in the clear
of ``overflow_error`` and two terms of the ring's queue entries (survivors of earlier draws given above), the test
enable of a macro's access gate held at 1, ``rst_n`` inverted in ``tile_awake`` in two places, and the tile's reset
register held at 1. Applied by hand to copies of the 8-lane RTL outside the repository, in every tile at once (the
test enable of the partial-sum read gate held at 1, ``rst_n`` inverted in ``tile_awake``, the reset register loading
1), each fails ``make gate-check-4-0``: on an edge of a closed macro clock, on a tile clock edge while asleep, and on an
unknown macro clock enable. ``make gate-check-4-0`` and its self-test passed on the 8-lane RTL: 20,000 edges with 87
sleeps, 87 wakes and 22 resets, and each of the eight mutants of the self-test failed.

Releases 3.1 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 3.1 and 2.1 change no RTL and no bench: their tiles are those of releases 3.0 and 2.0, whose own
configurations ran again in the release builds, and their tops are new layouts of the same top RTL. The new tops'
configurations (``c3d_top_3_1``, ``c3d_top_2_1``) run the top bench's eleven runs and the idle bench's twelve at each
grade's period. In both release builds the top's draw was caught 28 of 30 times and 15 of 20 in control logic, with
100% of its 649 lines and 245 of 247 branches; in both builds the seven survivors were
``error_clear`` inverted in the clear of ``overflow_error``, the test enable of a macro's access gate held at 1, two
terms of the ring's queue entries, ``rst_n`` inverted in ``tile_awake`` in two places and the tile's reset register
held at 1, the kinds that release 2.0's draw left, with the answers given above. The scan shift through every chain
of both levels and both four-state checks passed on the layouts of both releases.

Releases 3.2, 2.2 and 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 3.2, 2.2 and 4.1 change the top's RTL by the handshake patch and the top bench by the two reset cases, which
the new tops' configurations (``c3d_top_3_2``, ``c3d_top_2_2``, ``c3d_top_4_1``) run as the twelfth run,
``+test=handshake_resets``; the tiles and their benches are those of releases 3.0, 2.0 and 4.0. In the three release
builds the top's draw was caught 28 of 30 times and 15 of 20 in control logic, with 100% of the top's lines and 99.2%
of its branches at 16 lanes (99.6% at 8). The survivors are the kinds that release 2.0's draw left, with the answers
given above: ``error_clear`` inverted in the clear of ``overflow_error``, the test enable of a macro's access gate
held at 1, two terms of the ring's queue entries, ``rst_n`` inverted in ``tile_awake`` in two places and the tile's
reset register held at 1. Each draw took one mutant in a handshake sender, in its start condition, which
``first_frame`` caught. None took the new reset term, whose absence is the RTL without the patch, on which both new
cases fail. The scan shift through every chain of both levels and both four-state checks passed on the layouts of all
three releases.
