Top units and pipelines
=======================

The top's own logic sits in the north band, the west column and the east
column. It takes trap commands, starts each trap on its partition, the
collector and the LDS staging, merges six save streams onto the memory write
channel, and spreads restore returns back over the same six streams. Every
pin of the top is driven by or captured in a flop. Valid and ready ports use
a two-entry skid buffer, so an incoming ready reaches only the port's own
flops in the cycle it arrives.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - module
     - place
     - contents
   * - ``engine_trap_control``
     - west column
     - trap skid buffer, four trap records, collector and LDS order queues, write completion counts, completion
   * - ``engine_address``
     - north band, centre
     - one beat address per stream, restore read issue, credits, ``mem_rd`` port
   * - ``engine_write_arbiter``
     - north band, centre
     - one holding register per stream, round robin, ``mem_wr`` port
   * - ``engine_restore_distributor``
     - north band, centre
     - ``mem_rsp`` port, split into words on the shared restore bus
   * - ``engine_state_collector``
     - west column
     - ``sram_128x64``, ``sgpr_*`` and ``state_*`` ports
   * - ``engine_lds_staging``
     - east column
     - four ``sram_256x128`` as two banks, ``lds_*`` ports
   * - ``engine_slice_port``
     - north band, one above each partition
     - command register, save and restore skid buffers, pulse flops
   * - ``engine_read_queue``
     - inside the LDS staging
     - three-entry queue behind an SRAM read
   * - ``engine_trap_order``
     - inside trap control
     - four-entry queue of SIMD numbers

The streams are numbered the same way everywhere: 0 to 3 are the partitions,
4 the collector and 5 the LDS. The number is the ``mem_rd_id`` of a restore
read and the index of the stream at the arbiter and on the restore bus.

Trap control
------------

A command at the ``trap_*`` pins enters the skid buffer. Its head is accepted
when that SIMD has no trap in flight. Commands leave in order, so a command
for a busy SIMD holds back the ones behind it. On acceptance we write the
SIMD's trap record and the command registers, push the SIMD number onto the
collector order queue and, for a trap with LDS, onto the LDS order queue.
In the next cycle the command registers send the partition command to the
register slice and start the partition stream in address generation. Both
lie across the band from trap control, so they see flop outputs only.

Trap control does not look at the register slice before it accepts. A SIMD's
trap finishes only after its partition has sent ``done_valid``, and the
partition has taken the command from the slice before that, so the slice is
always empty when the next command for that SIMD arrives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - record field
     - source
   * - ``restore``, ``wave``
     - command
   * - ``base``
     - ``trap_base[47:6]``
   * - ``vgpr_count``
     - command
   * - ``pairs``
     - ceil(min(``trap_sgpr_count``, 128) / 2)
   * - ``lds_base``, ``lds_beats``
     - ``trap_lds_base[15:6]``, ``trap_lds_size[16:6]``
   * - ``sgpr_error``
     - ``trap_sgpr_count`` > 128

Each record also holds six flags: active, partition finished, partition
flushed, collector finished, LDS finished and beats done. A part that moves
nothing starts out finished (no VGPRs, no LDS). For a restore the partition
is flushed and the beats are done from the start.

- The partition is finished by its ``done_valid`` pulse.
- A save's partition stream is flushed when its last beat has been taken on
  ``mem_wr``.
- A save's collector or LDS part is finished when its last beat has been
  taken on ``mem_wr``. The unit itself goes idle once the arbiter has taken
  its last word, so it may start the next trap before that beat leaves. Save
  traps therefore wait in a second queue of each unit, in start order, for
  their last beat.
- A restore's collector or LDS part is finished by the unit's done pulse,
  which follows the last write taken at its port.
- A save's beats are done once memory has reported, on ``mem_wr_done``,
  every beat taken up to its last one.

