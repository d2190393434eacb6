================================
Context save engine: interface
================================

The top ``context_engine`` connects to the four SIMD register files on its south edge, to the memory channel on its north edge, to the LDS on its east edge, and to the trap source, the notifications, the SGPR and state ports and the register ring on its west edge. Each partition ``simd_slice`` sees one SIMD's register file on its south edge and the top on its north edge. This document gives every port and its cycle behaviour, fully enough to write the testbench from it. Structure and operation are in the specification.

Conventions
===========

- Cycle n is the ``core_clk`` period that starts at rising edge n. A signal in cycle n is driven after edge n and sampled at edge n+1. Ring ports count ``ring_clk`` cycles in the same way.
- Every port is flopped on the engine side, with nothing but a buffer between the pin and its flop.
- A valid/ready pair transfers in a cycle in which both are high. Once the sender raises valid it holds valid and the payload unchanged until the transfer, and it never waits for ready before raising valid. Ready may change in any cycle.
- ``trap_done_valid``, ``done_valid``, ``restore_credit``, ``table_error_clear`` and ``mem_wr_done`` have no ready and are one-cycle pulses. Inputs without a ready are taken in the cycle they are valid.
- ``TAG_WIDTH`` is clog2(``RETURN_TABLE_DEPTH``), 6 for the planned depth of 64.
- A field value outside its stated range breaks a sender rule, and the engine's behaviour is then not defined.

Ports of context_engine
=======================

Clocks, resets and scan
-----------------------

=============  ===  =====  ========  =====================================================
port           dir  width  clock     meaning
=============  ===  =====  ========  =====================================================
core_clk       in   1                core clock, 909 ps in func, 10 ns in shift
core_rst_n     in   1      core_clk  reset of the core domain, active low, synchronous
ring_clk       in   1                ring clock, 10 ns, asynchronous to core_clk
ring_rst_n     in   1      ring_clk  reset of the ring side of the ring node, active low, synchronous
engine_ready   out  1      core_clk  high once every core-domain unit has left reset
scan_en        in   1                scan shift enable, held at 0 in func
scan_in        in   17     see note  chain inputs
scan_out       out  17     see note  chain outputs, tied low in RTL
=============  ===  =====  ========  =====================================================

Chain 4i + j (i = partition 0 to 3, j = 0 to 3) is on ``core_clk`` and will hold a top segment followed by chain j of partition i. Chain 16 is on ``ring_clk``. In RTL ``scan_in[4i+j]`` goes to partition i's ``scan_in[j]`` and its ``scan_out[j]`` comes back on ``scan_out[4i+j]``.

Register file, one set per SIMD
-------------------------------

The ports of SIMD s carry the prefix ``rf0_`` to ``rf3_`` and are all on ``core_clk``. They pass straight through the top to partition s with buffers only, so they behave exactly as the partition's ``rf_`` ports below.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
rfS_rd_valid      out  1      read request
rfS_rd_wave       out  4      wave of the read
rfS_rd_vgpr       out  8      VGPR of the read
rfS_rd_beat       out  2      beat of the read (lanes 16 beat to 16 beat + 15)
rfS_rd_data       in   512    read data, two cycles after the request, in bus quarter order
rfS_rd_busy       in   1      the read port is taken two cycles later
rfS_wr_valid      out  1      write request
rfS_wr_wave       out  4      wave of the write
rfS_wr_vgpr       out  8      VGPR of the write
rfS_wr_beat       out  2      beat of the write
rfS_wr_data       out  512    write data, in bus quarter order
rfS_wr_mask       out  16     write lane enables, in bus quarter order
rfS_wr_busy       in   1      the write port is taken two cycles later
rfS_wb_valid      in   1      a writeback lands two cycles later
rfS_wb_wave       in   4      wave of the writeback
rfS_wb_vgpr       in   8      VGPR of the writeback (all four beats)
================  ===  =====  ==============================================================

Trap ports
----------

