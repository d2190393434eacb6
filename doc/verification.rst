============
Verification
============

The engine is verified at the top level by one self-checking testbench, ``context_engine_tb``, with the design instantiated once as ``dut``. The bench plays every neighbour of the engine: the four SIMD register files, the compute unit's notifications and writeback announcements, the memory channel, the SGPR, state and LDS ports and the register ring. It checks every transfer on every port against the interface specification, and it checks the content that each trap moves against a Python reference model of the engine.

The partitions are tested where they stand. The partition's own sign-off runs this same bench with ``simd_slice`` inside the top, so a change to the partition's RTL reaches all four instances, and traffic on any SIMD counts for it. SIMD 0 carries the largest share of the traffic in most runs, and the runs aimed at the return table drive all four SIMDs alike.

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
     - ``mem_wr`` with back-pressure, ``mem_rd`` and its returns with gaps and interleaved ids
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

``core_clk`` takes its period from ``+period_ns`` (0.909 ns), which the runner adds to every run. ``ring_clk`` runs at 10 ns with a phase that drifts against it. The models act at the falling edge of their clock. They sample the engine's outputs of the current cycle and drive their inputs for it there, so neither a clock gate in the RTL nor a zero-delay netlist can race them. The protocol checker samples at the rising edge.

Every run is a program in ``tests/cases/NAME.hex``, chosen by ``+test=NAME``. The sequencer executes its records in order. A record that starts traffic (a trap, a load, a ring access) takes no time, so a notification, a trap and a ring access can share one cycle. A record that waits (a delay, the end of every trap, ``engine_ready``, a ring response) holds the program. Each program sets the traffic profile of every port and may change it between phases: readies always high, 90% or 50% high, or low in stretches of 60 to 400 cycles; memory returns four cycles after their request and back to back, in the cycle after their request (the earliest the interface allows), with small gaps or with gaps of 30 to 150 cycles; response latency; busy and writeback announcements; background ring traffic.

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
     - ``ring_node_id`` and the run's cycle limit
   * - MODE
     - traffic profile of ``mem_wr``, ``mem_rd``, the returns, the port readies, the response latency, the busy and writeback announcements and the ring
   * - TRAP
     - every ``trap_*`` field, the expected ``trap_done_error``, the digest, the trap number and whether a core reset may cut it
   * - LOAD
     - SIMD, wave, VGPR, count and tag (or any free tag). The first write comes after a delay or in the cycle the save would reach the VGPR, later writes after a gap, and the return after a lag. A load may be held until released, or may send its return ahead of its write.
   * - RELEASE, RAW_ISSUE
     - the return of a held load, and an issue with no load behind it (tag errors)
   * - PRELOAD, SET_STATE
     - trap buffer contents for a restore, and one state entry (EXEC)
   * - RING, RING_WAIT
     - an access with its expected response and mask, or with the error code allowed, and a wait for the response
   * - RESET, WAIT_READY
     - ``core_rst_n`` or ``ring_rst_n`` asserted or released, and a wait for ``engine_ready``
   * - DELAY, WAIT_IDLE, WAIT_TRAP, END
     - timing of the program

What is checked
===============

Content
-------

- Save. Every ``mem_wr`` beat is matched to the stream of a trap by its address. Within each stream the beats must come in address order, each exactly once, with the byte enables of the interface specification (all set, except in the last SGPR beat). The data under the enables is compared with the register files, SGPRs, state and LDS as the bench holds them. At completion the whole image is compared again and digested.
- Save reads. The reads of a save must walk the (vgpr, beat) pointer of its wave in order, each once. A read sees every write that landed before its cycle, and its data goes back in bus quarter order two cycles later. In every other cycle ``rfS_rd_data`` carries random data.
- Restore. Every ``mem_rd`` must be the next beat of its stream, must hold data, and may be at most 128 rows ahead of the register file writes of its partition. Every ``rfS_wr_valid`` must be the next row of the restore, with the mask of lanes 0 to ``lanes`` - 1 and the data of the trap buffer. Every SGPR pair, state entry and LDS word must belong to the trap that the collector or the LDS staging serves, once, with the trap buffer's data. At completion the wave's register file, SGPRs and state and the LDS range are digested.
- Completion. ``trap_done_valid`` must name the oldest open trap of its SIMD, come in a cycle after the last transfer of that trap, and carry the expected ``trap_done_error``. Between pulses ``trap_done_simd``, ``trap_done_wave`` and ``trap_done_error`` must hold the values of the last pulse, and they must be 0 from a core reset to the first pulse after it. Every trap must complete, unless the program expects a core reset to cut it.
- Ring. A packet for another node must leave unchanged two ring cycles later. A ring-side register must answer in the slot its own packet left free, two cycles after it. A core-side register must answer no earlier than six ring cycles after the access, in the first free slot from then on when its handshake started idle, and within 80 ring cycles. Every response is compared under a mask. STATUS is compared in its error bits and ``engine_ready`` always, and in its busy bits while the engine is idle or a save is held by a load.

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
     - The bench keeps the sender rules. It sends no input without a ready while ``engine_ready`` is low (S6). A wave's last issue is in a cycle before its trap and no issue follows it (S3). There is no writeback to a restoring wave (S1), nor to a held wave where no load entry covers the VGPR (S3). Every return comes no earlier than the announcement of its load's last write (S2). The ring master has one access open at a time (S11).
   * - A8
     - Once a save has put its first read on ``rfS_rd_valid``, the read of its next beat is on the bus in every cycle n in which nothing can hold it: no ``rfS_rd_busy`` in cycle n-2, no writeback to that VGPR number (any wave) announced in cycle n-2, no entry of the wave covering the VGPR that is valid at the pins or was returned after cycle n-6, and room in the staging bank. The bench counts a bank as free once all 64 rows it held before have been accepted on ``mem_wr`` by cycle n-2, which is well after its read-out has ended, so for rows from 128 on the check applies only where the channel has kept up.

