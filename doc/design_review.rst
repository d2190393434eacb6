=================================
Design review of the architecture
=================================

The architecture plan was reviewed before design work by working concrete cases through it, from the requirements and the plan alone. Each finding is a concrete case that fails against the plan as first written. The plan was fixed for every finding, and the table gives the case restated in the design's terms, the fix and where it is covered. Serious means wrong data, a hang or a missed requirement. Later changes to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``rf_rd_busy``, ``rf_wr_busy`` and ``rf_wb_*`` were announced one cycle ahead and flopped at the pin. A writeback announced in cycle 10 for cycle 11 was compared only in cycle 11, after the save read for the bus in cycle 11 had been decided, so read and writeback met. A restore write could likewise meet a busy write port.
     - serious
     - All three are announced two cycles ahead, and the decision in cycle n compares against cycle n+1. The ordering rules (return notification no earlier than its last write's announcement, the trap after the wave's last issue and VALU or SALU announcement) are stated and asserted.
     - ``drain`` (writeback and busy announced for exactly the cycle of a save read or restore write), Murphi models (``make model``)
   * - 2
     - A 512-bit return beat without a ready, leaving over a 256-bit bus, left 64 of 128 back-to-back beats with no storage.
     - serious
     - ``mem_rsp_ready`` added. The distributor holds a beat while its second word goes out, and reads are issued against destination credits, so the hold lasts one cycle. Restore runs at half a beat per cycle across the engine.
     - ``restore_sizes`` (128 VGPRs with returns back to back and with long gaps), ``backpressure``
   * - 3
     - Nothing returned restore credits to the top, so a 128-VGPR restore stopped after 32 VGPRs (128 rows).
     - serious
     - Partition output ``restore_credit``, one pulse per row written to the register file.
     - ``restore_sizes`` (completion through ``restore_credit``, trap buffer contents in every register)
   * - 4
     - Restore sent only full banks to read-out. A restore of 24 VGPRs left 32 rows in bank B and never completed.
     - serious
     - A bank goes to read-out when full or holding the wave's last row, in both directions.
     - ``restore_sizes`` (1, 24, 100 and 128 VGPRs)
   * - 5
     - EXEC as the restore mask lost lanes 32 to 63 of a wave trapped inside a divergent branch.
     - serious
     - The mask enables the lanes the wave was launched with (``trap_lanes``), whatever its EXEC. EXEC is restored as state only.
     - ``lanes`` (EXEC = 0x0000_0000_FFFF_FFFF and a partial wave, every lane checked)
   * - 6
     - A ``vmem_issue`` in the first cycle after reset was captured while the top was still in reset and lost, and a later save read its register stale. A core reset during a restore let old read returns land in the next wave.
     - serious
     - ``engine_ready``, a flop, rises once every unit has left reset in the same cycle, and senders of inputs without a ready wait for it. The core domain is the compute unit's own reset, so no load, trap or read is outstanding across it.
     - ``core_reset``, ``ring_reset`` (each reset alone in mid-traffic, and an access in the first cycle after it ends)
   * - 7
     - Tag 69 of a 7-bit tag overwrote entry 5 of a 64-entry table, so v10 was saved before its writeback.
     - serious
     - Tags run from 0 to ``RETURN_TABLE_DEPTH`` - 1, the port is clog2 of the depth wide, and an issue to a valid or out-of-range tag sets a sticky error.
     - testbench assertion on the tag range, ``tag_error`` (a reused tag and its error), Murphi models (``make model``)
   * - 8
     - A core reset 12 ns into a ring read cleared the acknowledge and holding register before the ring side had captured them, and the ring returned 0 with no error.
     - serious
     - During a core reset the core side answers with the error code through the same handshake, and clears its acknowledge and holding register only while the synchronized request is low.
     - ``ring`` (ring registers and ring access with a core reset at each phase of the handshake), ``core_reset``
   * - 9
     - The full insertion delay (200 to 350 ps) was added to the 292 ps register file output window.
     - serious as written, answered in part
     - Port budgets count from the mean clock arrival, so insertion itself cancels. Skew among port registers and an offset between the top's and the partitions' registers still eat the budget. The partition holds its port registers within 30 ps of their mean with a 150 ps insertion target, and the top delivers each partition's clock pin early by that insertion.
     - the routed partition (run simd_slice_route_6): port registers -8.0 to +25.0 ps from their mean at SS with extracted parasitics (``make check-clock-slice``), insertion 243.6 ps against the 150 ps target (196.9 ps without the driving cell of its SDC). The top's tree on the final placement (run context_engine_cts_6, placement estimates, ``make check-clock-top``, which times both levels in context): each partition's flops arrive +2.9 to +8.3 ps from the top's register mean at SS and -1.1 to +4.7 ps at FF, against 30 ps (+0.9 to +5.2 and -0.4 to +4.8 ps on the earlier placement of run context_engine_cts_3). The top's port registers lie 48.2 ps from the mean at SS (over the 30 ps), and on the global routes of run context_engine_route_7 the register mean is 82 ps later than estimated, so the balance against the partitions holds only on estimates so far and the port register part is not met. An earlier pass balanced the pins to the midpoint of the partition's view (165.3 ps), which put the partitions 32.7 to 37.9 ps late (run context_engine_cts_1). The routed top with the top's clock nets still estimated from placement (run context_engine_final_1, ``make check-clock-top``): the partitions' flops arrive -0.4 to +7.1 ps from the top's register mean at SS and -3.9 to +3.8 ps at FF. With the routed top's own extraction (run context_engine_final_2, after the ECO stage): -38.6 ps (partition 0), -18.3, +12.1 and +0.3 ps at SS and -35.2 to +6.6 ps at FF, so partition 0 misses the 30 ps; the top's port registers lie 55.2 ps from the mean at SS (final report). Neither part of the fix is met on the routed top. The top's ECO stage now adds a pad buffer in front of a partition clock pin that arrives more than a pad early by the partition's views; on the routed database of run context_engine_final_2's chain, measured the same way, that took the partitions from -50.2, -38.1, +4.4 and -6.9 ps to -4.2, -15.9, +4.4 and -6.9 ps with three pads. The second pass (run context_engine_cts_9) holds the top's port registers within 45.6 ps at SS on placement estimates; it has not yet reached the ECO stage. With the trees below the wide clock gates balanced (run context_engine_cts_10), the tree stage holds them within 29.9 ps at SS on placement estimates, the global routes within 35.8 ps (run context_engine_route_13), and the routed and extracted top after its ECO stage within 47.8 ps (run context_engine_final_3, final report), so the port register part is still not met once routed. On that run the partitions' flops arrive -6.1 to +4.6 ps from the top's register mean of 712.0 ps at SS and -7.2 to +0.1 ps at FF with the routed top's own extraction (``make check-clock-top``), which meets the 30 ps; the ECO stage added five pads in front of the partition clock pins. With the 5% OCV the insertion does not cancel entirely: the input and output delays count from one register's clock pin near the mean, and the timer takes that clock late and the capture clock early with no reconvergence credit between them, so about 10% of the insertion comes off every input port's setup window (about 71 ps at SS with the top's 712 ps) and off its hold side at TT and FF. On run context_engine_final_3, all but 14 of the 2,296 endpoints that miss setup at SS in the final report's timing start at an input port (runs/context_engine_backend.rst, input port windows). A shorter insertion at the top, and the partition's 150 ps target, are what would give that time back; this part of the finding stays open. The ECO stage now pads the port registers' subtrees on the extracted routing: run context_engine_final_5 holds the top's port registers within 25.1 ps of the mean at SS and 24.5 ps at FF (final report), which meets the 30 ps; `signoff` has not run on it yet.