All on ``core_clk``.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
trap_valid        in   1      command valid
trap_ready        out  1      the skid buffer can take a command
trap_restore      in   1      1 for restore, 0 for save
trap_simd         in   2      SIMD of the wave
trap_wave         in   4      wave slot
trap_lanes        in   7      lanes the wave was launched with, 1 to 64
trap_base         in   48     byte address of the trap buffer, low 6 bits ignored
trap_vgpr_count   in   9      VGPRs, 0 to 256
trap_sgpr_count   in   8      SGPRs, 0 to 128 (above 128: 128 are moved and the trap reports an error)
trap_lds_base     in   16     LDS byte address, 64-byte aligned
trap_lds_size     in   17     LDS bytes, a multiple of 64, 0 to 65,536, base + size at most 65,536
trap_done_valid   out  1      completion pulse
trap_done_simd    out  2      SIMD of the completed trap
trap_done_wave    out  4      wave of the completed trap
trap_done_error   out  1      the trap completed with an error
================  ===  =====  ==============================================================

Vector memory notifications
---------------------------

All on ``core_clk``.

==================  ===  =========  ============================================================
port                dir  width      meaning
==================  ===  =========  ============================================================
vmem_issue_valid    in   1          a vector load was issued
vmem_issue_simd     in   2          its SIMD
vmem_issue_tag      in   TAG_WIDTH  its tag, 0 to RETURN_TABLE_DEPTH - 1, per SIMD
vmem_issue_wave     in   4          its wave
vmem_issue_vgpr     in   8          its first destination VGPR
vmem_issue_count    in   2          destination VGPRs less one (1 to 4 VGPRs)
vmem_return_valid   in   1          the load of that tag has announced its last write
vmem_return_simd    in   2          its SIMD
vmem_return_tag     in   TAG_WIDTH  its tag
==================  ===  =========  ============================================================

SGPR, state and LDS
-------------------

All on ``core_clk``.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
sgpr_rd_valid     out  1      SGPR pair read request
sgpr_rd_ready     in   1      request taken
sgpr_rd_simd      out  2      SIMD
sgpr_rd_wave      out  4      wave
sgpr_rd_index     out  7      pair i (SGPRs 2i and 2i + 1)
sgpr_rsp_valid    in   1      read response, in request order
sgpr_rsp_data     in   64     the pair
sgpr_wr_valid     out  1      SGPR pair write request
sgpr_wr_ready     in   1      write taken
sgpr_wr_simd      out  2      SIMD
sgpr_wr_wave      out  4      wave
sgpr_wr_index     out  7      pair i
sgpr_wr_data      out  64     the pair
state_rd_valid    out  1      state read request
state_rd_ready    in   1      request taken
state_rd_simd     out  2      SIMD
state_rd_wave     out  4      wave
state_rd_index    out  3      0 PC, 1 EXEC, 2 MODE, 3 STATUS, 4 to 7 further state
state_rsp_valid   in   1      read response, in request order
state_rsp_data    in   64     the entry
state_wr_valid    out  1      state write request
state_wr_ready    in   1      write taken
state_wr_simd     out  2      SIMD
state_wr_wave     out  4      wave
state_wr_index    out  3      entry
state_wr_data     out  64     the entry
lds_rd_valid      out  1      LDS read request, 32 bytes
lds_rd_ready      in   1      request taken
lds_rd_addr       out  16     byte address, 32-byte aligned
lds_rsp_valid     in   1      read response, in request order
lds_rsp_data      in   256    32 bytes, byte j in bits 8j + 7 to 8j
lds_wr_valid      out  1      LDS write request, 32 bytes
lds_wr_ready      in   1      write taken
lds_wr_addr       out  16     byte address, 32-byte aligned
lds_wr_data       out  256    32 bytes, byte j in bits 8j + 7 to 8j
================  ===  =====  ==============================================================

Memory channel
--------------

All on ``core_clk``.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
mem_wr_valid      out  1      write beat valid
mem_wr_ready      in   1      write beat taken
mem_wr_addr       out  48     byte address, low 6 bits zero
mem_wr_data       out  512    64 bytes, byte i in bits 8i + 7 to 8i
mem_wr_be         out  64     bit i enables byte i
mem_wr_done       in   1      one beat taken on mem_wr has completed, no ready
mem_rd_valid      out  1      read request valid, one 64-byte beat
mem_rd_ready      in   1      read request taken
mem_rd_addr       out  48     byte address, low 6 bits zero
mem_rd_id         out  3      stream: 0 to 3 partitions, 4 collector, 5 LDS
mem_rsp_valid     in   1      read return valid
mem_rsp_ready     out  1      read return taken
mem_rsp_id        in   3      stream of the return
mem_rsp_data      in   512    64 bytes, byte i in bits 8i + 7 to 8i
================  ===  =====  ==============================================================