Each check was seen to fail on a bad input, by editing a copy of the bench: the rotation without the beat term, read data one cycle early, the latency limit set to 4, a busy announced to the model but not to the engine, a writeback compared one cycle early, the reset window shortened by a cycle, a trap sent before its load's issue, a return beat with one bit flipped, one digit of a model digest, and the ring handshake one cycle shorter and one longer. Each run failed at the first affected transfer with the message of that check. A8, the hold of the completion fields and the tag sweep of ``tag_error`` were seen to fail on edited scratch copies of the RTL, each carrying one of the mutants listed under Mutants below: a match precompute stuck at 1 or with its range test inverted, the VGPR advance taken at beat 1, ``trap_done_wave`` loaded in every cycle, and an issue to a valid tag 42 accepted.

A8 restates the save-issue decision of the specification (section Save) at the pins. The interface specification gives only the return-to-read limit, so the wording of A8 has been proposed for it. The second stepping adds a stall term to the decision, so its bench patch must add that term to A8.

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
     - 5,600
     - passes
   * - ``drain``
     - Loads outstanding at the trap, returned during the save. The last return of the VGPR at the pointer in each of ten cycles around the pointer's arrival. A return sent three cycles ahead of its write, so that the write lands in the cycle the read would take. Other waves' writebacks to the VGPR the save reads two cycles later. ``rfS_rd_busy`` and ``rfS_wr_busy`` for the cycle after a read or write, and one read busy at each of ten cycles around the first read of a save. Every tag of every table holding one VGPR of a save, the writes landing 20 cycles apart in VGPR order, so that the save reaches each VGPR before its write unless that entry holds it. Every tag of every table again, with one to four VGPRs each, a free VGPR after each load and the tags in falling order up a save of 171 VGPRs, each load written when the save reaches it, so that the saves stream through free VGPRs while later entries of their wave are valid (A8 must apply at least 1,000 times there). On every SIMD a load issued in the cycle before its wave's trap, written 20 cycles later, which the save reaches first.
     - 9,600
     - passes
   * - ``restore_sizes``
     - Restores of 1, 24, 100 and 128 VGPRs, with returns back to back, then with gaps of 30 to 150 cycles, then in the cycle after their request with two restores following each other on every SIMD, then random. A restore of 128 VGPRs moves 512 rows and completes only through ``restore_credit``.
     - 33,900
     - passes
   * - ``lanes``
     - A wave with EXEC = 0x0000_0000_FFFF_FFFF saved, restored into another wave with 64 lanes and saved again. Restores of partial waves of 1, 16, 17, 37 and 63 lanes, then saves of them. Every lane is compared, including those a restore must leave alone.
     - 1,800
     - passes
   * - ``backpressure``
     - Stalls of 60 to 400 cycles on every ready the bench drives, long busy stretches and response latencies up to 300 cycles, on saves and restores of all four SIMDs. Then restores of more rows than their 128 credits behind a write port that is busy 85% of the time, so that rows sent against returned credits wait while both banks are held.
     - 6,800
     - passes
   * - ``core_reset``
     - A core reset in the middle of three traps, held loads on every SIMD, a tag error and ring traffic. In the first cycle with ``engine_ready`` high a load is issued, a trap sent and a ring access made, and the load's write lands late so that a lost notification would show in the saved data. The held loads' waves are then saved, so that an entry left valid would hang the save. A second reset with the engine idle.
     - 2,000
     - passes
   * - ``ring_reset``
     - A ring reset at 16 phases of a core-side access while saves and restores run, each followed by a core-side access in the first ring cycle after it and a check that SCRATCH is cleared. Then a ring reset in the middle of an access, with a ring access, a load and a trap in the first cycle after it.
     - 5,600
     - passes
   * - ``ring``
     - Every register read and written, writes to read-only and unused indices, packets for the eight node ids one bit away, a core reset at 24 phases of core-side reads and writes (both the error code and normal answers must be seen), accesses while the core is held in reset, and TRAP_COUNT after traps.
     - 8,400
     - passes
   * - ``tag_error``
     - An issue to a tag in use with the save waiting on the first load of that tag, a return and an issue to one tag in the same cycle with the save waiting on the new load, STATUS with a save held, ``trap_done_error``, ERROR_CLEAR of one SIMD at a time with errors on three SIMDs. Then every tag of every table in turn: a return and a reissue in one cycle, which must leave STATUS clear, and an issue to the tag while the new load is outstanding, which must set the error bit of all four SIMDs. Last, issues to tags 48 and 63, beyond the depth, which must raise the error without holding a save.
     - 11,600
     - passes
   * - ``limits``
     - Field edges: 0, 1, 2, 3 and 256 VGPRs, 0 to 255 SGPRs (129 and 255 report the error), 64 bytes of LDS at its top and the whole 65,536 bytes, ``trap_base`` with its low six bits set, near the top of the 48-bit space and across a 4 GB boundary.
     - 8,000
     - passes
   * - ``random``
     - Eight phases of six traps with random sizes, lanes, SGPR counts, LDS ranges, loads and traffic profiles, restoring buffers saved in earlier phases.
     - 34,400
     - passes

