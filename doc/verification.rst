============
Verification
============

The engine is verified at the top level by one self-checking testbench, ``context_engine_tb``, with the design instantiated once as ``dut``. The bench plays every neighbour of the engine: the four SIMD register files, the compute unit's notifications and writeback announcements, the memory channel, the SGPR, state and LDS ports and the register ring. It checks every transfer on every port against the interface specification, and it checks the content that each trap moves against a Python reference model of the engine.

The partitions are tested where they stand. The partition's own sign-off runs this same bench with ``simd_slice`` inside the top, so a change to the partition's RTL reaches all four instances, and traffic on any SIMD counts for it. SIMD 0 carries the largest share of the traffic in most runs, and the runs aimed at the return table drive all four SIMDs alike.

A second, smaller bench, ``simd_slice_tb``, instantiates ``simd_slice`` alone and stands in for the top. It exists mainly for one rule that the top's bench cannot see at the partition's pins: a restore sent within the top's 64 credits never meets ``restore_ready`` low. It also checks ``cmd_ready``, ``done_valid`` and the save stream where the top never exercises them. It is registered as an extra bench of the partition, so it counts for the partition's coverage and mutants.

Testbench
=========

Each part of the bench is a module of its own. The models share their state through one package, so that a restore can be checked against the trap buffer and a save against the register files.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - file
     - module
     - contents
   * - ``tb/context_engine_tb.sv``
     - ``context_engine_tb``
     - clocks, resets, ``dut``, the program sequencer and the trap sender
   * - ``tb/tb_pkg.sv``
     - ``tb_pkg``
     - register files, SGPRs, state, LDS and trap buffer memory, the trap and load records, content patterns and digests
   * - ``tb/tb_rf_model.sv``
     - ``tb_rf_model``
     - one SIMD's register file with the 2-cycle read, the quarter rotation, restore writes, writeback landing, the two busy announcements and the save read rate (A8)
   * - ``tb/tb_notify_driver.sv``
     - ``tb_notify_driver``
     - loads (``vmem_issue``, the ``rfS_wb_*`` announcement of every register written, ``vmem_return``) and other waves' writebacks
   * - ``tb/tb_memory_model.sv``
     - ``tb_memory_model``
     - ``mem_wr`` with back-pressure and a queue of accepted writes that reach the memory array only when they complete on ``mem_wr_done``, ``mem_wr_done`` pulses that complete nothing, ``mem_rd`` and its returns with gaps and interleaved ids
   * - ``tb/tb_scalar_port.sv``
     - ``tb_scalar_port``
     - the SGPR port and the state port (two instances)
   * - ``tb/tb_lds_model.sv``
     - ``tb_lds_model``
     - the LDS port
   * - ``tb/tb_ring_master.sv``
     - ``tb_ring_master``
     - ring master on ``ring_clk``, ``ring_rst_n``, forwarding and response checks
   * - ``tb/tb_scoreboard.sv``
     - ``tb_scoreboard``
     - ``trap_done_*``, the completion fields between pulses, and the content of every completed trap
   * - ``tb/tb_protocol_checker.sv``
     - ``tb_protocol_checker``
     - assertions on the pins
   * - ``tb/tb_watchdog.sv``
     - ``tb_watchdog``
     - the run's cycle limit, and a limit of 6,000 cycles without a transfer while traps are open
   * - ``tb/simd_slice_tb.sv``
     - ``simd_slice_tb``
     - the partition alone: commands, one register file, the save stream and the restore stream sent within 64 credits

``core_clk`` takes its period from ``+period_ns`` (0.909 ns), which the runner adds to every run. ``ring_clk`` runs at 10 ns with a phase that drifts against it. The models act at the falling edge of their clock. They sample the engine's outputs of the current cycle and drive their inputs for it there, so neither a clock gate in the RTL nor a zero-delay netlist can race them. The protocol checker samples at the rising edge.

Every run is a program in ``tests/cases/NAME.hex``, chosen by ``+test=NAME``. The sequencer executes its records in order. A record that starts traffic (a trap, a load, a ring access) takes no time, so a notification, a trap and a ring access can share one cycle. A record that waits (a delay, the end of every trap, ``engine_ready``, a ring response) holds the program. Each program sets the traffic profile of every port and may change it between phases: readies always high, 90% or 50% high, or low in stretches of 60 to 400 cycles; memory returns four cycles after their request and back to back, in the cycle after their request (the earliest the interface allows), with small gaps or with gaps of 30 to 150 cycles; write completions; response latency; busy and writeback announcements; background ring traffic.

The memory model keeps every beat accepted on ``mem_wr`` in a queue and writes it into its array only when the beat completes. That is when it pulses ``mem_wr_done``, in acceptance order and at most once a cycle. A read takes its data from the array in the cycle its request is accepted, so a read can pass queued writes and return old data, as a real memory system may. The completion delay is one of these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - profile
     - completion of a beat accepted in cycle n
   * - next (default)
     - cycle n+1, the earliest the interface allows
   * - random
     - 1 to 12 cycles later
   * - long
     - 100 to 600 cycles later
   * - held
     - none until the program changes the profile

Because completions keep acceptance order, a beat never completes before the one accepted ahead of it, so under the long profile the effective delay is often the largest of the delays drawn around it.

On request the memory model also sends a ``mem_wr_done`` pulse that completes nothing, which breaks sender rule S13 on purpose. The interface specification (section Where requests meet) says such a pulse is ignored: it is not counted and does not complete a later beat. Each kind is sent at the first moment that fits it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kind
     - the pulse is sent
   * - idle
     - in a cycle with no beat outstanding and none taken
   * - with a beat
     - in the cycle a beat is taken, with no beat from an earlier cycle outstanding
   * - after the last
     - in the cycle after the pulse that completed the last beat outstanding
   * - in reset
     - in every cycle in which ``core_rst_n`` is low
   * - before ready
     - in every cycle from the release of ``core_rst_n`` until ``engine_ready`` rises, so also in the last cycle before it rises

The write port's busy announcement has a pattern of its own besides the random ones: busy in three cycles of every four, with the read port free, which lets a partition write one row every four cycles.

Reference model
===============

