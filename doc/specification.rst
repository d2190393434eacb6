===================================
Context save engine: specification
===================================

The context save engine saves and restores one wave of a compute unit. On a trap it holds the wave, lets the wave's outstanding vector memory returns write back, and streams the wave's VGPRs, SGPRs, LDS allocation and hardware state (PC, EXEC, MODE, STATUS) to the wave's trap buffer over a 512-bit memory write channel. Restore reads the trap buffer back over the 512-bit read return and writes the same state into the register files, the SGPR and state ports and the LDS. There is one engine per compute unit, 96 on the die, in ASAP7 at 1.1 GHz.

What is seen at the ports and registers, cycle by cycle, is given in the interface specification. This document covers the structure, the operation, the floorplan and the clocking.

Levels
======

The engine has two levels. The partition serves one SIMD, is hardened once and is placed four times along the south edge of the top, which faces the four SIMDs.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 10 38

   * - level
     - module
     - instances
     - planned cells
     - est. flops
     - macros
   * - partition
     - ``simd_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 23,000
     - 4,500
     - 4 x ``fakeram7_64x256`` (33.25 x 46.8 um)
   * - top
     - ``context_engine``
     - 1
     - 37,000 of its own
     - 12,900
     - 4 x ``fakeram_256x128`` (16.72 x 84 um), 1 x ``fakeram7_128x64`` (16.72 x 21.6 um)

The top's figures come from the frozen RTL, synthesized by the flow and counted as the size check counts them, without buffers, tie cells, partitions and macros: 36,963 cells and 12,870 flops (runs/sizing.rst, Top size). The first plan gave the top 17,000 cells and 7,000 flops. It counted each wide bus about once, while the RTL registers every 256-bit stream at both ends of its crossing of the north band and each 512-bit memory port in two entries, so about 11,000 of the top's flops hold wide data. The size check holds each level to 1.5 times its planned cells.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - level
     - module
     - function
   * - partition
     - ``slice_rf_adapter``
     - register file port flops, rotation of the 128-bit quarters of data and mask in both directions
   * - partition
     - ``slice_return_table``
     - ``RETURN_TABLE_DEPTH`` entries {valid, wave, vgpr, count}, written by tag
   * - partition
     - ``slice_sequencer``
     - save and restore control, save pointer and save-issue decision
   * - partition
     - ``slice_staging``
     - banks A and B, each two ``sram_64x256`` (512 bits by 64 rows), used ping-pong
   * - partition
     - ``slice_packer``
     - 512-bit rows to and from the 256-bit ``save_*`` and ``restore_*`` streams
   * - top
     - ``engine_trap_control``
     - trap commands, dispatch to partitions, collector and LDS staging, completion
   * - top
     - ``engine_notify``
     - two flop stages carrying ``vmem_*`` to the four partitions
   * - top
     - ``engine_address``
     - trap buffer address of every stream, restore read requests against credits
   * - top
     - ``engine_write_arbiter``
     - round robin over six save streams, two words of one stream to a 64-byte beat
   * - top
     - ``engine_restore_distributor``
     - ``mem_rsp_*`` beats to six restore streams over one shared 256-bit bus
   * - top
     - ``engine_state_collector``
     - SGPRs and state record, one ``sram_128x64`` as two halves of 64 rows
   * - top
     - ``engine_lds_staging``
     - four ``sram_256x128`` as two 256-bit banks, used ping-pong
   * - top
     - ``engine_ring_node``
     - ring registers on ``ring_clk``, request and acknowledge handshake to ``core_clk``
   * - top
     - ``engine_reset``
     - retiming and distribution of ``core_rst_n``, ``engine_ready``
   * - top
     - ``engine_slice_port``
     - register slice between each partition and the north band

Every SRAM, clock gate and synchronizer sits behind a wrapper (``sram_64x256``, ``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``synchronizer``). The register file buses pass straight through the top with buffers only, so each partition's ``rf_*`` pins face the SIMD's register file across a 4 um strip of the top.