Ring ports
----------

================  ===  =====  ========  ======================================================
port              dir  width  clock     meaning
================  ===  =====  ========  ======================================================
ring_in_valid     in   1      ring_clk  packet valid
ring_in_write     in   1      ring_clk  1 for a write
ring_in_addr      in   16     ring_clk  bits 15:8 node id, bits 7:0 register index
ring_in_data      in   32     ring_clk  write data
ring_out_valid    out  1      ring_clk  packet valid
ring_out_write    out  1      ring_clk  write flag
ring_out_addr     out  16     ring_clk  address
ring_out_data     out  32     ring_clk  data
ring_node_id      in   8                static node id
================  ===  =====  ========  ======================================================

Ports of simd_slice
===================

Every port is on ``core_clk``. The ``rf_`` ports are those of the top listed above without the SIMD number, and are not repeated here.

==================  ===  =========  ==========================================================
port                dir  width      meaning
==================  ===  =========  ==========================================================
core_clk            in   1          clock, driven by the top's tree
core_rst_n          in   1          synchronous reset from a top distribution flop, active low
scan_en             in   1          scan shift enable
scan_in             in   4          chain inputs
scan_out            out  4          chain outputs, tied low in RTL
cmd_valid           in   1          command valid
cmd_ready           out  1          partition idle and out of reset
cmd_restore         in   1          1 for restore, 0 for save
cmd_wave            in   4          wave
cmd_vgpr_count      in   9          VGPRs, 0 to 256
cmd_lanes           in   7          lanes, 1 to 64
done_valid          out  1          command finished
done_wave           out  4          its wave
vmem_issue_valid    in   1          issue for this SIMD
vmem_issue_tag      in   TAG_WIDTH  tag
vmem_issue_wave     in   4          wave
vmem_issue_vgpr     in   8          first VGPR
vmem_issue_count    in   2          VGPRs less one
vmem_return_valid   in   1          return for this SIMD
vmem_return_tag     in   TAG_WIDTH  tag
table_error         out  1          sticky tag error
table_error_clear   in   1          clear pulse for table_error
save_valid          out  1          save word valid
save_ready          in   1          save word taken
save_data           out  256        save word
save_last           out  1          last word of the save
restore_valid       in   1          restore word valid
restore_ready       out  1          restore word taken
restore_data        in   256        restore word
restore_credit      out  1          one staging row written to the register file
==================  ===  =========  ==========================================================

Register file port
==================

Read
----

``rf_rd_valid`` in cycle n reads (``rf_rd_wave``, ``rf_rd_vgpr``, ``rf_rd_beat``), and ``rf_rd_data`` carries that beat in cycle n+2 and in no other cycle. The read returns every write that landed in a cycle before n.

``rf_rd_busy`` in cycle n means the read port is taken in cycle n+2. The engine keeps ``rf_rd_valid`` low in cycle n+2.

A save reads the beats of VGPRs 0 to ``vgpr_count`` - 1 of its wave in the order (0, 0), (0, 1), ... (``vgpr_count`` - 1, 3), each exactly once and whatever the wave's lane count.

The first read of a save is on ``rf_rd_valid`` five cycles after its command leaves the trap skid buffer (see Trap command and completion), which is six cycles after its acceptance on an idle engine, unless one of the conditions below holds it. Once a save has put its first read on ``rf_rd_valid``, the read of its next beat is on ``rf_rd_valid`` in every cycle n unless one of these holds it:

- ``rf_rd_busy`` was high in cycle n-2.
- A writeback to that VGPR of the wave was announced in cycle n-2.
- A return table entry of the wave covers the VGPR. An entry cleared by a ``vmem_return`` at the top pins in cycle t may hold the read up to cycle t+5.
- The staging bank of that row (rows 64k to 64k+63 use bank k mod 2) still holds rows of the save that have not been read out.

Writeback announcement
----------------------

``rf_wb_valid`` with ``rf_wb_wave`` and ``rf_wb_vgpr`` in cycle n announces a write-port writeback (VALU or memory return) to all four beats of that VGPR, landing in cycle n+2. A read of any beat of that VGPR in cycle n+2 collides with it. The engine never issues such a read (the reference register file model flags it as an error). Reads in cycle n+3 and later return the new value.

Write
-----