The collector and the LDS staging each take the oldest trap of their order
queue once they are idle. The start is registered, and a start is never
issued in the cycle after another, because the unit's busy flag only rises
then.

A record with all flags set completes. ``trap_done_valid`` pulses in the
next cycle with the SIMD, the wave and the error, which is ``sgpr_error`` or
the partition's ``table_error`` at that time. When two records complete
together the lower SIMD goes first. The record is freed at the edge that
raises the pulse, so the next command for that SIMD can leave the skid
buffer in the cycle of the pulse.
``trap_count`` counts completions for the ring TRAP_COUNT register and wraps
at 32 bits.

The command reaches the partition's pins through the skid buffer, the
command register and the slice's command register, one flop more than the
notifications take through ``engine_notify``. Every notification at the
pins up to and including the trap's cycle is therefore written into the
return table no later than the edge at which the sequencer takes the
command, a cycle before its first save-issue decision.

Write completion
~~~~~~~~~~~~~~~~

Trap control keeps two 16-bit counts, of beats taken on ``mem_wr`` and of
``mem_wr_done`` pulses. Both are fed by one-cycle pulses from flops in the
write arbiter, so only two wires cross the band for them. Every record has
a 16-bit target and its beats done flag.

- When a last beat of one of a save's streams is reported, the target is
  loaded with the taken count that includes that beat. That is the
  counter's incremented value, since the arbiter reports the beat and its
  flush in the same cycle. The flag is cleared at the same edge.
- The flag is set once the completed count equals the target. Completions
  arrive one at a time and in order, so the completed count steps through
  every value and meets the target exactly. The flag is sticky, so the
  counts may wrap.
- A pulse is counted only while the two counts differ. The taken count in
  cycle c holds the beats taken up to cycle c-2, which is exactly the set
  that a pulse at the pins in cycle c-1 may complete, so a pulse with
  nothing outstanding is dropped.

Each step is one flop stage: pulse flop, counter, equality compare into the
flag, flag into the completion. From a ``mem_wr_done`` at the pins in cycle
n, ``trap_done_valid`` follows in cycle n+4.

Address generation
------------------

Every stream's beats are consecutive 64-byte blocks, so each stream keeps
one address counter in bits 47:6. It is loaded when the stream starts and
counts up on every beat the arbiter grants (save) or every read issued
(restore). A stream never saves and restores at the same time, so one
counter serves both. A partition stream starts from trap control's command
registers through one relay register beside address generation, two cycles
after acceptance. The collector stream starts from the collector's
registered start pulse, and the LDS stream from the LDS relay (see LDS
staging).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - stream
     - first beat (byte address)
     - beats
   * - partition
     - ``trap_base`` + 1,024
     - 4 x ``vgpr_count``
   * - collector
     - ``trap_base``
     - 1 + ceil(``pairs`` / 8)
   * - LDS
     - ``trap_base`` + 1,024 + 256 x ``vgpr_count``
     - ``trap_lds_size`` / 64

For a restore the stream's beat count is loaded as its number of reads to
issue. A stream may issue when reads remain and it holds a credit. One read
is issued per cycle, round robin over the eligible streams, into the
``mem_rd`` skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - stream
     - credits at start
     - returned
   * - partition
     - 64
     - one for every ``restore_credit`` pulse (one staging row written)
   * - LDS
     - 256
     - 128 when a bank's read-out has issued its last read
   * - collector
     - 1
     - one for every ``beat_free`` pulse (the input registers are free again)

A partition gets one bank's worth of credits, not two, because a staging
bank takes rows again only once it is empty (see the partition's restore
path). A partition's credits are reloaded at the start of every restore. The
partition must therefore send its last ``restore_credit`` no later than its
``done_valid``, or a late pulse would count against the next restore.

The collector's SRAM takes one 64-bit entry per cycle, so a beat needs eight
cycles to be written but arrives in two. The collector therefore takes a
beat into two 256-bit input registers and gets one credit, one beat. A
collector beat always finds room:

- A collector read is issued only while the credit is held, and issuing it
  clears the credit, so at most one collector beat is on its way.
- ``beat_free`` is a flop that pulses in the cycle after the beat's last
  entry has been written. In that cycle both input registers are free and
  the collector's ready is high. The credit is set one cycle later, so the
  next read, and the return that answers it, come after the registers are
  free.
- The ready stays high in the cycle after the low word is taken, so the high
  word is taken in the next cycle and the beat leaves the bus in two cycles.
- The credit is set again at every start. The pulse of a trap's last beat
  comes before the collector's done, so no pulse counts against the next
  trap.

A second beat in flight would need two more input registers (512 flops).
With one credit, each collector beat of a restore costs a full memory round
trip (see Restore time).

Write arbiter
-------------

Each save stream reaches the arbiter from a flop at its source, and each
stream's ready is a flop at the arbiter, so the long wires to the slice
ports, the west column and the east column run from flop to flop. Every
stream sends an even number of words, and a beat is always two consecutive
words of one stream. The collector pads a trap whose last word would start a
beat with one word that has no entries present.

Each stream has a holding register of one word. The arbiter decides one
cycle ahead which stream owns the channel in the next cycle (the slot).

- A word taken while the holding register is empty is held.
- The stream that owns the slot takes its next word and sends it with the
  held word in the same cycle, the held word in bits 255:0.
- A stream's ready is high when its holding register will be empty or the
  stream will own the slot.
- The slot goes round robin to the streams that hold a word and either took
  it in this cycle or offer its partner. It is given only when the
  ``mem_wr`` skid buffer will have its spare entry free in the next cycle.
  A slot whose partner does not arrive is lost, at most once per pause of
  the source.

With these rules one stream alone flows at one word per cycle, a beat every
second cycle, and two or more streams fill the channel at one beat per
cycle. The slot choice depends on ``mem_wr_ready`` through the skid buffer's
room, which is the only logic between that pin and a flop beyond the skid
buffer.

- Byte enables are set for whole 64-bit entries. Partition and LDS words
  are always full. A collector word carries a mask of the entries present,
  so the last SGPR beat enables only the pairs that exist.
- Bytes whose enable is low carry no defined value.

The skid buffer also carries each beat's stream and last flag. When the
channel takes a beat with the last flag, a flop of that stream pulses one
cycle later and tells trap control that the stream is flushed. Two more
flops pulse for every beat taken and for every ``mem_wr_done``, which is
flopped at the pin here, and trap control counts them.

Restore distributor
-------------------

``mem_rsp`` returns are captured in a main register with a spare behind it.
The main register sends its low word and then its high word on the shared
256-bit restore bus, each in a cycle in which its destination is ready.
``mem_rsp_ready`` is a flop. It is low in the cycle after every transfer and
while the spare is full. At most one beat is therefore taken every two
cycles, and with back-to-back returns the next beat is taken in the cycle
the current one sends its high word, so the bus carries a word every cycle.
The spare fills only when a destination stalls the bus.

The bus runs about 500 um to each side, so it is driven straight from
flops. The word on the bus is the low half of the main register, and the
high half moves down into it once the low word has been taken. The low half
loads a new beat when the bus is idle or holds a high word, and otherwise
the high half, so its data select follows the distributor's own flops. The
destinations' readies, which arrive from as far as the two columns, reach
only the clock gate enables and the control flops. Each stream
has its own valid flop, set from the id as the beat loads. A return with an
id above 5 sets no valid and is dropped.

The destinations are the four slice ports' restore skid buffers, the
collector and the LDS staging. The bus drives the same data to all six, with
a valid for each. Every destination's ready is a flop. Every read is issued
against room at its destination, so each destination takes both words of
a beat in consecutive cycles, the spare never fills, and ``mem_rsp_ready``
is low only in the cycle after a transfer.