Normal operation
================

Save
----

A save runs as follows.

#. The trap command is accepted at the west pins into a two-entry skid buffer. Trap control takes the oldest command once the previous trap of its SIMD has completed, so commands leave in order.
#. Trap control sends the partition a save command (wave, VGPR count, lanes) through the register slice, and hands the trap to the collector and the LDS staging. Each of those serves one trap at a time, in order of acceptance. Address generation takes ``trap_base`` and the counts.
#. The partition's save pointer walks (vgpr, beat) upward from (0, 0). In each cycle the save-issue decision issues the pointer's read unless a valid table entry of the wave covers the VGPR, a writeback to it or a busy read port is announced for the read's bus cycle, or the bank being filled is full. A register still owed a load return simply waits, so the wave's drain completes under the save.
#. Two cycles after the request the read data arrives, is rotated into lane order and is written as one 512-bit staging row. A bank goes to read-out when it is full (64 rows) or holds the wave's last row. Read-out takes one row every two cycles and emits the low word (lanes 0 to 7 of the beat), then the high word, while the other bank fills.
#. The words pass the register slice above the partition to the write arbiter, which puts two words of one stream into one 64-byte beat. VGPR v beat b goes to ``trap_base`` + 1024 + 256v + 64b. The arbiter grants the six streams round robin.
#. The collector reads the eight state entries and the SGPR pairs and streams the state record, then the pairs. The LDS staging reads the allocation 32 bytes at a time into its two banks and streams it.
#. Once every beat of the trap's streams has been accepted on ``mem_wr`` and memory has reported on ``mem_wr_done`` that every beat accepted up to the trap's last one has completed, trap control pulses ``trap_done_valid`` with the SIMD, the wave and the error flag.

Restore
-------

Restore runs the same path in reverse.

#. The command is accepted and dispatched as for save, with ``trap_restore`` set.
#. Address generation issues one ``mem_rd`` request per 64-byte beat of each stream, in ascending address order within the stream, and only against a credit for room at the destination. Each partition starts a restore with 64 credits, one per staging row of one bank. The read id names the stream.
#. The restore distributor splits each returned beat into two 256-bit words, low first, on a bus shared by the six streams, and holds ``mem_rsp_ready`` low while the second word goes out. The engine therefore takes at most half a beat per cycle.
#. The partition's unpacker pairs words into rows and fills the banks in the save order. A bank goes to read-out when it is full or holds the wave's last row (4 x ``vgpr_count`` rows in all). Each row is written to the register file when ``rf_wr_busy`` allows, with the lane mask enabling lanes 0 to ``lanes`` - 1 of the wave. Each row written returns one ``restore_credit`` to the top.
#. The collector writes the state entries over ``state_wr_*`` and the SGPR pairs over ``sgpr_wr_*``. EXEC is restored as state entry 1 and is never used as a mask, because a wave trapped inside a divergent branch would otherwise lose lanes. The LDS staging writes the allocation over ``lds_wr_*``.
#. Once every register file row, SGPR pair, state entry and LDS word has been written on its port, trap control pulses ``trap_done_valid``.

Completion and errors
---------------------

The write channel has no response of its own, and a memory may hold a write after it has taken it. A save is therefore complete only once memory has reported on ``mem_wr_done`` that its beats have completed, and a restore of the same trap buffer, by this engine or another requester, may be issued as soon as the save's ``trap_done_valid`` is seen. Trap control counts the beats taken and the completions reported, and each save waits for the count taken at its own last beat. The exact rule, and what happens to a completion reported with nothing outstanding, are in the interface specification, section Write completion. A restore completes once its last write has been taken on its port.

``trap_done_error`` is set for a trap whose ``trap_sgpr_count`` is above 128 (128 SGPRs are moved) and for every trap of a SIMD that completes while that partition's sticky ``table_error`` is set. The ring register TRAP_COUNT counts completed traps of both kinds.

Trap buffer
===========