``model/context_engine_model.py`` models the engine at the level of transactions. Its inputs are the trap commands, the loads and their writebacks, the tag errors, the ring accesses and resets, and the contents of the register files, SGPRs, state, LDS and trap buffers. Its outputs are the trap buffer beats of every save by stream (address, data, byte enables), the register file rows, SGPR pairs, state entries and LDS words of every restore, the error flag of every trap and the value of every ring response.

Contents are not stored in the case files. Every lane, SGPR, state entry, LDS word and preloaded trap buffer word is a 64-bit mix of its coordinates, which the model and the bench compute alike, and a writeback to a VGPR bumps the version that enters its mix. The model writes into each trap record the 64-bit FNV-1a digest of what the trap must leave behind. For a save that is the trap buffer image, every beat of every stream with its byte enables. For a restore it is all 256 VGPRs of the wave in every lane (so the lanes a restore must not write are covered), its 128 SGPRs, its state and the LDS range. The bench forms the same digest at ``trap_done_valid`` and fails on a difference. TRAP_COUNT is predicted only where the program has waited for the traps before it.

The case files are generated, and their first line names the command:

.. code-block:: sh

   python3 model/context_engine_model.py --write tests/cases
   python3 model/context_engine_model.py --check tests/cases
   python3 model/test_model.py

``test_model.py`` checks a save and restore round trip, a partial wave, the SGPR beats and their byte enables, the error flags, and that the committed case files match the model. It was seen to fail on an edited case file.

Program records are 256 bits, one per line, with the opcode in bits 255:248.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - record
     - fields
   * - CONFIG
     - ``ring_node_id``, the run's cycle limit and the model's completion latency of a save (4 cycles)
   * - MODE
     - traffic profile of ``mem_wr``, ``mem_rd``, the returns, the port readies, the response latency, the busy and writeback announcements, the ring and the write completions
   * - TRAP
     - every ``trap_*`` field, the expected ``trap_done_error``, the digest, the trap number, whether a core reset may cut it, and optionally an earlier trap whose ``trap_done_valid`` it follows. Such a trap is sent in the cycle after that pulse, and later traps may pass it while it waits.
   * - LOAD
     - SIMD, wave, VGPR, count and tag (or any free tag). The first write comes after a delay or in the cycle the save would reach the VGPR, later writes after a gap, and the return after a lag. A load may be held until released, or may send its return ahead of its write.
   * - RELEASE, RAW_ISSUE
     - the return of a held load, and an issue with no load behind it (tag errors)
   * - PRELOAD, SET_STATE
     - trap buffer contents for a restore, and one state entry (EXEC)
   * - RING, RING_WAIT
     - an access with its expected response and mask, or with the error code allowed, and a wait for the response. A bad-stimulus flag sends the access while another access to the node is open.
   * - RING_BURST
     - packets for other nodes in consecutive ring cycles, starting a given number of ring cycles after the next access to this node
   * - RESET, WAIT_READY
     - ``core_rst_n`` or ``ring_rst_n`` asserted or released, and a wait for ``engine_ready``
   * - STRAY_DONE
     - a ``mem_wr_done`` that completes nothing, of one of the kinds above
   * - DELAY, WAIT_IDLE, WAIT_TRAP, WAIT_OUTSTANDING, END
     - timing of the program. WAIT_OUTSTANDING holds it until a given number of ``mem_wr`` beats are waiting for their completion.

What is checked
===============

Content
-------