The eleven runs take about 5 s of Verilator run time on the RTL together, against the limit of 40 s. Each run prints its cycle count, the traps done and cut, the ring accesses and forwards, the number of return-to-read checks with the worst latency, the busy and writeback announcements placed next to a transfer, the save reads timed by A8 (and how many of them with a later entry of the wave valid), and the traps sent in the cycle after their wave's issue. ``drain``, ``ring``, ``ring_reset``, ``tag_error`` and ``workload`` fail when these show that the run missed its purpose.

The Murphi models' counterexamples (see the Murphi models of the save ordering) are covered as follows. ``issue_with_trap`` is in ``drain`` with the issue in the cycle before the trap. Sender rule S3 forbids an issue in the same cycle as its wave's trap, so that half is not sent. ``tag_reuse_same_cycle`` is in ``tag_error``, on every tag of every table. ``rd_busy_at_first_read``, ``return_to_read_latency`` and ``writeback_at_read_cycle`` are in ``drain``. ``table_tag_out_of_range`` is in ``tag_error`` with tags 48 and 63, the range that a depth of 48 leaves.

Throughput
----------

``workload`` prints ``FIGURE vgpr_save_cycles N``, counted from the cycle of the trap's acceptance at the pins to the cycle in which the last VGPR beat is accepted on ``mem_wr``. The trap has 64 lanes, 128 VGPRs, no SGPRs and no LDS, and ``mem_wr_ready`` stays high. The RTL takes 1,102 cycles against the goal of 1,120.

Mutants
=======

We run the sign-off function checks on the RTL at both levels (design, bench, coverage and mutants), and both levels reach the mutant bars. Lines and branches are covered 100% in the partition and 99.8% and 99.7% at the top. The eleven runs take 5.0 s of simulation in all at either level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - all modules, bar 26 of 30
     - control logic, bar 14 of 20
     - all, before A8 and the tag sweep
     - control, before
   * - ``simd_slice``
     - 29 of 30
     - 18 of 20
     - 25 of 30
     - 17 of 20
   * - ``context_engine``
     - 28 of 30
     - 19 of 20
     - 27 of 30
     - 18 of 20

Before A8 and the tag sweep, most of the partition's survivors were single entries of the match precompute held at 1, or with the range test of the following VGPR inverted, and the VGPR advance taken at beat 1 as well as beat 3. Each of them only holds a save read for a cycle, or until an unrelated entry of the wave returns, and the content of the save stays right, so only A8 shows them. The ``drain`` run now gives A8 saves that stream through free VGPRs while every other tag of the table is valid for the same wave. An issue to a valid tag 42 that was accepted without an error is shown by the tag sweep of ``tag_error``. ``trap_done_wave`` loaded in every cycle at the top is shown by the hold check of the completion fields.