The ``workload`` run measures the save throughput against the goal of 1,120 cycles and gives the activity for power.

Second review
-------------

A second reading of the plan against the requirements raised three more cases. Each was given a directed run or an assertion first and run on the design as it then stood. Two failed and were fixed in the RTL, and one was already ruled out by the ring node's access rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - item
     - failing case
     - outcome
     - fix
     - covered by
   * - 10
     - The write channel had no response, so ``trap_done_valid`` of a save followed the acceptance of its last beat. A memory that queues accepted writes let a restore from the same ``trap_base``, issued in the cycle after ``trap_done_valid``, read the old trap buffer.
     - failed, fixed
     - New input ``mem_wr_done``, one pulse per completed beat in acceptance order. Trap control counts beats taken and completed and sends a save's ``trap_done_valid`` only when every beat up to its last has completed.
     - ``write_order`` (completions 100 to 600 cycles late, every wave restored from its own buffer in the cycle after its save completes), assertion A9. Before the fix the run failed at cycle 493 with a stale trap buffer beat.
   * - 11
     - The ring has no ready, so a second access to a node while a core-side access is pending, or a passing packet in the cycle its answer is ready, could be lost.
     - held
     - None needed. The master sends at most one access to a node until its response returns, forwarding always wins the output slot, and a core-side answer waits for the first free slot.
     - ``ring`` (24 bursts of passing packets around the cycle each answer becomes ready, a SCRATCH access after each answer), the bench master's one-access check, seen to fire with ``+test=ring_overrun``
   * - 12
     - With 128 restore credits a partition could receive a row while both banks still held rows, and ``restore_ready`` stayed low for up to 128 cycles, stopping the shared restore bus and ``mem_rsp_ready`` for every destination. The collector also held the bus for three cycles on every beat, since it writes its SRAM 64 bits a cycle.
     - failed, fixed
     - A partition's credits start at 64, one bank, so every row finds room. The collector takes a whole beat into two word registers and gets a credit of one beat from address generation. The cost is restore time at long memory latency, given in the specification.
     - assertion A10 (``mem_rsp_ready`` low with a return waiting only in the second-word cycle) in every run, ``backpressure`` (write port busy three cycles in four with returns back to back), partition bench assertion A11 (fires with ``+credits=128``). Before the fix A10 failed in 11 of 12 runs.