``rf_wr_valid`` in cycle n writes ``rf_wr_data`` under ``rf_wr_mask`` to (``rf_wr_wave``, ``rf_wr_vgpr``, ``rf_wr_beat``). ``rf_wr_busy`` in cycle n forbids ``rf_wr_valid`` in cycle n+2.

A restore writes the rows of its wave in the save order, each exactly once. Every row is written, even one whose mask is all zero. The mask enables lane l of the wave when l < ``lanes``, whatever the wave's EXEC.

Lane order on the bus
---------------------

Beat b of VGPR v holds lanes 16b to 16b + 15, 32 bits each. Lane quarter q (lanes 16b + 4q to 16b + 4q + 3) sits in bus quarter p = (q + v + b) mod 4, for read data, write data and write mask alike. For k = 0 to 3:

- ``rf_rd_data[128p + 32k + 31 : 128p + 32k]`` and ``rf_wr_data[128p + 32k + 31 : 128p + 32k]`` carry lane 16b + 4q + k,
- ``rf_wr_mask[4p + k]`` enables lane 16b + 4q + k.

For example, beat 2 of VGPR 1 carries lane 32 in ``rf_rd_data[415:384]`` and its enable in ``rf_wr_mask[12]``.

Return notifications
====================

A ``vmem_issue`` at the top pins passes the west input flop and one retiming flop and reaches the partition of ``vmem_issue_simd``, which flops it at its pins and writes the table entry of ``vmem_issue_tag``: {valid, wave, vgpr, count}. The entry covers VGPRs ``vgpr`` to ``vgpr`` + ``count``, since the count field holds the number of VGPRs less one. A ``vmem_return`` takes the same path and clears the entry of its tag. While a valid entry of a wave covers a VGPR, no beat of that VGPR is read for a save.

- A return to a tag that is not valid is ignored.
- An issue to a tag that is valid, or to a tag of ``RETURN_TABLE_DEPTH`` or more, sets the partition's sticky ``table_error`` and leaves the table unchanged.
- ``table_error`` is reported in ``trap_done_error`` of every trap of that SIMD that completes while it is set, and in bits 19:16 of the ring STATUS register. Writing 1 to its bit of ERROR_CLEAR (the top pulses ``table_error_clear``) or a core reset clears it.
- The trap command reaches a partition through one flop more than the notifications, so every notification at the pins up to and including the cycle of a trap's acceptance is in the table before that save starts.