Six survivors remain, and no legal traffic can show any of them at the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no traffic shows it
   * - ``simd_slice``: ``command_busy`` stuck at 0 (``slice_sequencer.sv`` line 88)
     - ``cmd_ready`` then rises two cycles after a command is taken, while the partition is busy. Trap control sends a partition its next command only after the trap before it has completed, which is after the partition's ``done_valid``, so no command ever meets the wrong ready. ``cmd_ready`` is not a port of the top.
   * - ``simd_slice``: ``save_ready`` stuck at 1 in ``save_finished`` (``slice_packer.sv`` line 69)
     - ``done_valid`` then comes when the last word is offered instead of taken. Trap control completes a save only after its last beat has been accepted on ``mem_wr`` and sends the partition nothing new before that, so the early ``done_valid`` changes no port of the top. The mutant survives ``backpressure``, in which ``mem_wr_ready`` is low in stretches of 60 to 400 cycles.
   * - ``simd_slice``: ``restore_active`` stuck at 1 in the restore buffer's reset (``slice_packer.sv`` line 80)
     - ``restore_ready`` would then be high outside a restore. Trap control accepts a restore in cycle a. The partition takes the command in a+2 and raises ``restore_ready`` in a+5. The first word needs the read skid, the memory (at least one cycle), the distributor and the register slice, and reaches the partition in a+5 at the earliest. A scratch probe with returns in the cycle after their request (in ``restore_sizes``) saw the first word arrive in the cycle ``restore_ready`` rose and never before.
   * - ``context_engine``: bit 1 of an entry's count read as 0 in the following match (``u_slice1``, entry 24)
     - The count field changes that match only when the pointer leaves a VGPR inside the entry's range while the entry is valid. The pointer meets every entry at its first VGPR and waits there until the entry is returned, and an entry becomes valid only through an issue, which takes the issue path of the precompute. No traffic reaches it, legal or not.
   * - ``context_engine``: ``active && input_enable`` stuck at 1 in the LDS staging's ``write_now`` (``engine_lds_staging.sv`` line 182)
     - The staging would then write an LDS response that arrives with no read open or while ``engine_ready`` is low. Sender rules S6 and S9 forbid both.
   * - ``context_engine``: test enable inverted at the spare entry's clock gate of the command slice of partition 0
     - The gate then clocks the spare entry in every cycle. The spare entry is used only when a second command arrives while the partition holds the first, and trap control never sends a partition two commands at once.

Misses and weaknesses
=====================

- The bench may not override or read the design's parameters, so ``tb_pkg`` and the model hold their own copy of ``RETURN_TABLE_DEPTH`` (48, the design's default) and must follow it. Other depths are not tested.
- A3 is made only where the bench can show that nothing else holds the read. It applies over a hundred times in ``drain`` and a few times in ``tag_error`` and ``random``. The worst latency seen is five cycles.
- The writeback side of A1 is reached for the saving wave only through a return sent ahead of its write, which breaks sender rule S2 on purpose in ``drain``. Legal traffic cannot reach it, because the table holds the read longer. Other waves' writebacks to the same VGPR number are not collisions, and whether they hold the read is left to the design.
- In legal traffic a save always meets the first VGPR of a load entry first, so the entry's count field cannot change a save. A match that wrongly depends on the count is shown by A8, but a count field read too small is not.
- A8 and the hold of the completion fields between pulses go beyond the interface specification as written, which states only the return-to-read limit and leaves the fields undefined between pulses. Both follow the RTL and the specification's save-issue decision, and the interface specification is to state them.
- A8 counts a staging bank as free only once the channel has accepted its rows, so from row 128 on it times reads only where the channel has kept up with the saves.
- The first read of a save is not timed, because the interface gives no bound from the trap's acceptance to it. A save held before its first read shows only as a hang, through the watchdog.
- The interface specification lets ``mem_rsp_ready`` stay low while a partition has not yet taken its command, so the bench bounds that hold only through the stall limit of the watchdog.
- STATUS busy bits are checked only at rest and for one save held by a load. A completion or error in the cycle of a STATUS or TRAP_COUNT sample is not tested, and neither is a tag error that arrives while a trap of that SIMD is in flight, nor an ERROR_CLEAR in the cycle of a new error.
- ``trap_ready`` is checked in reset and through the handshake, but not against the occupancy of the skid buffer.
- A trap in the same cycle as an issue for its wave is not sent, because sender rule S3 forbids it, although the protocol models allow it. The issue in the cycle before the trap is sent.
- ``scan_en`` is held low. Scan is covered by the scan shift simulation, not by this bench.
- The second stepping (the first write after 16 staged rows) is not part of this bench. Its stall term holds save reads that A8 expects, so its bench patch must teach A8 that term.
- The LDS and collector credits are internal and are not checked at the ports.
- The sender rule checks read the bench's own load records, so they check the bench's bookkeeping as much as the pins.