Scalar and state collector
--------------------------

The collector moves entry e of a trap through row e of its ``sram_128x64``.
Entries 0 to 7 are the state record (index 0 PC, 1 EXEC, 2 MODE, 3 STATUS,
4 to 7 kept as read). Entry 8 + k is SGPR pair k. A trap has at most 72
entries. Rows 0 to 63 are the first half and rows 64 to 127 the second. A
half is read out once it is full or holds the trap's last entry, so the
read-out of the first half overlaps the filling of the second. The SRAM has
one port. Writes always take it and reads use the cycles without a write.

Save. The eight ``state_rd`` requests go out first. The ``sgpr_rd``
requests follow once the eight state responses are in, so the two response
ports never need the SRAM in the same cycle. Every request finds a free
row, because the trap fits in the SRAM. Responses are flopped at the pins
and written in the next cycle, in request order. The read-out reads four
entries into a 256-bit word and offers it to the arbiter with a mask of the
entries present. A word takes about six cycles, which is ample for at most
18 words. When the trap's last word would start a beat, one more word
follows with no entries present and carries the last flag.

Restore. A beat from the restore bus is taken at the bus rate, the low word
into one input register and the high word into the other in the next
cycle. Its eight entries are written in the eight cycles after the low word,
and an entry of the high word waits until that word is in. The ready toward
the bus is a flop. It is high while both registers are free and in the
cycle after a low word is taken, and low while entries of the beat remain to
be written. Once the last entry is written, ``beat_free`` returns the beat's
credit to address generation. Entries past the trap's last are dropped, and
so is a whole word that lies past it (the second word of a short last
beat). The read-out reads one entry at a time and pushes it
into the ``state_wr`` skid buffer (entries 0 to 7) or the ``sgpr_wr`` skid
buffer. A read is issued only when the target skid buffer has its spare
entry free and no push is under way, so the push a cycle later always
finds room. The collector is done when every entry has been pushed and both
write ports have drained.

LDS staging
-----------

Word i of a trap (32 bytes at LDS byte ``lds_base`` + 32i) sits in bank
i[8], row i[7:0]. Each bank is two ``sram_256x128`` side by side, bits
127:0 and 255:128. The banks work ping-pong in units of 256 words. A bank
is read out once it is full or holds the trap's last word.

Save. ``lds_rd`` requests go out in word order. A request may target a bank
only once that bank's previous read-out has issued its last read, so a
response never meets a read on the same macro. Responses are flopped at the
pins and written in the next cycle.

Restore. Words from the restore bus are always taken, flopped and written in
the next cycle. The ready toward the bus is a flop that is high from the
start of a restore until it is done. The LDS credits in address generation
keep them out of a bank that is still being read. When a bank's read-out
issues its last read, a pulse returns the bank's 128 beats of credit.

Read-out runs at one word per cycle into a three-entry queue. A read is
issued only while the queue's occupancy plus the read in flight is below
three, which does not depend on the cycle's output ready and still sustains
a word per cycle. The queue's first entry has two registers: one drives the
``lds_wr`` pins on a restore, and the other drives the LDS save stream on a
save. Only the register of the trap's direction loads. The two destinations
are 500 um apart, so neither register has to reach both. The restore is
done once the last word has been taken by ``lds_wr``.

The stream's ready is a flop at the arbiter, 500 um away, so it reaches only
the queue's load enables and its occupancy. An entry that loads while
another is stored behind it always takes that entry, and otherwise always
takes the SRAM word, so every data select follows the occupancy alone. A
transfer is recognized from the occupancy and a local copy of the
direction, not from the valid flops, which also drive the far end. The gate
that meets the ready then has no other input from the arbiter's side and is
placed beside the queue.