The buffer starts at ``trap_base``, which is 64-byte aligned. Offsets are in bytes.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - offset
     - size
     - contents
   * - 0
     - 64
     - state record, entry i (64 bits) at 8i: 0 PC, 1 EXEC, 2 MODE, 3 STATUS, 4 to 7 saved and restored as read
   * - 64
     - 512 reserved
     - SGPR pair k (SGPRs 2k and 2k+1) at 64 + 8k, SGPR 2k in the low half. ceil(min(``sgpr_count``, 128) / 2) pairs are written.
   * - 576
     - 448
     - not written
   * - 1024
     - 256 x ``vgpr_count``
     - VGPR v beat b at 1024 + 256v + 64b, the dword of lane l at byte 4 (l mod 16) of beat floor(l / 16)
   * - 1024 + 256 x ``vgpr_count``
     - ``lds_size``
     - LDS byte ``lds_base`` + j at offset j

The largest buffer is 1024 + 65,536 + 65,536 = 132,096 bytes (256 VGPRs and the whole LDS). Every beat is full except the last SGPR beat, whose byte enables cover the pairs present.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - everything except the ring side of the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring side of the ring node only, asynchronous to ``core_clk``

``ring_clk`` may stop between cycles and restart. The core domain does not depend on it.

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% OCV and an uncertainty of 27 ps for setup and 8 ps for hold in both modes.

There are two modes. In ``func`` the scan enable is 0. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1 while the chains shift and 0 in a capture cycle, so its constraints leave it free and time it from its port like any other input. The partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has 17. Chain 4i + j carries a top segment followed by chain j of partition i, and chain 16 holds the ``ring_clk`` flops, so no chain mixes the clock domains. Scan outputs are tied low in RTL until insertion. Clock gates are ICGs with SE on ``scan_en``, used where one enable is shared by 32 or more flops. There are no asynchronous resets, because the ASAP7 scan flops have none, and data registers that need no reset have none.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and synchronous to their own clocks. No port accepts a transfer while the logic behind it is in reset. While in reset every ready and every valid output of that domain is low, and ``engine_ready`` is low.

Core reset
----------