Latency. Let a ``vmem_return`` arrive at the top pins in cycle t and clear the last entry that covers the VGPR at the save pointer. If nothing else holds the save back (no writeback or read busy announced for the read's cycle, room in the bank), the read of that beat appears on the partition's ``rf_rd_valid`` no later than cycle t+6. The plan has it in t+5 (west flop, retiming flop, partition input flop, table clear, decision and ``rf_rd`` flop). The testbench asserts the limit.

Trap command and completion
===========================

A command is accepted in a cycle with ``trap_valid`` and ``trap_ready`` high, into a two-entry skid buffer. Commands leave the buffer in order. A command leaves in the first cycle after its acceptance in which it is at the head and no earlier trap of its SIMD is in flight. A trap is out of flight in the cycle of its ``trap_done_valid``, and a save stays in flight until memory has reported its beats complete. A command for a busy SIMD therefore waits, and so does every command behind it. ``trap_ready`` is low while both entries are full and in reset, and it rises in the cycle after a command leaves a full buffer.

The collector and the LDS staging each serve one trap at a time, in order of acceptance. Every trap moves the state record (eight state entries), ceil(min(``trap_sgpr_count``, 128) / 2) SGPR pairs, ``trap_vgpr_count`` VGPRs and ``trap_lds_size`` bytes of LDS. A count of zero moves nothing of that kind.

``trap_done_valid`` pulses once for every accepted trap, with ``trap_done_simd``, ``trap_done_wave`` and ``trap_done_error``.

Between pulses, ``trap_done_simd``, ``trap_done_wave`` and ``trap_done_error`` hold the values of the last pulse. From a core reset until the first completion after it they are 0.

- A save completes once every beat of its streams has been accepted on ``mem_wr`` and every beat accepted up to and including its last one has been reported on ``mem_wr_done`` (see Write completion). A restore issued after its ``trap_done_valid`` therefore reads the saved data.
- A restore completes once every register file row, SGPR pair, state entry and LDS word of the trap has been written on its port. Its ``trap_done_valid`` is high four cycles after the last write taken on ``rfS_wr``, ``sgpr_wr`` or ``state_wr`` and five cycles after the last one taken on ``lds_wr``, whichever is later, or later still when another trap's completion takes that cycle.
- At most one completion is signalled per cycle.
- Completions of one SIMD come in order of acceptance. The order across SIMDs is free.
- ``trap_done_error`` is 1 when ``trap_sgpr_count`` was above 128 or when the SIMD's ``table_error`` is set at completion.

Memory write channel
====================

A save sends six streams: partitions 0 to 3, the collector (state record, then SGPR pairs) and the LDS. Every beat holds two 256-bit words of one stream, the earlier word in bits 255:0. Within a stream the addresses ascend and each is written once per trap. The order of beats across streams and across traps is free. The arbiter grants round robin.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - stream
     - beat addresses, from ``trap_base``
     - contents and byte enables
   * - partition s
     - 1024 + 64 (4v + b), v = 0 to ``vgpr_count`` - 1, b = 0 to 3
     - lane 16b + m at bytes 4m to 4m + 3 (m = 0 to 15), all bytes enabled
   * - collector
     - 0, then 64 + 64j, j = 0 to ceil(P / 8) - 1 with P pairs
     - state entry i at bytes 8i to 8i + 7. Pair k in beat floor(k / 8) at bytes 8 (k mod 8) to 8 (k mod 8) + 7, SGPR 2k in the low four. Only the pairs present are enabled.
   * - LDS
     - 1024 + 256 ``vgpr_count`` + 64j, j = 0 to ``lds_size`` / 64 - 1
     - LDS byte ``lds_base`` + 64j + i at byte i, all bytes enabled

The 64 bits of a state entry or an SGPR pair are moved unchanged, so ``sgpr_rsp_data[31:0]`` (SGPR 2i) lands in the low half of the pair.

Write completion
----------------

A beat taken on ``mem_wr`` has completed once its data is returned by every read of that address issued from then on, by any requester. The memory side reports each completion with a one-cycle pulse on ``mem_wr_done``, which has no ready, under sender rule S13.

The engine counts the beats taken and the pulses, modulo 2^16.

- When the last beat of one of a save's streams is taken, the save's target becomes the number of beats taken up to and including that beat. The stream that finishes last sets the final target.
- The save completes once the pulses counted have reached its target and its other parts have finished. Since pulses come in order, this covers exactly the save's own beats, and also waits for beats of other saves that were taken before its last one.
- A pulse in cycle n counts only if a beat taken before cycle n is still waiting for its pulse. Otherwise it is a sender error and is ignored, so the count never runs ahead of the beats taken. This also drops any pulse sent before ``engine_ready`` rises.
- A restore waits for no pulse.

When a pulse in cycle n completes the last beat that a save waits for, and the save's other parts have finished, ``trap_done_valid`` for it is high in cycle n+4, or later when another trap's completion takes that cycle.

Memory read channel
===================

A restore reads the same beats as the save would write, one request per beat. ``mem_rd_id`` names the stream (0 to 3 partitions, 4 collector, 5 LDS), and the requests of one id ascend in address.

- Every request gets exactly one return. Returns of one id come back in request order, and ids may interleave.
- A return transfers when ``mem_rsp_valid`` and ``mem_rsp_ready`` are high. The distributor splits each beat into two words (low first) on a shared 256-bit bus and holds ``mem_rsp_ready`` low while the second word goes out, so at most one beat is taken every two cycles. Once ``engine_ready`` is high, ``mem_rsp_ready`` is low with a return waiting only in the cycle right after a transfer.
- Reads are issued only against a credit for room at the destination. A partition's credits start at 64 (one staging bank) for each restore and come back as ``restore_credit``, so the requests of id s exceed the rows already written to register file s by at most 64.
- The collector has one credit, so a request of id 4 is issued only after the return of the previous one has been taken and its entries written, and at most one request of id 4 is waiting for its return.
- From the last SGPR beat only the pairs present are written. The rest of the beat is dropped.

SGPR, state and LDS ports
=========================

All three follow one scheme. A read request transfers on valid and ready. Each request gets exactly one response, in request order, at least one cycle after the request and with any latency. Responses have no ready, because the engine issues a request only when it has room for the response. A write transfers on valid and ready.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - save reads
     - restore writes
   * - SGPR
     - pairs 0 to P - 1 of (simd, wave), P = ceil(min(``sgpr_count``, 128) / 2)
     - the same pairs, with the data from the trap buffer
   * - state
     - entries 0 to 7 of (simd, wave)
     - entries 0 to 7
   * - LDS
     - ``lds_base`` + 32k for k = 0 to ``lds_size`` / 32 - 1
     - the same addresses

Each item is read or written once per trap. The order of requests within a port is free, and the testbench answers by index or address.

Partition command and streams
=============================

These ports link the top and a partition and are not driven by the testbench. They are specified for the two levels' RTL.

- ``cmd_valid`` and ``cmd_ready`` form a registered handshake, one command at a time. ``cmd_ready`` is high only while the partition is idle and out of reset. After a transfer in cycle n it is low from cycle n+1 until ``done_valid`` has been sent.
- ``save_*`` carries the words in the order VGPR 0 beat 0 low, high, beat 1 low, high, and so on to VGPR ``vgpr_count`` - 1 beat 3 high, which has ``save_last``. The low word holds lanes 16b to 16b + 7 of the beat, in lane order.
- ``restore_*`` carries the same word order. ``restore_ready`` is low unless a restore command is active. The top sends at most 64 rows of a restore ahead of the ``restore_credit`` pulses, so every word finds room in staging, and once ``restore_ready`` has risen for a restore it stays high until the restore's last row is written.
- ``restore_credit`` pulses once for every row written to the register file, 4 x ``vgpr_count`` pulses in a restore.
- ``done_valid`` with ``done_wave`` pulses for a save two cycles after the cycle in which the word with ``save_last`` transfers, since the acceptance is registered first, and for a restore in the cycle after the last ``rf_wr_valid``. A count of zero gives ``done_valid`` without traffic.
- ``table_error`` is a level. ``table_error_clear`` is a one-cycle pulse from the ring node.

Register ring
=============

Packets
-------

A packet is valid, write, addr[15:0] and data[31:0]. addr[15:8] is a node id and addr[7:0] a register index. The node takes a packet on ``ring_in_*`` in every ``ring_clk`` cycle in which ``ring_in_valid`` is high and has no ready.

- A packet whose addr[15:8] differs from ``ring_node_id`` is forwarded unchanged on ``ring_out_*`` two ``ring_clk`` cycles later (an input flop and an output flop).
- A packet with addr[15:8] equal to ``ring_node_id`` is an access. It is consumed and answered by one response packet with the same write flag and address. Its data is the read data for a read, the written data for a write, or the error code ``32'hDEAD_C0DE``. The response goes out on ``ring_out_*`` in the first cycle, once it is ready, in which no packet is being forwarded.
- Indices below 0x10 are ring-side registers, answered within the ring domain. Indices from 0x10 are core-side and answered through the handshake to ``core_clk``.

Registers
---------

=====  ============  ====  ====  ======================================================================
index  name          side  type  contents
=====  ============  ====  ====  ======================================================================
0x00   NODE_ID       ring  RO    {16'h0000, 8'h01, ``ring_node_id``}
0x01   SCRATCH       ring  RW    32 bits, 0 after a ring reset
0x10   STATUS        core  RO    bit 0 ``engine_ready``, bits 7:4 partition busy of SIMD 3 to 0, bit 8 collector busy, bit 9 LDS staging busy, bits 19:16 ``table_error`` of SIMD 3 to 0, other bits 0.
                                 Partition s is busy from the cycle after its command leaves the trap skid buffer up to and including the cycle after the partition's ``done_valid``.
                                 The collector and the LDS staging are busy from their start until their part of the trap is finished, that is until the write arbiter has taken a save's last word or their port has taken a restore's last write. The LDS staging's bit passes a relay flop and falls one cycle later.
0x11   ERROR_CLEAR   core  W1C   writing 1 to bit i clears SIMD i's ``table_error``, reads 0
0x12   TRAP_COUNT    core  RO    traps completed since core reset, wraps at 32 bits
other                ring  RO    indices 0x02 to 0x0F read 0 and ignore writes
other                core  RO    indices 0x13 to 0xFF read 0 and ignore writes
=====  ============  ====  ====  ======================================================================

A core-side register is sampled in some cycle between the access's request and its acknowledge. A completion or an error in the same cycle may or may not be counted in that read.

Handshake
---------

A core-side access raises a four-phase handshake. The ring side holds address, write flag and data in its own flops while the request is high. The core side sees the request through a ``synchronizer``, performs the read or write, puts the result in a holding register and raises the acknowledge. The ring side sees the acknowledge through a ``synchronizer``, sends the response and drops the request. The core side then drops the acknowledge, and the ring side takes no new core-side access until it has seen the acknowledge low.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. While a domain is in reset every ready and valid output of that domain is low.

Core reset
----------

The engine retimes ``core_rst_n`` through two flops and a distribution flop, so ``trap_ready``, ``engine_ready``, ``trap_done_valid``, ``rfS_rd_valid``, ``rfS_wr_valid``, ``sgpr_*_valid``, ``state_*_valid``, ``lds_*_valid``, ``mem_wr_valid``, ``mem_rd_valid`` and ``mem_rsp_ready`` follow it late. For ``core_rst_n`` falling in cycle n they may still be active in cycles n to n+3 (``engine_ready`` to n+2), and they are low from n+4 until ``engine_ready`` rises. ``engine_ready`` rises in the cycle after every unit has left reset, which is cycle r+4 for a release in cycle r (the first cycle with ``core_rst_n`` high). Sender rule S12 gives the shortest core reset. A trap presented in the first cycle after the reset ends waits for ``trap_ready``. The senders of inputs without a ready (``vmem_*``, ``rfS_wb_*``, ``rfS_rd_busy``, ``rfS_wr_busy``, ``mem_wr_done``, ``mem_rsp_*``, ``sgpr_rsp_*``, ``state_rsp_*``, ``lds_rsp_*``) send nothing while ``engine_ready`` is low, and the engine ignores those inputs until it rises.

The compute unit, its register files and its side of the memory channel are reset with the core domain, so they present nothing to the engine and take nothing from it in cycles n to n+3. No load, trap, register file access, memory read or write, or SGPR, state or LDS request is outstanding across a core reset, and no response or ``mem_wr_done`` for a transfer made before it is delivered after it. The core reset clears the engine's counts of beats taken and completed.

Ring traffic keeps flowing during a core reset. Ring-side registers answer as usual. A core-side access whose request the core side accepts in reset is answered with ``32'hDEAD_C0DE``, and a write then has no effect. The core side clears its acknowledge and holding register only while the synchronized request is low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - core reset asserted while the access is
     - outcome
   * - waiting for the core side to see the request
     - answered with ``32'hDEAD_C0DE`` when the core side accepts the request in reset (below)
   * - acknowledged, result in the holding register
     - acknowledge and holding register are kept while the request is high, so the response carries the result taken before the reset (a write was performed)
   * - past the acknowledge, request dropped on the ring side
     - the response has already been sent, and the core side drops the acknowledge once the synchronized request is low
   * - idle, between accesses
     - the next core-side access is answered with ``32'hDEAD_C0DE`` when the core side accepts its request in reset (below)

In every phase exactly one response leaves the node for the access. The outcome is decided where the core side accepts the request, two or three ``core_clk`` cycles after the request rises at the end of ring cycle m+2, for an access on ``ring_in`` in ring cycle m. It is ``32'hDEAD_C0DE`` when ``core_rst_n`` was low three core cycles before that accept. So an access made in the last three ring cycles of a core reset may get either outcome, and one made after the reset ends is answered normally. In STATUS read right after a core reset, ``engine_ready`` may still be 0.

Ring reset
----------

While ``ring_rst_n`` is low, ``ring_out_valid`` is low, packets on ``ring_in_*`` are dropped, SCRATCH returns to 0, and an access in progress gets no response. A core-side write that the core side had already performed stays performed. The ring side's request falls, and the core side drops its acknowledge a few ``core_clk`` cycles later, well inside one ``ring_clk`` cycle, so an access in the first ``ring_clk`` cycle after the reset is served normally. Traps, streams and core-side registers are not affected.

Sender rules
============

The testbench asserts each of these on the traffic it drives.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - rule
     - statement
   * - S1
     - No ``rfS_wb_*`` to a wave that is restoring, from the cycle its restore trap is accepted to its ``trap_done_valid``.
   * - S2
     - A load's ``vmem_return`` is sent no earlier than the ``rfS_wb_*`` announcement of the load's last register write.
   * - S3
     - A wave's last ``vmem_issue`` and its last VALU or SALU write announcement come no later than the cycle in which its trap command is accepted.
   * - S4
     - ``vmem_issue_vgpr`` + ``vmem_issue_count`` is at most 255 (no wrap).
   * - S5
     - Tags stay below ``RETURN_TABLE_DEPTH`` and a tag is not issued again while its load is outstanding. The ``tag_error`` run breaks this rule on purpose and expects the error.
   * - S6
     - Inputs without a ready are sent only while ``engine_ready`` is high.
   * - S7
     - Trap fields stay in their ranges: ``trap_lanes`` 1 to 64, ``trap_vgpr_count`` 0 to 256, ``trap_lds_base`` 64-byte aligned, ``trap_lds_size`` a multiple of 64 with base + size at most 65,536.
   * - S8
     - A restore trap is sent only after the ``trap_done_valid`` of the save that wrote its trap buffer. The engine does not order its own reads after its writes on the memory channel. It relies on ``mem_wr_done`` for that.
   * - S9
     - Every read on the memory, SGPR, state and LDS ports gets exactly one response, in request order (for memory, for each id), at least one cycle after the request. No response to a request from before a core reset is sent after it.
   * - S10
     - A valid/ready sender holds valid and payload until the transfer.
   * - S11
     - The ring master has at most one access to a node outstanding until its response has come back, removes responses from the ring, and leaves the ring idle often enough for responses to go out.
   * - S12
     - ``core_rst_n`` is held low for at least four ``core_clk`` cycles. ``ring_rst_n`` is held low for at least one ``ring_clk`` cycle while ``core_clk`` runs.
   * - S13
     - ``mem_wr_done`` pulses once for every beat taken on ``mem_wr``, in the order the beats were taken, at most once a cycle and at the earliest in the cycle after the beat was taken. At most 65,535 beats are taken and not yet reported.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - writeback announced in cycle n and a save read of a beat of that VGPR that would be on the bus in cycle n+2
     - the read is not issued in n+2. It goes out in a later cycle and returns the written-back value.
   * - ``rfS_rd_busy`` in cycle n and a save read due in n+2
     - the read is not issued in n+2 and goes out in a later cycle. Writeback and busy for the same cycle likewise.
   * - restore write due in cycle n+2 and ``rfS_wr_busy`` in cycle n
     - the write waits and is issued in the first cycle that is not busy. Its ``restore_credit`` follows it. No row is dropped.
   * - issue and return of one tag of one SIMD in the same cycle
     - the return is applied first, so the issue is accepted and the entry is valid with the new issue. No error.
   * - issue to a tag that is still valid (reused tag)
     - ``table_error`` is set and the entry keeps the first issue. The second load's VGPRs are not protected, so their saved values are not defined. Every trap of that SIMD completes with ``trap_done_error`` until ERROR_CLEAR or a core reset.
   * - return to a tag that is not valid
     - ignored, no error
   * - ``mem_wr_done`` while every beat taken in earlier cycles has already been reported (a sender error)
     - ignored. It is not counted and does not complete a later beat.
   * - restore of a trap buffer issued in the cycle after its save's ``trap_done_valid``
     - every read returns the saved data, because every beat of the save had completed before the pulse
   * - two save streams with a beat ready at the arbiter
     - round robin. The order across streams is free and each beat carries one stream.
   * - restore returns for several ids back to back
     - one beat every two cycles at most, in any interleaving of ids
   * - restore words for a partition that has not yet taken its command
     - held by the distributor (``restore_ready`` low). The order is free.
   * - trap for a SIMD whose partition is busy
     - waits in the skid buffer, and the commands behind it wait too. ``trap_ready`` falls when both entries are full.
   * - several traps needing the collector or the LDS staging
     - served one at a time in order of acceptance. A trap completes only when its collector and LDS parts are done.
   * - two traps ready to complete in the same cycle
     - one pulse per cycle. The other follows in a later cycle. Order across SIMDs is free.
   * - ERROR_CLEAR write and a new tag error of that SIMD in the same cycle
     - the order is free. The bit may read 0 or 1 afterwards.
   * - ring access to a core-side register during a core reset, at each handshake phase
     - see the table under Core reset. Exactly one response, ``32'hDEAD_C0DE`` or the result taken before the reset.
   * - ring access in the first cycle after a ring reset
     - served normally
   * - packet to forward and a response ready in the same ``ring_clk`` cycle
     - the packet is forwarded. The response waits for the first free cycle.