Trap control and the LDS staging are 900 um apart. The start pulse and its
fields (direction, LDS base, beats, trap base, VGPR count), busy and done
each pass one relay flop, so each crossing runs from flop to flop. The start
and its fields are relayed in the middle of the band, beside address
generation, which takes them as well, so the LDS stream and the unit start
in the same cycle, two cycles after trap control launches the trap and one
cycle later than without the relay. Busy and done are relayed beside trap
control. The busy flag that trap control sees is the relayed busy, or a
start still on its way to the unit, so trap control never launches a second
start before the first has arrived. A restore's done reaches trap control
one cycle later, which delays ``trap_done_valid`` of a restore with LDS by
one cycle. ``engine_ready`` passes a relay flop on its way from the west
edge, which makes the LDS staging count ``lds_rsp`` from two cycles after
``engine_ready`` rises. No LDS read can be outstanding that early.

The unit's restore ready reaches the distributor through a relay flop too.
It is a level, high from the start of a restore until the last word is
written, and words for the unit come only from reads issued after that
start, so a ready seen one cycle late loses no word.

Slice ports
-----------

Each partition has a register slice in the north band directly above its
pins. The save and restore streams pass through two-entry skid buffers. The
command passes through one register, which holds it until the partition's
``cmd_ready`` takes it. ``done_valid``, ``restore_credit``, ``table_error``
and ``table_error_clear`` pass through one flop each. The partition's
``done_wave`` is not used, because trap control keeps the wave in its record.

Ports and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - port group
     - registration at the pins
   * - ``trap_*`` command, ``mem_wr``, ``mem_rd``, ``sgpr_rd``, ``sgpr_wr``, ``state_rd``, ``state_wr``, ``lds_rd``
     - two-entry skid buffer
   * - ``mem_rsp``
     - main register and spare, registered ready as above
   * - ``mem_wr_done``
     - input flop in the write arbiter, counted only while a beat is outstanding, which also drops any pulse from before ``engine_ready``
   * - ``lds_wr``
     - own copy of the LDS read-out queue's first entry, registered valid
   * - ``sgpr_rsp``, ``state_rsp``, ``lds_rsp``
     - input flops, used once ``engine_ready`` has been high for a cycle
   * - ``trap_done_*``
     - flops
   * - ``rf0_*`` to ``rf3_*``
     - straight to the partition, whose pins are flopped
   * - ``vmem_*``
     - ``engine_notify``
   * - ``ring_*``
     - ``engine_ring_node``

``engine_reset`` retimes ``core_rst_n`` through two flops and then drives
five distribution flops of equal depth, ``top_rst_n`` for the top's own
units and one ``slice_rst_n`` for each partition, so each can be placed at
its own destination. The five hold the same value, and synthesis keeps them
apart. Each also resets the top's units nearest its destination, so that
no reset net spans the block: partition 0's flop resets trap control, the
notifications, the collector and the ring node's core side, partition 3's
the LDS staging, each partition's flop its register slice, and
``top_rst_n`` the arbiter, the distributor, address generation and the
relays in the band. Every unit still leaves reset on the same edge. Only control
registers have a reset. Data registers, the trap records and the holding
registers have none and are never read before they are written. Every
valid and ready output of the top is low during reset. The response inputs
are flopped at the pins and counted only from the cycle after
``engine_ready`` rises, because a response flopped in the cycle in which it
rose was sent while it was still low. The notifications and the collector
each delay ``engine_ready`` in a flop of their own. These two flops are
equal too, and synthesis keeps them apart. The LDS staging, 1 mm away,
takes it through the LDS relay and its own flop, one cycle later.

Wide data registers with an enable (holding registers, records, command
registers, address counters, the distributor's beat registers, the
collector's word and input registers, the LDS input register and queue
entries) are clocked through ``clock_gate``, whose test enable is
``scan_en``. ``scan_in[4i+j]`` goes to partition i's chain j and its
``scan_out[j]`` to ``scan_out[4i+j]``. ``scan_out[16]``, the ring clock
chain, is low until scan insertion.