- Save. Every ``mem_wr`` beat is matched to the stream of a trap by its address. Within each stream the beats must come in address order, each exactly once, with the byte enables of the interface specification (all set, except in the last SGPR beat). The data under the enables is compared with the register files, SGPRs, state and LDS as the bench holds them. At completion the whole image is compared again and digested. Since a beat reaches the memory array only when it completes, that comparison also fails when the save is reported complete before its beats are.
- Save reads. The reads of a save must walk the (vgpr, beat) pointer of its wave in order, each once. A read sees every write that landed before its cycle, and its data goes back in bus quarter order two cycles later. In every other cycle ``rfS_rd_data`` carries random data.
- Restore. Every ``mem_rd`` must be the next beat of its stream, must hold data, must not pass a queued write to the same beat, and may be at most 64 rows ahead of the register file writes of its partition. Every ``rfS_wr_valid`` must be the next row of the restore, with the mask of lanes 0 to ``lanes`` - 1 and the data of the trap buffer. Every SGPR pair, state entry and LDS word must belong to the trap that the collector or the LDS staging serves, once, with the trap buffer's data. At completion the wave's register file, SGPRs and state and the LDS range are digested.
- Completion. ``trap_done_valid`` must name the oldest open trap of its SIMD, come in a cycle after the last transfer of that trap (for a save, in the cycle that the completion of its last beat gives, A9 and A12), and carry the expected ``trap_done_error``. Between pulses ``trap_done_simd``, ``trap_done_wave`` and ``trap_done_error`` must hold the values of the last pulse, and they must be 0 from a core reset to the first pulse after it. Every trap must complete, unless the program expects a core reset to cut it.
- Ring. A packet for another node must leave unchanged two ring cycles later, so packets that arrive back to back leave back to back and in order. A ring-side register must answer in the slot its own packet left free, two cycles after it. A core-side register must answer no earlier than six ring cycles after the access, in the first free slot from then on when its handshake started idle, and within 80 ring cycles. A free slot is a ring cycle in which no packet is due to be forwarded. Every response is compared under a mask. STATUS is compared in its error bits and ``engine_ready`` always, and in its busy bits while the engine is idle or a save is held by a load.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - item
     - assertion
   * - A1
     - No save read of a VGPR in the cycle its announced writeback lands (same wave and VGPR).
   * - A2
     - No save read two cycles after ``rfS_rd_busy``, and no restore write two cycles after ``rfS_wr_busy``.
   * - A3
     - When a ``vmem_return`` at the pins in cycle t clears the last entry that covers the VGPR at the save pointer, the read of its beat 0 is on ``rfS_rd_valid`` by cycle t+6. The check is made only where nothing else can hold the read. The pointer must have reached the VGPR (the save's last read was beat 3 of the VGPR below), no ``rfS_rd_busy`` and no writeback to that VGPR number may be announced from t-1 to t+4, and every beat of the bank to be filled must already have been accepted on ``mem_wr``.
   * - A4
     - Every ready and valid output is low in each cycle in which ``engine_ready`` is low and was low in the cycle before. ``engine_ready`` falls within 6 cycles of ``core_rst_n`` going low and rises within 16 cycles of its release. ``ring_out_valid`` is low in the cycle after ``ring_rst_n`` was low.
   * - A5
     - The valid of every engine output handshake (``mem_wr``, ``mem_rd``, ``sgpr_rd``, ``sgpr_wr``, ``state_rd``, ``state_wr``, ``lds_rd``, ``lds_wr``) stays high with its payload unchanged until ready.
   * - A6
     - Tags on ``vmem_issue`` and ``vmem_return`` are below ``RETURN_TABLE_DEPTH``, except the issues that ``tag_error`` sends out of range on purpose.
   * - A7
     - The bench keeps the sender rules. It sends no input without a ready, ``mem_wr_done`` included, while ``engine_ready`` is low (S6). A wave's last issue is in a cycle before its trap, which is stricter than S3, and no issue follows it. There is no writeback to a restoring wave (S1), nor to a held wave where no load entry covers the VGPR (S3). Every return comes no earlier than the announcement of its load's last write (S2). ``mem_wr_done`` pulses only while a beat accepted in an earlier cycle is waiting for it (S13). The pulses that the memory model sends with nothing outstanding on purpose are exempt from S6 and S13, and the check fails if one of them finds a beat outstanding. The ring master never sends an access to the node while its previous access to the node has not been answered (S11).
   * - A8
     - Once a save has put its first read on ``rfS_rd_valid``, the read of its next beat is on the bus in every cycle n in which nothing can hold it: no ``rfS_rd_busy`` in cycle n-2, no writeback to that VGPR number (any wave) announced in cycle n-2, no entry of the wave covering the VGPR that is valid at the pins or was returned after cycle n-6, and room in the staging bank. The bench counts a bank as free once all 64 rows it held before have been accepted on ``mem_wr`` by cycle n-2, which is well after its read-out has ended, so for rows from 128 on the check applies only where the channel has kept up.
   * - A9
     - ``trap_done_valid`` of a save in cycle d comes only when every beat accepted on ``mem_wr`` up to and including the save's last beat has been completed by a ``mem_wr_done`` pulse in a cycle before d. Beats and pulses are counted at the pins from the last core reset. This is the exact rule of the interface specification, so it also holds a save back for beats of other saves accepted before its last one.
   * - A10
     - From ``engine_ready`` on, ``mem_rsp_ready`` is low while ``mem_rsp_valid`` is high only in the cycle right after a beat was taken, when the beat's second word goes out.
   * - A11
     - In ``simd_slice_tb``, from the cycle ``restore_ready`` first rises for a restore until its ``done_valid``, every word the bench offers is taken in that cycle. The bench offers a word whenever the row is covered by a credit. It starts each restore with 64 credits, spends one on the low word of each row and gets one back with each ``restore_credit``, and it does not look at ``restore_ready`` before offering.
   * - A12
     - A save's ``trap_done_valid`` comes exactly in cycle n + 4, where n is the cycle of the ``mem_wr_done`` pulse that completes its last beat, or later only while every cycle from n + 4 on carries the completion of another trap (interface specification, section Write completion). The latency of 4 comes from the reference model through the case file. Pulses are counted at the pins by the rule of the specification: only while a beat taken in an earlier cycle waits for one, and only while ``engine_ready`` is high. So a pulse with nothing outstanding moves no save's cycle, and one that the engine counted would complete a later save one pulse early. A restore's completion is not timed.

Each check was seen to fail on a bad input, by editing a copy of the bench: the rotation without the beat term, read data one cycle early, the latency limit set to 4, a busy announced to the model but not to the engine, a writeback compared one cycle early, the reset window shortened by a cycle, a trap sent before its load's issue, a return beat with one bit flipped, one digit of a model digest, and the ring handshake one cycle shorter and one longer. Each run failed at the first affected transfer with the message of that check. A8, the hold of the completion fields and the tag sweep of ``tag_error`` were seen to fail on edited scratch copies of the RTL, each carrying one of the mutants listed under Mutants below: a match precompute stuck at 1 or with its range test inverted, the VGPR advance taken at beat 1, ``trap_done_wave`` loaded in every cycle, and an issue to a valid tag 42 accepted.

The checks added for write completion, ring flow control and restore credits were seen to fail as follows. A9, the save image compared at completion and the check that no read passes a queued write all fired in ``write_order`` on the RTL before ``mem_wr_done`` was used (see below). On that RTL the 64-row limit of the memory model fired in ``backpressure`` at 65 rows ahead, and A10 fired in every run with a restore, with a return held for 127 cycles in the last phase of ``backpressure``. A11 fired when ``simd_slice_tb`` was run with ``+credits=128``, a start of two banks. The ring master's S11 check fired on ``ring_overrun``. The S13 check fired on a scratch copy of the memory model that sent one extra ``mem_wr_done`` pulse.

A8 restates the save-issue decision of the specification (section Save) at the pins, as the interface specification (Register file port, Read) states it. The second stepping adds a stall term to the decision, so its bench patch must add that term to A8.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - run
     - traffic and purpose
     - cycles
     - result
   * - ``workload``
     - A wave64 with 128 VGPRs saving alone with the channel always ready, which gives ``vgpr_save_cycles``. Then all four SIMDs save and restore at once with SGPRs and LDS, with loads outstanding, light back-pressure, busy and writeback noise and ring traffic, and a second round saves the restored waves. Its activity is the power workload.
     - 5,800
     - passes
   * - ``drain``
     - Loads outstanding at the trap, returned during the save. The last return of the VGPR at the pointer in each of ten cycles around the pointer's arrival. A return sent three cycles ahead of its write, so that the write lands in the cycle the read would take. Other waves' writebacks to the VGPR the save reads two cycles later. ``rfS_rd_busy`` and ``rfS_wr_busy`` for the cycle after a read or write, and one read busy at each of ten cycles around the first read of a save. Every tag of every table holding one VGPR of a save, the writes landing 20 cycles apart in VGPR order, so that the save reaches each VGPR before its write unless that entry holds it. Every tag of every table again, with one to four VGPRs each, a free VGPR after each load and the tags in falling order up a save of 171 VGPRs, each load written when the save reaches it, so that the saves stream through free VGPRs while later entries of their wave are valid (A8 must apply at least 1,000 times there). On every SIMD a load issued in the cycle before its wave's trap, written 20 cycles later, which the save reaches first.
     - 9,700
     - passes
   * - ``restore_sizes``
     - Restores of 1, 24, 100 and 128 VGPRs, with returns back to back, then with gaps of 30 to 150 cycles, then in the cycle after their request with two restores following each other on every SIMD, then random. A restore of 128 VGPRs moves 512 rows and completes only through ``restore_credit``.
     - 32,800
     - passes
   * - ``lanes``
     - A wave with EXEC = 0x0000_0000_FFFF_FFFF saved, restored into another wave with 64 lanes and saved again. Restores of partial waves of 1, 16, 17, 37 and 63 lanes, then saves of them. Every lane is compared, including those a restore must leave alone.
     - 1,800
     - passes
   * - ``backpressure``
     - Stalls of 60 to 400 cycles on every ready the bench drives, long busy stretches and response latencies up to 300 cycles, on saves and restores of all four SIMDs. Then restores of more rows than one bank behind a write port that is busy 85% of the time. Last, a restore alone with returns back to back, one row every two cycles, while the write port is busy three cycles in four and takes one row every four, then a second one on another SIMD. A credit beyond the 64 of one bank would let a row find both banks held and stop ``mem_rsp`` (A10).
     - 9,400
     - passes
   * - ``core_reset``
     - A core reset in the middle of three traps, held loads on every SIMD, a tag error and ring traffic. In the first cycle with ``engine_ready`` high a load is issued, a trap sent and a ring access made, and the load's write lands late so that a lost notification would show in the saved data. The held loads' waves are then saved, so that an entry left valid would hang the save. A second reset with the engine idle, with ``mem_wr_done`` pulsing in every cycle of the reset and of the wait for ``engine_ready`` after it, then a restore and a save, whose completion must come at its own pulse (A12). The run fails unless pulses were sent in both windows.
     - 2,100
     - passes
   * - ``ring_reset``
     - A ring reset at 16 phases of a core-side access while saves and restores run, each followed by a core-side access in the first ring cycle after it and a check that SCRATCH is cleared. Then a ring reset in the middle of an access, with a ring access, a load and a trap in the first cycle after it.
     - 5,600
     - passes
   * - ``ring``
     - Every register read and written, writes to read-only and unused indices, packets for the eight node ids one bit away. Then 24 core-side reads, each with packets for other nodes arriving in 1, 2, 4 or 8 consecutive ring cycles from 1 to 6 ring cycles after the access. The forwards take the output slot before, at and after the cycle in which the answer is ready, and each answer is followed by a SCRATCH write in the ring cycle after it. Every passing packet must leave unchanged and in order two ring cycles later and the answer must take the first free slot. The run fails with fewer than 90 packets forwarded in these bursts or fewer than 10 answers held back by them. Then a core reset at 24 phases of core-side reads and writes (both the error code and normal answers must be seen), accesses while the core is held in reset, and TRAP_COUNT after traps.
     - 12,600
     - passes
   * - ``tag_error``
     - An issue to a tag in use with the save waiting on the first load of that tag, a return and an issue to one tag in the same cycle with the save waiting on the new load, STATUS with a save held, ``trap_done_error``, ERROR_CLEAR of one SIMD at a time with errors on three SIMDs. Then every tag of every table in turn: a return and a reissue in one cycle, which must leave STATUS clear, and an issue to the tag while the new load is outstanding, which must set the error bit of all four SIMDs. Last, issues to tags 48 and 63, beyond the depth, which must raise the error without holding a save.
     - 11,700
     - passes
   * - ``limits``
     - Field edges: 0, 1, 2, 3 and 256 VGPRs, 0 to 255 SGPRs (129 and 255 report the error), 64 bytes of LDS at its top and the whole 65,536 bytes, ``trap_base`` with its low six bits set, near the top of the 48-bit space and across a 4 GB boundary.
     - 7,800
     - passes
   * - ``random``
     - Eight phases of six traps with random sizes, lanes, SGPR counts, LDS ranges, loads and traffic profiles, restoring buffers saved in earlier phases.
     - 32,100
     - passes
   * - ``write_order``
     - Saves on all four SIMDs at once, with SGPRs, LDS and loads outstanding, in three phases: completions 100 to 600 cycles after acceptance, then 1 to 12 cycles with stalls on ``mem_wr`` and random returns, then long again with light back-pressure and writeback noise. Each saved wave is restored from the same ``trap_base`` in the cycle after its save's ``trap_done_valid``, and every restored VGPR lane, SGPR, state entry and LDS word is compared. Then four saves of 256 VGPRs with completions held until 4,104 beats are outstanding, released one a cycle, each again followed by its restore. Then 21 steps of a save of the state record alone on SIMD 3, its pulse held one cycle longer on each step, beside a restore of one VGPR on SIMD 0, so that on one step both completions fall due in the same cycle. Then the wrap of both 16-bit counts: saves of 256 VGPRs with completions 1 to 12 cycles late bring the beats taken to 61,422, and four saves of 256 VGPRs, 128 SGPRs and 64 KB of LDS stream out with completions held until all their 8,228 beats are outstanding. The taken count wraps half way through them, and the release takes the completed count through the wrap. A restore of the state and SGPRs follows each in the cycle after its completion, and a last save comes after the wrap. ``mem_wr_done`` is sent with nothing outstanding before the first beat, with the first beat, after the last pulse of the fill and after the last pulse of the wrap. The run fails unless all 20 restores went out in the cycle after their save's completion, 8,228 beats were outstanding at once, more than 65,536 beats completed, at least four saves took their last beat past the wrap while the completed count was short of it, one completion waited behind another, and every kind of pulse above was sent.
     - 106,400
     - passes
   * - ``simd_slice_tb`` ``restore``
     - The partition alone. Restores of 1, 24, 48, 64, 100, 128 and 256 VGPRs with partial lane counts, under a write port busy three cycles in four, 85% at random, never and 10%, then two restores back to back and a save of the restored wave. Words go out whenever a credit covers the row (A11), and the run fails if the credits ran out in fewer than 1,000 cycles.
     - 32,400
     - passes
   * - ``simd_slice_tb`` ``save``
     - The partition alone. Saves of 0, 1, 16, 17, 128 and 256 VGPRs back to back, with ``save_ready`` held low for up to two cycles on each last word, then with ``save_ready`` and ``rf_rd_busy`` at random around a restore and a save of its wave. Every read, word, ``save_last`` and ``done_valid`` is checked, and ``cmd_ready`` must stay low while a command is open.
     - 8,500
     - passes

The twelve runs of ``context_engine_tb`` take 4.9 s of Verilator run time on the RTL together (``write_order`` 2.6 s of it), against the limit of 40 s, and the two of ``simd_slice_tb`` about 0.3 s. The whole bench check, the Verilator build included, takes about 32 s (``signoff run signoff/context_engine.toml --only bench -j 3``). Each run prints its cycle count, the traps done and cut, the ring accesses and forwards, the number of return-to-read checks with the worst latency, the busy and writeback announcements placed next to a transfer, the save reads timed by A8 (and how many of them with a later entry of the wave valid), the traps sent in the cycle after their wave's issue, the write completions with the most beats outstanding, the traps sent in the cycle after the completion they follow, the ring's burst forwards and timed answers, the saves completed at their cycle and behind another completion, the saves whose last beat passed a wrap of the counts, and the ``mem_wr_done`` pulses sent with nothing outstanding. ``core_reset``, ``drain``, ``ring``, ``ring_reset``, ``tag_error``, ``workload`` and ``write_order`` fail when these show that the run missed its purpose, and every run fails when a pulse it asked for was never sent.

A bad-stimulus case, ``tests/cases/ring_overrun.hex``, is generated with the others but is not one of the runs. It sends a core-side read and then a second access to the node before the first is answered, and ``+test=ring_overrun`` must fail on A7 (S11).

The Murphi models' counterexamples (see the Murphi models of the save ordering) are covered as follows. ``issue_with_trap`` is in ``drain`` with the issue in the cycle before the trap. The bench sends no issue in the same cycle as its wave's trap, which sender rule S3 allows, so that half is not covered. ``tag_reuse_same_cycle`` is in ``tag_error``, on every tag of every table. ``rd_busy_at_first_read``, ``return_to_read_latency`` and ``writeback_at_read_cycle`` are in ``drain``. ``table_tag_out_of_range`` is in ``tag_error`` with tags 48 and 63, the range that a depth of 48 leaves.

Throughput
----------

``workload`` prints ``FIGURE vgpr_save_cycles N``, counted from the cycle of the trap's acceptance at the pins to the cycle in which the last VGPR beat is accepted on ``mem_wr``. The trap has 64 lanes, 128 VGPRs, no SGPRs and no LDS, and ``mem_wr_ready`` stays high. The RTL takes 1,102 cycles against the goal of 1,120.

Write completion, ring flow and restore credits
===============================================

Three cases from the design review are answered by the runs and assertions below. We ran them first on the RTL as it stood, with the ``mem_wr_done`` port added but not yet used, and again once the engine waited for write completions, started each restore with 64 credits and gave the collector's reads a credit of one beat.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - case
     - runs and checks
     - RTL before the change
     - RTL after the change
   * - A save reported complete before its writes have reached memory
     - ``write_order``, A9, the save image at completion, no read passing a queued write
     - fails at cycle 493, at the first save's completion
     - passes
   * - Two accesses to the ring node at once, and a passing packet that meets a core-side answer
     - ``ring``, the forwarding and first-free-slot checks, S11 in the ring master
     - passes these checks
     - passes
   * - A restore row that finds both staging banks held
     - ``backpressure``, A10, A11, the 64-row limit of the memory model
     - fails: reads more than 64 rows ahead, and a return held for 127 cycles
     - passes

Before the change the first save of ``write_order`` to complete (SIMD 1, 8 VGPRs) pulsed ``trap_done_valid`` with none of its beats completed. These were the first lines:

.. code-block:: text

   ERROR cycle 493: trap 1 (save simd 1 wave 1): trap buffer beat at offset 0 differs from the saved state
   ERROR cycle 493: trap 1 (save simd 1 wave 1): trap_done_valid with 0 mem_wr beats completed, before beat 293, its last, has completed
   ERROR cycle 498: trap 5 (restore simd 1 wave 1): mem_rd of 876543240400 passes the write to it accepted in cycle 368, which has not completed

The restore that followed read the buffer while its beats were still queued, so it returned old data. After the change every one of the 16 restores went out in the cycle after its save's completion and read the saved data, with up to 4,104 beats outstanding.

The ring node already kept the rules of the specification (section Register ring). Forwarding wins the output slot, and the answer waits for the first free slot. In the ``ring`` run 12 core-side answers were held back by forwarding, most of them by the bursts, and each left in the first free slot. The bench's own ring master is held to S11, which the ``ring_overrun`` case breaks:

.. code-block:: text

   ERROR cycle 47: ring master sent an access to register 10 of node 5a while its access to register 12 is open

For restore credits we ran the last phase of ``backpressure`` alone (one restore of 48 VGPRs with returns back to back and the write port busy three cycles in four) on both versions and measured the cycles in which ``mem_rsp_ready`` was low with a return waiting, outside a second-word cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - hold of ``mem_rsp``
     - 128 credits (before)
     - 64 credits (after)
   * - cycles held beyond the second-word cycle
     - 134 in three holds, the longest 127 cycles on partition 2's stream once bank B was full
     - none

The long hold is gone with 64 credits, and the partition alone takes every word offered within 64 credits (A11, 17,456 words offered and none held). A10 caught more than the credit count, though. With 64 credits alone it still fired in 11 of the 12 runs, on holds of 1 to 8 cycles, 39 of them in ``restore_sizes``. They fell on the collector's returns and at the start of restores. The collector writes its SRAM one 64-bit entry a cycle, so a beat that arrives in two cycles takes eight to store. The top's specification (section Scalar and state collector) now takes a collector beat into input registers against a credit of one beat. With that change every run passes and no return is held beyond its second-word cycle.

Completion cycle and the counts of write beats
==============================================

Trap control counts the beats taken on ``mem_wr`` and the ``mem_wr_done`` pulses modulo 2^16, and a save completes four cycles after the pulse that completes its last beat (interface specification, section Write completion). Three parts of that rule had no test: the exact cycle, a pulse with nothing outstanding, and the wrap of the counts. They are now covered by A12, the pulses of the memory model that complete nothing, and the wrap phase of ``write_order``.

How many beats can be outstanding follows from the interface specification. A trap leaves the skid buffer only once the previous trap of its SIMD has completed, so at most four traps are in flight. A beat that still waits for its pulse belongs to a save that has not completed, since a save completes only once every beat up to its last has been reported. A save writes at most 2,057 beats (the state record, 8 SGPR beats, 1,024 VGPR beats and 1,024 LDS beats), so at most 8,228 beats can be outstanding. The 65,535 that sender rule S13 allows cannot be reached through the engine, and neither can 32,767. ``write_order`` holds all 8,228 at once.

The wrap is placed so that it meets the most outstanding beats. The fill brings the beats taken to 61,422, half the held phase short of 2^16, so the taken count wraps in the middle of the four held saves. All four then have a target past the wrap while the completed count is still below it (the bench counts 4 such saves), and the release takes the completed count through the wrap one pulse a cycle. A compare of the counts by magnitude instead of equality fails there in one direction or the other, as the table below shows.

In the RTL the saves of the twelve runs completed as A12 requires: 199 in cycle n + 4 and one, in the collision steps of ``write_order``, a cycle later behind the completion of the restore on SIMD 0. No pulse with nothing outstanding was counted: 4 were sent in ``write_order`` and 8 in ``core_reset`` (5 in reset, 3 before ``engine_ready``), and every save after them completed at its own pulse.

Each new check was seen to fail once. The RTL copies below were scratch copies under the build folder, never committed, each with one edit in trap control. The bench and model copies were scratch copies as well, and a copy of the model wrote its case files into a scratch folder, which the bench read through ``+cases=``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - bad input
     - first failure
   * - A12, late side
     - model with a completion latency of 3, ``lanes``
     - ``trap 0 (save simd 0 wave 0): no trap_done_valid in cycle 242, expected in cycle 242, 3 cycles after the mem_wr_done of its last beat``
   * - A12, early side
     - model with a completion latency of 5, ``lanes``
     - ``trap 0 (save simd 0 wave 0): trap_done_valid in cycle 243, expected in cycle 244``
   * - pulse with nothing outstanding ignored
     - RTL counting every pulse (``beats_outstanding`` taken out of the count's enable), ``write_order``
     - cycle 1089, ``trap 1 (save simd 1 wave 1): trap_done_valid in cycle 1089, expected in cycle 1091``, two pulses early after the idle pulse and the one with the first beat
   * - pulse before ``engine_ready`` ignored
     - the same RTL, ``core_reset``
     - cycle 1742, ``trap 11 (save simd 1 wave 7): trap_done_valid in cycle 1742, expected in cycle 1743``, from the pulse in the last cycle before ``engine_ready`` rose
   * - wrap, target compare
     - RTL setting a save's beats done flag when the completed count is at or above its target, ``write_order``
     - cycle 90722, the first held save completes with 61,422 beats completed before its last beat, 66,578 (A9, A12 and the image at completion)
   * - wrap, pulses counted
     - RTL counting a pulse only while the taken count is above the completed count, ``write_order``
     - cycle 102844, ``trap 127 (save simd 0 wave 4): no trap_done_valid in cycle 102844``, every pulse after the wrap of the taken count dropped
   * - A7 still fires on a pulse not asked for
     - memory model with one more pulse in cycle 30, ``write_order``
     - ``mem_wr_done with no beat outstanding from an earlier cycle``
   * - a pulse asked for finds nothing outstanding
     - memory model sending the pulse after the last without looking at its queue, ``write_order``
     - cycle 28477, ``mem_wr_done meant to complete nothing was sent with a beat outstanding``
   * - purpose of ``write_order`` and ``core_reset``
     - model without the collision steps and the wrap phase, and without the pulses of ``core_reset``
     - fewer than 8,228 beats outstanding, completed count short of 2^16, no completion behind another, fewer than four saves past the wrap, pulses not all sent; in ``core_reset``, pulses not sent in reset and before ``engine_ready``
   * - a pulse asked for and never sent
     - model asking for a pulse after the last at the end of ``lanes``
     - ``a mem_wr_done with nothing outstanding was asked for and never sent``
   * - case file without the latency
     - ``lanes.hex`` as generated before this change
     - ``BENCH FAIL: the case file gives no completion latency``
   * - the model's beat count and wrap placement
     - ``save_beat_count`` with 32-byte LDS beats, ``test_model.py``
     - four tests fail, among them the beat count of a save and the 8,228 beats of the held saves

Mutants
=======

We run the sign-off function checks on the RTL at both levels (design, bench, coverage and mutants), and both levels reach the bars. The figures below are from ``signoff run --only design,bench,coverage,mutants -j 3`` at each level on the bench of commit dd2002d. The partition's figures count ``simd_slice_tb`` as an extra bench. At a release only the design's own bench counts, and the partition then catches 29 of 30 and 18 of 20, still above the bars.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level
     - all modules, bar 26 of 30
     - control logic, bar 14 of 20
     - lines
     - branches
   * - ``simd_slice``
     - 30 of 30
     - 20 of 20
     - 100%
     - 100%
   * - ``context_engine``
     - 28 of 30
     - 16 of 20
     - 99.5% (1,009 of 1,014)
     - 99.5% (402 of 404)

The runs took 4.9 s of simulation at the top when the bench ran alone, and 6.7 s at the partition, the extra bench included, beside the coverage build. No mutant of this draw falls in the counts of write beats. The scratch copies of the RTL under Completion cycle and the counts of write beats stand in for them.

Earlier rounds lifted the partition's figures with A8 and the tag sweep of ``tag_error``. Single entries of the match precompute held at 1, or with the range test of the following VGPR inverted, and the VGPR advance taken at beat 1 as well as beat 3 only hold a save read for a cycle, and the content of the save stays right, so only A8 shows them. An issue to a valid tag that was accepted without an error is shown by the tag sweep, and ``trap_done_wave`` loaded in every cycle at the top by the hold check of the completion fields. The partition's last two survivors, ``command_busy`` stuck at 0 and ``save_ready`` stuck at 1 in ``save_finished``, cannot be seen at the top's ports, because trap control never offers a busy partition a command and completes a save only once its beats are taken on ``mem_wr``. ``simd_slice_tb`` catches both, with its check that ``cmd_ready`` stays low while a command is open and a stall of ``save_ready`` on the last word of a save.

Six survivors remain at the top, and no legal traffic can show any of them at its ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no traffic shows it
   * - bit 1 of an entry's count read as 0 in the following match (``u_slice1``, entry 24)
     - The count field changes that match only when the pointer leaves a VGPR inside the entry's range while the entry is valid. The pointer meets every entry at its first VGPR and waits there until the entry is returned, and an entry becomes valid only through an issue, which takes the issue path of the precompute. No traffic reaches it, legal or not.
   * - ``active && input_enable`` stuck at 1 in the LDS staging's ``write_now`` (``engine_lds_staging.sv`` line 199)
     - The staging would then write an LDS response that arrives with no read open or while ``engine_ready`` is low. Sender rules S6 and S9 forbid both.
   * - ``word_ready`` of the LDS staging kept high once a restore has finished (``engine_lds_staging.sv`` line 173)
     - The LDS staging would then take restore words outside a restore. Reads with id 5 are issued only during a restore, and S9 forbids a return without a read.
   * - bit 0 of the command register's VGPR count in the slice port of partition 3 set while the register holds (``engine_slice_port.sv`` line 60)
     - The count is corrupted only from the cycle after the register is loaded. The partition takes the command in that cycle, because trap control sends a command only to an idle partition, so the partition never reads the held value.
   * - ``beat_done`` stuck at 1 in the distributor's ``spare_valid_next`` (``engine_restore_distributor.sv`` line 51)
     - The spare entry would then never empty once loaded. It is loaded only when a destination stalls the word bus, which credits prevent, and a loaded spare holds ``mem_rsp_ready`` low, which A10 would report. The spare's lines are the only ones of the distributor not covered.
   * - ``in_ready`` stuck at 1 in the restore skid buffer of slice port 0 (``skid_buffer.sv`` line 25)
     - The skid would then take a word while full. It never fills, because the partition takes every word within its credits (A11).

The other lines not covered at the top are the LDS credit update for a read issued in the cycle a bank is freed (``engine_address.sv`` line 154). No run issues an LDS read in that cycle. Both gaps are listed below.

Misses and weaknesses
=====================

- The bench may not override or read the design's parameters, so ``tb_pkg`` and the model hold their own copy of ``RETURN_TABLE_DEPTH`` (48, the design's default) and must follow it. Other depths are not tested.
- A3 is made only where the bench can show that nothing else holds the read. It applies over a hundred times in ``drain`` and a few times in ``tag_error`` and ``random``. The worst latency seen is five cycles.
- The writeback side of A1 is reached for the saving wave only through a return sent ahead of its write, which breaks sender rule S2 on purpose in ``drain``. Legal traffic cannot reach it, because the table holds the read longer. Other waves' writebacks to the same VGPR number are not collisions, and whether they hold the read is left to the design.
- In legal traffic a save always meets the first VGPR of a load entry first, so the entry's count field cannot change a save. A match that wrongly depends on the count is shown by A8, but a count field read too small is not.
- A8 counts a staging bank as free only once the channel has accepted its rows, so from row 128 on it times reads only where the channel has kept up with the saves.
- The first read of a save is not timed against the cycle that the interface specification gives for it. A save held before its first read shows only as a hang, through the watchdog.
- At most 8,228 ``mem_wr`` beats can be outstanding (see Completion cycle and the counts of write beats), so the limit of 65,535 in sender rule S13 is never approached. No save is given a target of exactly 0 modulo 2^16.
- A restore's ``trap_done_valid`` is checked only for coming after its last write, not at the cycle that the interface specification gives for it.
- Two completions falling due in one cycle are reached once, with the restore on SIMD 0 going first and the save on SIMD 3 a cycle later. The opposite order, which the interface also allows, is not seen.
- S11 is checked on the bench's own ring master. The node's answer to a second access while one is open is specified but is not part of a passing run.
- ``simd_slice_tb`` starts sending a restore's words once ``restore_ready`` has risen for it, and drives no notifications and no writebacks. Those are covered by the top's bench.
- At the top, an LDS read issued in the cycle an LDS bank is freed is never reached, and neither is the distributor's spare entry, which only a stalled destination would fill.
- STATUS busy bits are checked only at rest and for one save held by a load. A completion or error in the cycle of a STATUS or TRAP_COUNT sample is not tested, and neither is a tag error that arrives while a trap of that SIMD is in flight, nor an ERROR_CLEAR in the cycle of a new error.
- ``trap_ready`` is checked in reset and through the handshake, but not against the occupancy of the skid buffer.
- A trap in the same cycle as an issue for its wave is not sent, although sender rule S3 and the protocol models allow it. The issue in the cycle before the trap is sent.
- ``scan_en`` is held low. Scan is covered by the scan shift simulation, not by this bench.
- The second stepping (the first write after 16 staged rows) is not part of this bench. Its stall term holds save reads that A8 expects, so its bench patch must teach A8 that term.
- The LDS and collector credits are internal and are not checked at the ports.
- The sender rule checks read the bench's own load records, so they check the bench's bookkeeping as much as the pins.

Project checks
==============

Sign-off does not trace scan chains, time the two levels together, or measure the floorplan and clock targets of the specification that are listed below, so we check them with short scripts of our own. Each prints its figures, exits non-zero on a miss or when an input is missing or can't be read, and has a self-test that damages its input and must fail. ``flow/scripts.mk`` runs them on each level's database, the final one unless ``SLICE_DB`` or ``TOP_DB`` names another, and ``make checks`` runs them all through ``scripts/run_checks.py``, so that a miss on the pending list leaves the run open rather than failed.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - script
     - make targets
     - target
   * - ``scripts/scan_shift.py``
     - ``check-scan-slice``, ``check-scan-top``, ``check-scan-self-test``
     - every chain shifts a pattern intact, every flop is on a chain, and no chain has two clocks
   * - ``scripts/flat_timing.tcl``
     - ``check-flat``, ``check-flat-self-test``
     - no negative setup or hold slack across the hierarchy, and no open partition pin
   * - ``scripts/level_figures.tcl``
     - ``check-figures-slice``, ``check-figures-top``, ``check-figures-self-test``
     - partition utilization at most 52%, SLVT at most 32% of the standard cells, top channels at most 10 um
   * - ``scripts/clock_boundary.tcl``
     - ``check-clock-slice``, ``check-clock-top``, ``check-clock-self-test``
     - partition port registers within 30 ps of the register mean, partition insertion at most 150 ps, each partition's registers within 30 ps of the top's

Scan shift
----------

``scan_shift.py`` writes the netlist from the database (at the top, the partition's as well) and traces each chain from ``scan_in[i]`` through buffers, inverters, scan flops and, at the top, the partition's own chain to ``scan_out[i]``, which gives its length, polarity and clock. Icarus then shifts 96 bits through all chains at once with ``scan_en`` high and both clocks at 10 ns, ``ring_clk`` 3.7 ns behind ``core_clk``, and compares each chain's output from the cycle that its length gives. The kit installs RVT models only, so every cell is read as its RVT twin, and each register output gets 20 ps of delay in the build copy, because the clock tree has no delay in simulation and a late leaf would otherwise take its neighbour's new value. The self-test swaps the scan inputs of two flops in different chains, and both the trace and the simulation must fail.

Flat timing
-----------

``flat_timing.tcl`` reads the top's and the partition's netlists in one sta session, reads the top's SPEF and then the partition's SPEF onto each of the four instances (``read_spef -path``), and sources the top's SDC of one mode. It reports setup at SS and hold at SS and FF over the whole design and over the paths through a partition pin. The top's netlist and SPEF name the partition's pins as bus bits, so it reads copies in which each pin is named as the partition's own netlist names its port. Until both levels have a ``final.spef``, ``scripts/level_views.tcl`` gives the flow's placement estimate of each level's parasitics, and every figure is an estimate. Each corner gets a parasitic set of its own: the first read of a corner uses ``-corner`` and the others add to that set by ``-name``, because a read with ``-corner`` drops what earlier reads put in the set. The check fails when a SPEF line is not applied, when a SPEF net lacks its total capacitance in a corner or differs between corners, and when ``report_parasitic_annotation`` lists a loaded driver without parasitics. The self-test slows every cell of one partition instance fourfold, and the setup slack across its boundary must be negative.

Floorplan figures
-----------------

``level_figures.tcl`` measures utilization as the plan defines it (standard cells, taps and macros over the core, without fillers and decaps), the share of standard cells on SLVT masters (``*_SL``), and at the top the gap between each partition and every macro that faces it with nothing between. The self-test lowers the core by a fifth, puts two of every five cells on their SLVT twins and moves the west partition 8 um west.

Clock arrival at the boundary
-----------------------------

``clock_boundary.tcl`` takes a database after its tree, with propagated clocks at SS, and counts each register at the midpoint of its early and late arrival, as the flow's clock tree stage does. On the partition it reports each port register's offset from the mean over all registers, a port register being a flop whose D an input port reaches, or whose Q reaches an output port, through buffers only, and it reports the mean as the insertion. On the top it writes the top's netlist and parasitics and times them with the partition's own netlist and SPEF in one sta session, at SS and FF with parasitic sets read as in ``flat_timing.tcl``, and compares the mean over each partition's own flops with the mean over the top's own flops. The midpoint of the view's clock tree paths is not used, because those paths are an SRAM pin and the latest flop. Sign-off also holds port registers to 30 ps on the final layout, and this check gives the figure at the tree stage and across the levels. The self-test puts six buffers ahead of one port register's clock pin.

Results
-------

These runs used the partition after its clock tree (``build/simd_slice/cts.odb``) and the top after global placement (``build/context_engine/global.odb``), which has no clock tree.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - scan shift, partition
     - passes: chains of 1,019, 1,019, 1,019 and 1,016 flops on ``core_clk`` shift intact, and every flop is on a chain (40 s)
   * - scan shift, top
     - fails: the partitions' ``scan_out`` pins are open in the top's database, so chains 0 to 15 end inside the partitions. Chain 16 (177 flops on ``ring_clk``) shifts intact.
   * - flat timing, ``func``
     - fails: 1,646 of the 1,672 pins of each partition are open in the top's database, so most boundary paths are missing. With ideal clocks and the placement estimate, setup WNS is +100.2 ps, and hold WNS is -12.0 ps at SS and -12.3 ps at FF.
   * - flat timing, ``shift``
     - fails on the same open pins. Setup WNS is +4,543.8 ps, and hold WNS is -12.0 ps at SS and -10.0 ps at FF.
   * - floorplan figures, partition
     - fails: utilization 52.10% against 52%. SLVT 5.65%.
   * - floorplan figures, top
     - passes: SLVT 6.96%, and four channels of 5.00 um (three between partitions, one to the east LDS SRAM)
   * - clock boundary, partition
     - fails: insertion 257.0 ps against 150 ps. The 812 port registers lie within -11.2 and +22.6 ps of the mean.
   * - clock boundary, top
     - not run: the top has no clock tree yet
   * - self-tests
     - each failed its damaged input as intended: scan shift on the partition, floorplan figures on both levels, clock boundary on the partition, and flat timing (-341.4 ps across the slowed partition's boundary)

The worst hold paths of flat timing end at the partitions' SRAM write inputs. The partition's tree clocks the SRAMs about 60 ps ahead of the flops on purpose, which ideal clocks do not see, so those figures count only once the top has its tree and the run uses propagated clocks. No check has been run on a routed database.