The top retimes ``core_rst_n`` through two flops, then one distribution flop per destination (the top's own units and the ``core_rst_n`` pin of each partition), all at the same depth. No reset net therefore crosses the block in one cycle, and the top and all four partitions leave reset in the same cycle. The partition uses its reset pin directly. ``engine_ready`` is a flop that rises in the cycle after every unit has left reset.

A core reset alone clears every piece of engine state in the core domain: the skid buffer, return tables and ``table_error`` bits, sequencers and staging control, the collector, the LDS staging, arbiter and distributor holding registers, restore credits, the counts of write beats taken and completed, and the core side of the ring node with TRAP_COUNT. SRAM contents are not cleared and are never read before being written. The core domain is the compute unit's own reset, and the compute unit's side of the memory channel is reset with it, so no load, trap, register file access, memory read or memory write is outstanding across a core reset, and no ``mem_wr_done`` for a beat taken before it arrives after it. After it, the senders of inputs without a ready send nothing until ``engine_ready`` is high, and the engine ignores those inputs until then.

During a core reset the ring node keeps forwarding ring traffic. It answers every access to a core-side register with the error code ``32'hDEAD_C0DE`` through the normal handshake, and the core side clears its acknowledge and holding register only while the synchronized request is low, so a handshake that was under way when the reset came still completes.

Ring reset
----------

A ring reset alone clears the ring side of the ring node. Nothing is forwarded and ``ring_out_valid`` is low while it lasts, and a packet held in the node is lost. The request falls, the core side returns its acknowledge to idle a few ``core_clk`` cycles later, and so both sides of the handshake are idle before the first ``ring_clk`` cycle after the reset. Saves and restores in the core domain carry on unaffected.

Sizing parameter
================

``RETURN_TABLE_DEPTH`` is the only sizing parameter. It is 64 in the plan, and any value from 32 to 96 is accepted. It applies at both levels, and the tag ports are ``TAG_WIDTH`` = clog2(``RETURN_TABLE_DEPTH``) bits wide. It bounds the loads outstanding per SIMD and has no effect on the save rate. Each entry costs 15 flops and one range compare in the save-issue decision, so the depth moves the partition's size and its critical path more than anything else. It will be set once the first synthesis has been counted. With a depth that is not a power of two (96), tags from the depth up to 2^``TAG_WIDTH`` - 1 are out of range and raise ``table_error``.

Throughput
==========

The goal is a wave64 with 128 VGPRs, one SIMD saving alone and the channel always ready, in at most 1,120 cycles from the trap command's acceptance at the pins to the last VGPR beat accepted on ``mem_wr``. The testbench prints ``FIGURE vgpr_save_cycles N``.

One partition's stream carries one 256-bit word per cycle, half a write beat. 128 VGPRs are 512 rows or 1,024 words, so the stream takes 1,024 cycles once it runs. Before it can run, the first bank must fill, 64 rows at one row per cycle. While bank A is read out (128 cycles), bank B fills in 64, so the register file side never starves the stream after that.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - streaming of 1,024 words
     - 1,024
   * - first bank fill, 64 rows
     - 64
   * - pipeline: trap pins to the first save read, read latency and staging write, first read-out, packer, register slice, arbiter and ``mem_wr`` flop
     - at most 32
   * - goal
     - 1,120

Every stage from the staging read-out to ``mem_wr`` must therefore pass one word per cycle per stream with no bubble, including the switch from one bank to the other. The planned pipeline is about 16 cycles (est.), which leaves about 16 cycles of margin. The measured figure is to be measured by the ``workload`` run.

Restore time
------------

There is no restore target. A partition's restore is paced by its 64 credits. Bank B starts to fill only once bank A is full and its first row has been written, so B fills while A is read out, one read latency behind it. Each bank of 64 rows then takes about 128 cycles of read-out plus the memory read latency, and a long latency costs restore rate.

The collector takes each beat into two input registers at the bus rate and has one credit (see the top's address generation), so its part of a restore moves one beat per memory round trip, about L + 14 cycles for a read latency of L. A trap with 128 SGPRs has 9 collector beats. With many VGPRs the collector finishes under the partition's restore. At a long latency a trap with many SGPRs and few VGPRs is set by the collector at about 9 (L + 14) cycles. A second credit would about halve that and needs two more 256-bit input registers.

We measured restores of one wave64 on SIMD 0, with no LDS, in a directed simulation of the top RTL. The memory took every read at once and returned it L cycles after the request, in order, and the register file write port was free unless the table says otherwise. Each figure is the number of cycles from the trap's acceptance at the pins to its ``trap_done_valid``. That directed bench was not kept in the repository, so no committed run reproduces these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - restore
     - L = 4
     - L = 50
     - L = 200
   * - 128 VGPRs, no SGPRs
     - 1,270
     - 1,638
     - 2,838
   * - 128 VGPRs, no SGPRs, write port busy three cycles in four
     - 2,281
     - not measured
     - 3,849
   * - 128 SGPRs, no VGPRs
     - 287
     - 655
     - 1,931
   * - 128 SGPRs and 128 VGPRs
     - 1,284
     - not measured
     - 2,844

Restores of several SIMDs at once and LDS traffic were not measured.

.. include:: partition.rst

.. include:: top.rst

.. include:: ring_node.rst

Floorplan
=========

Partition
---------

The partition core follows from its area and the 52% utilization (cells, taps and macros over the core).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - cells after synthesis and scan, 3,167 um2, grown by 1.26 for taps, clock tree, repair and hold buffers (1.24 measured in run simd_slice_route_5)
     - 3,990 um2
   * - 4 x ``fakeram7_64x256``, 33.25 x 46.8 um
     - 6,224 um2
   * - total
     - 10,214 um2
   * - core at 52%
     - 19,643 um2
   * - chosen core, 221.62 x 88.83 um (1:2.5, long edge south)
     - 19,687 um2, 51.9%

The south edge carries the register file pins, 1,085 of them (two 512-bit buses, a 16-bit mask and the addresses, busies and announcements). They are placed on M5 at about 0.2 um on average, one pin every fourth M5 track. The pin order interleaves the four bus quarters bit by bit, so the four inputs of each rotation mux lie within about 1 um.

The four macros stand in one row across the middle band, as two facing pairs. The west pair is A-low and B-low (bits 0 to 255), the east pair A-high and B-high. Every fakeram pin is on one edge, so the left macro of a pair is mirrored to face its partner, and both are flipped so that ``rd_out`` lies at the north end of the pin edge and ``wd_in`` in the middle (R180 on the left, MX on the right). Each pair faces a 12 um pin channel that holds that half's write mux, read select and read flops, so every data bit goes to one channel only. The width is set by the vertical wiring. Save write data enters the channel from the adapter in the south, while restore write data comes down from the unpacker and read data goes up to the packer in the north. The worst cut, between the read pins and the north band, therefore carries 256 read nets, 256 restore write nets and about 20 address and control nets. M3 and M5 give 48.6 vertical tracks per um, so about 530 nets need 10.9 um at full use, and 12 um leaves them 91% full (est.). The M5 straps still cross the channels, because the 8 um of rows in each channel reach their supply only through them, so the channel routes at about 91% of its vertical tracks less the straps (est.), which the partition's global route is to confirm. The read selects and read flops of a half (AO22x1 and SDFHx1, about 127 um2, est.) gather beside the 12.3 um run of ``rd_out`` pins and may spill into the north band directly above. The 12 um channels are inside the partition, so the top's 10 um limit does not bind them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - across the macro row, west to east
     - um
   * - A-low, channel, B-low, flush with the west core edge
     - 33.25 + 12 + 33.25
   * - return table and sequencer
     - 64.62
   * - A-high, channel, B-high, flush with the east core edge
     - 33.25 + 12 + 33.25
   * - total
     - 221.62

The macro row stands on the row closest to the middle that puts the SRAMs' M4 pins on tracks (y = 22.68 um in the core of run simd_slice_route_6), which leaves about 21 um above and below it. The adapter fills the south band and the packer, unpacker and stream flops the north band, with the top-facing pins (about 590) on the north edge above the packer. The return table and sequencer sit in the 60 um between the pairs, about 2,800 um2 that we expect to fill to about 30% (est.). That keeps the region below the 60% density that the second stepping needs around the sequencer and the staging control.

Top
---

The partitions sit side by side along the south edge with 5 um placement-blocked gaps. A 4 um row strip beneath them holds the register file port buffers, each partition's top pins lying straight below its own. The outline is about 1,057 x 192 um (the die of run context_engine_place_16).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - width, west to east
     - um
   * - edge margin
     - 1.08
   * - west column: the collector's SRAM, trap control, notification inputs, ring node
     - 30
   * - gap
     - 5
   * - 4 partitions and 3 gaps, 4 x 223.78 + 3 x 5
     - 910.12
   * - gap
     - 5
   * - east column: two facing pairs of LDS SRAMs, 2 x (16.72 + 10 + 16.72), and 18 um of LDS port and bank logic along the east edge
     - 105
   * - edge margin
     - 1.08
   * - total
     - 1,057.3

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - height, south to north
     - um
   * - register file buffer strip, 15 rows, of which the 2 um row halo around the partitions leaves 7 for cells
     - 4
   * - partition
     - 91
   * - placement-blocked gap, 18 rows
     - 4.9
   * - north band, 333 rows
     - 90
   * - edge margins, south and north
     - 2.16
   * - total
     - 192

The west column is 30 um because the collector's SRAM (16.72 um wide) needs its 12 um pin channel beside it. The SRAM is placed in the column at the height of the north band, so its pin side opens onto the band's rows and not onto a partition.

The north band carries the write arbiter, the restore distributor and address generation in its centre, under the memory channel pins, and a register slice above each partition. Its height is set by the horizontal wiring across its worst cut, which lies just west of the arbiter.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - nets across the cut west of the arbiter
     - nets
   * - save streams of partitions 0 and 1 (data, valid, ready, last)
     - 518
   * - collector save stream
     - 259
   * - shared restore bus, valid and ready of three destinations, three credits
     - 265
   * - commands, completions and errors of partitions 2 and 3
     - 60
   * - notifications from the west input flops to the retiming flops
     - 32
   * - trap parameters to address generation and LDS staging
     - 118
   * - completion and status back to trap control and the ring node
     - 17
   * - total
     - about 1,270

M2, M4 and M6 offer 25.9, 20.8 and 15.6 horizontal tracks per um. We count about 20% of M2 as usable (the rest is taken by cell pins) and about 80% of M4 and M6, which leaves room for the M6 straps. That gives about 34 usable tracks per um, so the cut alone needs 37 um. The first plan gave the band 40 um.

That count leaves out the band's own wiring, which the measured logic makes the larger part. The top's own logic came out at about 37,000 cells and 12,900 flops, against the first plan's 17,000 and 7,000, and at about 9,600 um2 after placement repair, against the 3,000 to 4,000 um2 planned. A third of it gathers within 50 um of the band's centre, where the arbiter's six 256-bit holding registers, the distributor and address generation meet the memory channel. Global routes on the routed partition's size gave:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - run
     - band
     - placement density
     - global route overflow
   * - context_engine_place_5
     - 40 um
     - 0.60
     - 745,294 (over 95% between x = 300 and 700 um)
   * - context_engine_place_14
     - 60 um
     - 0.60
     - 52,638 (85% within 50 um of the centre, the rest in the west column)
   * - context_engine_place_16
     - 90 um
     - 0.35
     - 0

The band is therefore 90 um (333 rows), and the top is placed at a density of at most 0.35, so the centre spreads over more of the band. The collector's word registers and read-out stand in the upper half of the band's west end (x = 19 to 141 um, y = 146 to 191 um), not in the 30 um column, whose vertical tracks they used up in run context_engine_place_14. Its port flops stay at their pins. Each register slice stands in the lower half of the band above its own partition, so its flops are at most 50 um from the partition's pins, inside the 60 um of the partition's budgets. The band's extra 50 um add 53,000 um2 to the die (about 36%). Run context_engine_place_14 timed the partitions through views that had lost their bus pins, so only its global route counts.

Channels
--------

No channel at the top is wider than 10 um. We take a channel to be the space between two hard objects (partitions and macros). The columns between a partition and the block edge are placement regions with their own rows and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - channel at the top
     - width
   * - between neighbouring partitions
     - 5 um, placement blocked
   * - partition 0 to the west column, partition 3 to the east column
     - 5 um, placement blocked
   * - partitions to the north band
     - 5 um, placement blocked
   * - pin channel of each LDS SRAM pair
     - 10 um
   * - backs of the two LDS pairs
     - abutted

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - top
     - partition
   * - south
     - ``rf0_`` to ``rf3_``, 4 x 1,085 pins below the partitions
     - ``rf_``, 1,085 pins
   * - north
     - ``mem_``, about 1,200 pins over the arbiter and distributor, ``core_clk`` at the centre
     - ``save_``, ``restore_``, ``cmd_``, ``done_``, ``vmem_``, ``table_error``, ``core_clk``, ``core_rst_n``, ``scan_``
   * - east
     - ``lds_``, about 550 pins
     - none
   * - west
     - ``sgpr_``, ``state_``, ``trap_``, ``vmem_``, ``ring_``, ``ring_clk``, resets, ``engine_ready``, ``scan_``
     - none

Port budgets
============

Port budgets count from the mean clock arrival at the registers of the level being timed. Every port is flopped at the pin, with nothing but a buffer between pin and flop. The inside share is the 909 ps period less the 27 ps uncertainty and the outside share.

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - top port group
     - edge
     - outside, in and out
     - left inside
   * - ``rf0_`` to ``rf3_``
     - south
     - 590 ps
     - 292 ps
   * - ``mem_``
     - north
     - 410 ps
     - 472 ps
   * - ``lds_``
     - east
     - 365 ps
     - 517 ps
   * - ``sgpr_``, ``state_``, ``trap_``, ``vmem_``
     - west
     - 455 ps
     - 427 ps
   * - ``ring_`` (``ring_clk``)
     - west
     - 5 ns
     - 4.97 ns
   * - ``core_rst_n``, ``engine_ready``, ``scan_``
     - west
     - 455 ps
     - 427 ps

In ``shift`` every port has 50% of the 10 ns period outside.

The partition's budgets follow from the top floorplan. Its ``rf_`` pins meet the top pins through the 4 um buffer strip, so the partition sees the top's 590 ps plus that strip, which we budget at 20 ps. Its north pins face the register slice, at most 60 um away. The slice's clock to output (about 70 ps at SS, est.), 60 um of wire and one buffer (about 30 ps, est.) and 30 ps of clock offset between the levels come to about 130 ps. We give that side half the usable cycle, so both ends keep over 250 ps of slack. The notification path reaches the north pins from a retiming flop up to about 600 um away (one of the two stages over the 1.04 mm from the west pins to the farthest partition's pins), about 300 ps (est.), also inside 455 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - partition port group
     - edge
     - outside, in and out
     - left inside
   * - ``rf_``
     - south
     - 610 ps
     - 272 ps
   * - ``save_``, ``restore_``, ``cmd_``, ``done_``, ``vmem_``, ``table_error``, ``core_rst_n``
     - north
     - 455 ps
     - 427 ps

The 272 ps left for the ``rf_`` inputs covers a pin buffer and the flop's setup, about 60 ps (est.), and the 30 ps spread of the port registers around their mean. The partition's limits are not locked, so the flow's partition constraints carry these figures.

Clocking
========

``core_clk`` enters at the centre of the top's north edge and runs as a trunk along the north band to each partition's clock pin at the centre of its north edge. ``ring_clk`` enters at the west edge and reaches only the ring side of the ring node. SRAM clock pins hang on the register tree, not on a separate macro tree.

Port budgets count from the mean arrival, so insertion delay cancels from the nominal budget, and skew among the port registers and an offset between the levels eat it. Insertion still costs under OCV. The input delays count from a reference register near the mean, which setup takes 5% late, while it takes the capture register 5% early, and the two share only the root. Each input window therefore loses about 10% of the level's insertion at SS, and hold at FF loses the same share on the other side. The budget at the partition boundary is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - budget at SS
   * - partition insertion, clock pin to registers
     - 150 ps target
   * - partition port registers about their own mean
     - within 30 ps
   * - top's delivery of each partition's clock pin
     - 150 ps ahead of the mean arrival at the top's own registers
   * - offset between the partitions' mean arrival and the top's
     - within 30 ps
   * - hold margin left inside the partition for flat timing
     - 6 ps

The 6 ps hold margin is kept because flat timing can read hold inside a block a few ps worse than the block's own run. At FF the trunk and the partition tree shrink by similar factors, and flat timing across both levels at both corners shows the result. The paths between the register slices and the partitions have only a flop and 60 um of wire, so at FF with the two 30 ps terms above their hold may need buffers, which the top's hold repair adds.

Top clock distribution
----------------------

The clock pin sits at the centre of the north edge, above the middle of the band. A root buffer under the pin drives two things. One is a branch of its own to the four partition clock pins, at the centres of the partitions' north edges. The other is a head buffer and the trunk, a binary tree along the middle of the band in three levels that ends at the centres of the eight tile columns, each 132 um wide. The trunk's first level spans 264 um with two repeaters, the second 132 um with one, the third 66 um, so every path from the centre is 462 um long and passes six BUFx16f stages. The wires run on M6, with M7 for the jogs. Each column's node drives the tile's loads (taps for ungated registers, clock gates and SRAM clock pins) through group buffers, and the loads below the band's floor hang on the second level through a driver at the partitions' edge.

The levels and their delays at SS, from the routed top (context_engine_final_5):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - delay
     - time
   * - port, root and head buffers
     - 68 ps
     - 68 ps
   * - centre node and six trunk stages, 462 um
     - 351 ps
     - 419 ps
   * - column node to a load's clock pin
     - 60 to 110 ps
     - about 480 ps
   * - tree below the load, median
     - 93 ps
     - about 575 ps
   * - tree below the clock gates whose registers spread 270 to 400 um
     - 170 to 220 ps
     - about 700 ps

The trunk takes about 68 ps per 100 um at SS, most of it the BUFx16f's own delay into 24 to 44 fF. Every load is padded to the latest, so the register mean that the top reaches is set by the deep clock gates at the trunk's far end, 712 ps at SS (context_engine_final_3), and each partition's clock pin is brought to that mean less the partition's insertion, about 515 ps. Under the 5% OCV that mean costs each input window about 71 ps at SS. Shorter distributions were tried and are recorded with their figures in the run records (top clock insertion). The present structure cannot go much below 600 ps, because its median load already comes at about 575 ps, and a shorter top needs the deep clock gates copied per region with their enables registered near each copy, which is an RTL change.

Power grid and IR drop
======================

The static drop limit of 3% per rail is shared out because the drops of the levels add along the path from the M9 feed points down to the partition's rails. The partition takes 1% and the top 2%. The top's share is the larger because its mesh carries the current of all four partitions as well as its own, while the partition's straps span only 222 x 89 um.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - grid
     - static drop limit
   * - partition
     - M1 and M2 rails, M5 and M6 straps, power pins on M6
     - 1%
   * - top
     - the same in its own rows, M7 straps over everything joining the partitions' M6 pins, an M8 and M9 mesh fed at M9 points on a 50 um pitch for each rail
     - 2%

The rails follow the rows, so the rows are cut around every macro and partition, with a 2 um halo, before the grid is built. Rails drawn first would run across the macros on M1 and M2 and short to their obstructions.

For the IR analysis the SRAMs draw 3.0 mW per ``fakeram7_64x256`` (12 mW per partition), 2.5 mW per ``fakeram_256x128`` and 1.5 mW for the ``fakeram7_128x64``, 59.5 mW in all. The logic power comes from the activity of the ``workload`` run and is to be measured.

Layers and cells
================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signal routing
     - power
   * - partition
     - M1 to M6
     - M1, M2 rails, M5, M6 straps
   * - top
     - M1 to M7
     - M7 straps, M8 and M9 mesh

Flops and the clock tree use LVT. SLVT goes on critical paths, at most 32% of the cells. RVT is used where slack allows.

Second stepping
===============

The base revision sends a staging bank to read-out only when it is full or holds the wave's last row. The second stepping starts read-out once 16 rows are written, so the first trap buffer write comes after 16 staged rows instead of 64. Because a bank's macros are single port, read-out and fill then share them. A read-out that has lost two cycles to writes stalls save issue for one cycle, which adds one term to the save-issue decision. Both revisions are delivered. The change is applied as an ECO to the partition master and so reaches all four instances, with macros, pins, grid, clock tree and top frozen. It adds at most 150 cells and moves at most 2% of the partition's placed cells, and new flops join existing clock leaves and scan chains. The base layout keeps at least 40 ps of setup slack on the decision path, density below 60% around the sequencer and staging control, spare clock-leaf fanout there, and scan chains that can take a flop near the sequencer. The read-out rule, the stall, the save time and the verification of the second stepping are specified in its own document, Second stepping.