Floorplan change
----------------

The top's band grew from 40 to 90 um, its placement density fell to 0.35, the collector's flops moved into the band, the partition core was resized with the measured growth, and rows are now cut before the power grid (specification, Floorplan). A reading of the changed plan against the requirements, with the rest of the plan as it stood, raised nine cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The runs that the change rests on (the 60 and 90 um bands and their overflow) had no row or record, the partition of growth 1.26 had no routed run, and the placed timing at density 0.35 was recorded nowhere.
     - serious
     - Rows and records of the runs, with the placed timing and the partition views used.
     - ``runs/runs.csv`` and ``runs/context_engine_place.rst`` (runs 14 to 19), run simd_slice_route_6
   * - 14
     - The specification still sized the partition with the old growth (220 x 88 um), which at the measured growth of 1.24 gives 52.4%, over the 52% target.
     - moderate
     - The partition table carries the growth of 1.26 and the 221.62 x 88.83 um core (51.9% predicted).
     - specification, Partition; run simd_slice_route_6 (51.6% at the route stage)
   * - 15
     - The top's width table added up to 1,040 um and its height table left out one edge margin.
     - minor
     - Both tables redone from the partition's die with the margin on every edge.
     - specification, Top
   * - 16
     - The collector's new place had no extent, and read literally its port flops would move 19 um or more from their pins. West pins beside the collector's SRAM (y = 99 to 125 um) have no row within 19.8 um.
     - minor
     - The region is written down (x = 19 to 141 um, upper half of the band), and the port flops stay at their pins. The west pins keep clear of the SRAM and its 2 um row halo.
     - specification, Top; ``flow/context_engine/pins.tcl``, run context_engine_place_21 (no west pin between y = 99.52 and 125.12 um)
   * - 17
     - With a 90 um band a register slice could stand 95 um from its partition's pins, against the 60 um that the partition's budgets assume.
     - minor
     - The slices are held to the lower half of the band above their partition (at most 50 um), now written in the plan.
     - specification, Top
   * - 18
     - The 2 um row halo around the partitions leaves 7 of the buffer strip's 15 rows.
     - minor
     - Written down. The 1,085 port buffers of a partition fill 19% of those rows.
     - specification, Top
   * - 19
     - The claim that the band's centre spreads over 150 um instead of 60 does not follow from the figures given.
     - minor
     - Removed.
     - specification, Top
   * - 20
     - The notification stage is now up to about 600 um from its next flop, not 450 um.
     - minor
     - Figure updated (about 300 ps against 455 ps, est.).
     - specification, Partition port budgets
   * - 21
     - The LDS SRAMs stood at y = 1.08 um, which puts their M4 pins half a pitch between the top's tracks (the case of DRT-0255 in the partition's first route), and the collector's SRAM and the partitions were off the top's M4 and M5 tracks by mixed amounts that one track shift cannot mend.
     - moderate
     - Every hard object goes onto the site or row grid and then moves by whole sites or rows until its pins lie on tracks (LDS SRAMs at y = 2.16, collector's SRAM at 101.52, partitions at x = 36.288, 265.248, 493.776 and 722.736 um).
     - ``flow/context_engine/macros.tcl``, run context_engine_place_19
