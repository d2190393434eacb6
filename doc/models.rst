Murphi models of the save ordering
==================================

A save is correct only if every write that a wave owes at its trap has
landed in the register file before the save reads that register. The
partition learns of owed writes from three sources: the return
notifications that fill and clear the return table, the ``rf_wb``
announcements, and the order in which the trap command arrives behind the
notifications. We check this ordering with two Murphi models, checked by
rumur, before the return table and sequencer RTL are relied on:

- ``model/murphi/notifications.m``, the messages between the compute unit,
  the register file and the engine, with time left abstract;
- ``model/murphi/save_pipeline.m``, the save-issue pipeline cycle by cycle.

Both are built at the smallest size at which requests collide. ``make
model`` runs ``model/murphi/run.sh``. It generates and compiles each
verifier under ``build/murphi`` (``rumur --threads 2 --deadlock-detection
stuck``, then ``cc -O2 -mcx16 ... -lpthread``), runs it with a five-minute
limit, and fails unless the good models pass, every broken variant fails and
every reachability probe gives its expected result. A missing tool, a failed
build or a time-out is a failure. The script's output for each check gives
the state count, the time and the first error.

Idle fields are undefined (payload of an invalid flop or table entry, the
save pointer outside a save, a load's tag before issue) so that they do not
multiply the states.

Message model
-------------

The compute unit runs one wave. It may issue up to two loads, each to a free
tag and one or two registers, announce one VALU write, and send the trap.
Each load's register writes are announced on the write port one at a time,
and its return notification follows the announcement of its last write. The
model also lets the compute unit break the tag rule once, with an issue to a
tag it still holds or to a tag beyond the table.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Ordering in the model
   * - ``vmem_issue``
     - compute unit, return table
     - in order with returns on one channel
   * - ``vmem_return``
     - compute unit, return table
     - in order with issues
   * - ``rf_wb`` announcement
     - compute unit, register file and decision
     - seen by the decision when sent
   * - writeback landing
     - register file
     - any time after its announcement
   * - trap command
     - compute unit, partition
     - delivered only after every notification sent before it
   * - save read
     - partition, register file
     - issued in pointer order

A message that the receiving state does not expect is an error: an issue for
a held wave, a writeback announced for a held wave that no valid table entry
covers, a return to an idle tag, a save read that meets a write in flight,
and a second trap. The last three are allowed only once the table's error
flag is set.

The model holds one wave with two VGPRs of one beat, a table of two entries,
tag values 0 to 2 (2 is beyond the table), two loads, one VALU write, one
rule-breaking issue and up to four notifications in flight.

Checks:

- a save read never meets a write in flight, and never returns a register
  with fewer landed writes than the wave owes it, unless the table's error
  flag is set;
- the error flag is set only after a rule-breaking issue, and every such
  issue is reported in the completion's error bit;
- save reads run in pointer order, each register once;
- liveness: from every reachable state the save can still complete. Rumur
  also reports a state with no enabled rule, other than the end of traffic,
  as a deadlock.

Left out: ``rf_rd_busy``, the staging buffer, beats, cycle timing, a second
wave, restore, ``table_error`` clearing and resets.

Cycle model
-----------

One rule is one ``core_clk`` cycle. The compute unit's pins for the cycle are
chosen in two steps before it (the write-port announcement, then the
notifications and trap), which keeps the number of rules per state small.
The model holds every flop on the save-issue path and nothing else.

.. list-table::
   :header-rows: 1

   * - Element
     - Model
   * - top notification pipeline
     - west input flop and retiming flop for issue, return and trap
   * - partition input flop
     - third stage of the same pipeline. The table and the sequencer take
       its contents at the same edge.
   * - return table
     - two entries {valid, base, count}. A return is applied before an
       issue at the same edge.
   * - ``rf_wb`` and ``rf_rd_busy``
     - one pin flop, which in cycle n describes cycle n+1
   * - register file
     - a write lands, and a busy takes the read port, two cycles after its
       announcement
   * - save pointer and decision
     - (vgpr, beat) from (0,0), decided in one cycle from flops with the
       four terms of the specification
   * - ``rf_rd`` flop
     - the read is on the bus in the cycle after the decision
   * - read return
     - data two cycles after the bus, the adapter flop, then the row write
   * - staging
     - banks A and B, with a row reserved at the decision. Read-out gives
       one word a cycle while ``save_ready`` is high. The bank rules are
       listed under the decisions below.

The model holds one wave with two VGPRs of four beats (eight rows), banks of
three rows, two tags, two loads of one or two registers and one VALU write.
With three-row banks the save fills A, B and then A again, and the last bank
is partial. ``rf_rd_busy`` and ``save_ready`` are free in every cycle in
which they matter.

Checks, in every cycle:

- the read on the bus does not meet a landing writeback or an announced
  busy, and does not return a register with fewer landed writes than owed;
- reads and staging banks run in save order, and the completed save has
  emitted all eight rows;
- no issue to a valid tag and no return to an idle tag;
- no table entry is still valid five cycles after its return left the top
  pins, so the read of that register is permitted by the sixth cycle;
- every writeback announced for a held wave is covered by a valid entry;
- stall: with the compute unit finished, ``rf_rd_busy`` low,
  ``save_ready`` high and nothing in flight, a cycle in which the decision
  does not issue and no bank is read out or ready for read-out is an error.

The stall check stands in for the liveness property of the message model.
Rumur's liveness proof had not finished after ten minutes on 560,000 states
of an earlier version of this model. The check covers deadlock because every
flop that can change without progress drains or saturates within five
cycles, and progress (a read, a row, a word) is bounded. A save that cannot
complete under a cooperative compute unit therefore reaches such a cycle.

Left out: rogue issues and the table's error flag (message model), the
packer's word registers and the SRAM read timing of read-out, 64-row banks,
data values and the quarter rotation (writes are counted, not stored), other
waves' writebacks, restore and resets.

Second stepping
---------------

The constant ``EARLY_ROWS`` turns the cycle model into the second stepping.
With 1 (of three-row banks), the read-out may read the bank being filled once
one row is written, reads one row at a time into a row register of two words,
waits in any cycle with a row write to its bank, and drives ``read_lost`` and
``save_stall`` as the RTL does, with the stall as a fifth term of the decision.
The checks above apply unchanged, the stall check counting a row register with
words left, a written row not yet read and a stall as progress, and one more
invariant holds: ``save_stall`` and ``read_lost`` are never high together, so
the stall never holds save issue in two cycles running. Two broken variants (a
read in the cycle of a row write, a read of a reserved row not yet written)
must fail, and probes show an early read of a filling bank and a decision held
by the stall alone. The specification of the second stepping gives the rule
and the save timing.

Results
-------

Runs of ``model/murphi/run.sh`` with two threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - States
     - Time
   * - ``notifications``
     - pass
     - 176,302
     - 4 s
   * - ``save_pipeline``
     - pass
     - 2,565,419
     - 41 to 44 s
   * - ``probe_writeback_alone``
     - pass
     - 2,565,419
     - 37 to 46 s
   * - seven broken variants, five probes
     - fail
     - 300 to 1,930,000
     - under 25 s each
   * - ``save_pipeline_eco``
     - pass
     - 4,165,349
     - 58 s
   * - ``probe_eco_writeback_alone``
     - pass
     - 4,165,349
     - 55 s
   * - two broken variants and two probes of the second stepping
     - fail
     - 2,000 to 370,000
     - under 5 s each

The whole script takes about four and a half minutes (4 min 32 s with two
threads, with the second stepping in). The state counts of failing
runs vary from run to run because the two threads race to the first error,
and the traces below are one counterexample of each.

The reachability probes add an invariant that a named state never occurs and
expect it to fail: the save completes, the table holds a read, a busy holds a
read, a bank in read-out holds a read, and an issue and a return of one tag
reach the table at the same edge.

Broken variants and testbench cases
-----------------------------------

Each variant changes one constant of a model. The counterexample of each is a
testbench case to add. Cycles count from the first cycle of the trace.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Counterexample
     - Testbench case
   * - ``notifications_tag_alias``
     - table indexed by the tag's low bits, no range check
     - a load with tag 2 lands in entry 0 of a two-entry table and completes
       without an error
     - ``table_tag_out_of_range``: with ``RETURN_TABLE_DEPTH`` = 96, issue
       tags 96 and 127; expect ``table_error`` and ``trap_done_error``, and
       no change to entries 32 and 63
   * - ``notifications_trap_overtakes``
     - trap delivered ahead of earlier notifications
     - load issued, trap sent, the trap reaches the partition first, and the
       load's write is announced for a held wave with no entry
     - ``issue_with_trap``: issue a load in the same cycle as the trap and
       in the cycle before, write its register 20 cycles later; the saved
       register holds the new value
   * - ``notifications_no_announce_term``
     - decision ignores writes in flight
     - the return reaches the table before the write lands, and the read
       meets it
     - ``writeback_at_read_cycle`` (see the first finding below)
   * - ``save_pipeline_stale_announcement``
     - the decision reads the announcements through one more flop, as in
       the design review's finding 1
     - issue in cycle 0, write, return and trap in cycle 1, ``rf_rd_busy``
       in cycle 4; the sequencer starts in cycle 5 and puts the first read
       on the bus in cycle 6, the cycle the busy took
     - ``rd_busy_at_first_read``: sweep one ``rf_rd_busy`` pulse over the
       eight cycles around the first save read; ``rf_rd_valid`` is never
       high two cycles after a busy
   * - ``save_pipeline_short_trap``
     - trap path one flop shorter than the notifications
     - issue of tag 1 with a VALU write in cycle 0, issue of tag 0 with the
       trap in cycle 1; the sequencer holds the wave one cycle before the
       second issue reaches the table
     - ``issue_with_trap`` (as above)
   * - ``save_pipeline_slow_return``
     - return path one flop longer than the issue path
     - tag 1 returned and reissued in cycle 4; the new issue reaches the
       table before the return and sets ``table_error``
     - ``tag_reuse_same_cycle``: return and reissue one tag in one cycle;
       no ``table_error``, and the save waits for the second load
   * - ``save_pipeline_long_notify``
     - issue, return and trap paths two flops longer
     - return in cycle 1, table entry still valid in cycle 6
     - ``return_to_read_latency``: return the last load of the VGPR under
       the save pointer in each of the ten cycles around the pointer's
       arrival; the read follows within six cycles

Findings
--------

- Both models pass at the planned pipeline. The return-to-read latency is
  five cycles: the entry is invalid four cycles after the return at the top
  pins and the read is on the bus in the fifth. With one more flop in all
  three notification paths the model still passes (3,733,691 states, 65 s,
  run once, not part of the script). Two more flops break the limit.
- The writeback term of the decision never holds a read that the table does
  not hold already (``probe_writeback_alone`` passes). A write announced in
  cycle a lands in a+2, its load's return leaves the pins in cycle a or
  later, and the entry stays valid until a+4 at the earliest. A VALU write
  precedes the trap, which reaches the sequencer four cycles later. The
  term therefore guards only against a compute unit that breaks the return
  rule, or against a writeback source that has no table entry. The
  ``rf_rd_busy`` term is needed, as the stale-announcement counterexample
  shows. The testbench can reach the writeback side of the design review's
  finding 1 only with a stimulus that breaks the return rule. We suggest
  that ``writeback_at_read_cycle`` sends a return three cycles before the
  announcement of the load's last write and expects no collision. By hand,
  the entry clears four cycles after the return, the write lands two
  cycles after its announcement, and the decision sees the announcement in
  the cycle before. The models do not check a return ahead of its
  announcement.
- The issue and return paths from the top pins to the table must have the
  same number of flops. The partition's rule that a return is applied first
  holds only for notifications that were in the same cycle at the pins.
- The trap path may have exactly as many flops as the notification paths.
- An out-of-range tag cannot be driven when the depth is a power of two
  (the tag port is exactly wide enough). The range check matters for
  accepted depths such as 96.

Decisions for the specification
-------------------------------

These were fixed while writing the models. Each is checked by the models as
stated and belongs in the specification.

- A wave's last issue notification and last VALU or SALU announcement may be
  in the same cycle as its trap command at the pins.
- A load's return notification may be in the same cycle as the announcement
  of its last write.
- A load's first write is announced no earlier than the cycle after its
  issue notification.
- The issue, return and trap paths from the top pins to the partition's
  input flop have the same number of flops (two at the top), and the table
  and the sequencer take the partition input flop at the same edge.
- Once a wave is held, every writeback announced for it must be covered by a
  valid table entry of that wave. The testbench asserts this as a sender
  rule.
- A return to an idle tag is ignored and does not set ``table_error``. It
  can occur only after an issue that set the error.
- A staging row is reserved when the decision issues its read, so that
  reads in flight count against the bank's free rows. The bank being filled
  changes when its last row is reserved (full, or the wave's last row).
- A bank goes to read-out when every reserved row has been written and it is
  full or holds the wave's last row. It is released for filling when its
  last word has been accepted.
- The decision's writeback term compares wave and VGPR. The models hold one
  wave, so this choice is not checked.
