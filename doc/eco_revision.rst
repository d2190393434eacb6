===============
Second stepping
===============

The second stepping changes one thing in the partition: a staging bank that a
save is filling goes to read-out once 16 of its rows are written, instead of
once it is full (64 rows) or holds the wave's last row. The first trap-buffer
write of a save then follows 16 staged rows. Both revisions are delivered. The
base revision stays as frozen in ``rtl/``, and the second stepping is the patch
``eco/stepping_b.patch`` on a copy of it. The change is applied as an ECO to the
partition master, so all four instances get it, and the top, the macros, the
pins, the power grid and the clock tree stay as they are.

Restore keeps the base rule. Its rows arrive at half the save rate behind the
memory latency, where an early read-out would gain little, and leaving it out
keeps the restore's timing and its credit argument (partition, section Restore
path) as they were verified.

Read-out of a filling bank
==========================

Each bank is two single-port ``sram_64x256``. In the base revision the bank
being written is never the bank being read, so the macros never see a read and
a write in one cycle. In the second stepping the read-out may work in the bank
that the save is still writing, and a row write takes the macros for its cycle.
A row write cannot wait, because it arrives a fixed five cycles after its
decision with nothing to hold it in between. So the read waits.

The read-out may start a read of row ``read_row`` of the bank being written in
cycle n when all of these hold:

- the command is a save,
- the bank is the one the write side is filling and at least 16 of its rows are
  written (``write_row`` of 16 or more),
- ``read_row`` is below ``write_row``, so the row has been written,
- no read is in flight, as in the base revision,
- no row is written to the bank in cycle n.

A cycle in which all but the last hold is lost to a row write. Once the bank is
complete (its closing row written) it is read out exactly as in the base
revision, and the write side has then moved to the other bank. A read of a row
that is not yet the bank's final row never releases the bank, because the
final row is known only once the bank is complete.

The stall
---------

A read-out that has lost two cycles in a row to writes stalls save issue for
one cycle. The hole that the stall leaves in the decisions reaches the staging
write port five cycles later, and the read takes that cycle. The count starts
again after each stall, so a read-out that keeps waiting stalls save issue in
every other cycle. Two flops hold the rule.

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
     - Reset
   * - ``u_staging.read_lost``
     - lost this cycle, and ``read_lost`` low
     - 0
   * - ``u_staging.save_stall``
     - lost this cycle, and ``read_lost`` high
     - 0

``save_stall`` joins the save-issue decision as one more flop term beside
``fill_ready``:

.. code-block:: text

   save_reserve = issue_enable & fill_ready & !save_stall & !read_busy & !writeback_hit & !save_blocked

It is a flop output with no logic in the decision's cycle, like ``fill_ready``,
so the decision stays within one cycle and its depth grows only by the one
input of its final gate.

Because ``read_lost`` is low after every stall, ``save_stall`` is never high in
two cycles running. A stall also needs two row writes to a bank that already
holds 16 rows, so it first holds the decision of the save's row 18. At the pins
this adds one case to the list of the interface specification (section Read) of
what may hold a save read: the stall of the second stepping, which holds the
read of a row from 18 on for one cycle and never in two cycles running.

Return to read
--------------

A return that clears the entry at the save pointer permits the read on the bus
in cycle t+5 in the base revision. A stall in the decision's cycle moves it to
t+6, which is the limit of the interface specification (section Return
notifications, Latency). A second stall cannot follow in the next cycle.

Save time
=========

Cycle a is the first cycle with the partition's command registers loaded. The
trap is accepted at the top pins in cycle a-4, the decisions run from a+1, the
row of a decision in cycle d is written at the end of d+5, and a beat is
accepted on ``mem_wr`` two cycles after its high word leaves the partition.
``vgpr_save_cycles`` is therefore the cycle of the last word at the partition's
pins, counted from a, plus 6. The figures below are for a wave64 with 128 VGPRs
(512 rows, 1,024 words), one SIMD saving alone and the channel always ready.

Base revision. Bank A's 64 rows are decided in a+1 to a+64, its last row is
written at the end of a+69, and its first word is at the pins in a+73. From then
on the stream carries one word a cycle with no bubble, so the last word leaves
in a+73+1,023 = a+1,096 and ``vgpr_save_cycles`` is 1,102.

Second stepping. Row 15 is written at the end of a+21, so the read-out may start
in a+22, but rows 16 onward are written in every cycle.

- The read-out loses a+22 and a+23 and stalls the decision of a+24, then loses
  two more and stalls a+26, then a+28.
- The holes of these three stalls reach the bank in a+29, a+31 and a+33, and
  rows 0, 1 and 2 are read there. The first word is at the pins in a+32.
- The next read, due in a+35, meets a write again, so the pattern repeats every
  13 cycles: three stalls, three rows read (six words), seven cycles without a
  word.
- The fill meanwhile decides ten rows in every 13 cycles. With five groups (15
  stalls) it reaches bank A's row 63 in a+77, and that row is written at the end
  of a+82.
- From then on the read-out of A meets no write. B fills in 64 cycles while the
  52 rows left in A take 104 cycles to leave, so B is complete before the
  read-out reaches it, and so is every later bank. The stream runs from a+84
  with no bubble.

By a+84, 24 words have left in four bursts of six, with four gaps of seven
cycles. The remaining 1,000 words leave in a+84 to a+1,083, and
``vgpr_save_cycles`` is 1,083 + 6 = 1,089. The second stepping is 13 cycles
faster than the base revision, and both are within the goal of 1,120 cycles of
the specification (section Throughput). The first word comes 41 cycles earlier,
though its first beat on ``mem_wr`` finds 26 rows staged rather than 16,
because the first read waits for the first hole.

.. list-table::
   :header-rows: 1

   * - Figure, 128 VGPRs alone
     - base revision
     - second stepping
   * - first word at the partition pins
     - a+73
     - a+32
   * - rows staged at the first beat on ``mem_wr``
     - 70
     - 26
   * - save reads held by the stall
     - 0
     - 15
   * - cycles lost by the read-out to row writes
     - 0
     - 35
   * - last word at the partition pins
     - a+1,096
     - a+1,083
   * - ``vgpr_save_cycles``, derived
     - 1,102
     - 1,089
   * - ``vgpr_save_cycles``, measured by the ``workload`` run
     - 1,102
     - 1,089

The measured figures are ``bench_vgpr_save_cycles`` of the sign-off function
runs of each revision (``signoff/simd_slice.toml`` and
``signoff/simd_slice_eco.toml``). A save of up to 16 rows never meets the new
rule and takes the same cycles in both revisions. A save of five VGPRs (20 rows)
closes its bank on row 20 before the first hole arrives and gains nothing. Where
loads or busy announcements hold the fill long enough for a read-out to catch
up with a bank being written, stalls come back later in the save, which the
bench counts in its other runs.

Reference model
===============

``model/context_engine_model.py`` takes ``--revision base`` (the default) or
``--revision eco``. The content of every trap is the same in both revisions. The
revision sets bit 64 of the CONFIG record and the expectations that the bench
compares:

- ``SaveTiming`` is a cycle model of one partition's save alone, register by
  register as in the RTL, which gives the figures of the table above
  (``--timing 128`` prints them).
- A save marked timed gets the stall holds, the rows staged at its first VGPR
  beat and its ``vgpr_save_cycles`` from that model. In the second stepping the
  ``workload`` run's first save is timed.
- A save that a held load stops at its read-out threshold, or that ends there,
  gets the exact rows staged at its first VGPR beat.

The base case files in ``tests/cases`` are unchanged. The second stepping's are
in ``tests/cases/eco``, and its ``drain`` run ends with the staging phase below.
``staging`` holds a timed save and the staging phase alone, in both revisions,
and is not one of the bench's runs.

.. code-block:: sh

   python3 model/context_engine_model.py --write tests/cases
   python3 model/context_engine_model.py --revision eco --write tests/cases/eco
   python3 model/test_model.py

``test_model.py`` checks that both sets of case files match the model, the
figures of the table above, that the stall never holds two decisions running
or one before row 18, that both revisions agree up to 16 rows, and the staging
expectations of both revisions.

The staging phase saves three waves of 32 VGPRs held by a load at VGPR 3, 4 and
16 (rows 12, 16 and 64) for 600 cycles, and a wave of three VGPRs.

.. list-table::
   :header-rows: 1

   * - save
     - base revision
     - second stepping
   * - held at row 12
     - no beat while held
     - no beat while held
   * - held at row 16
     - no beat while held
     - first beat with exactly 16 rows staged
   * - held at row 64
     - first beat with exactly 64 rows staged
     - first beat before the hold, with at least 16 rows staged
   * - 12 rows in all
     - first beat with exactly 12 rows staged
     - first beat with exactly 12 rows staged

Murphi model
============

``model/murphi/save_pipeline.m`` takes the second stepping as its constant
``EARLY_ROWS`` (0 for the base revision). With ``EARLY_ROWS`` of 1 and banks of
three rows, the read-out reads one row at a time into a row register that gives
two words, may read the bank being filled once one row is written, waits in a
cycle with a row write to its bank, and drives ``read_lost`` and ``save_stall``
as the RTL does. ``make model`` runs the base model as before and then:

- ``save_pipeline_eco``, which must pass every check of the cycle model and the
  invariant that ``save_stall`` and ``read_lost`` are never high together,
- ``save_pipeline_eco_read_in_write`` (a read in the cycle of a row write) and
  ``save_pipeline_eco_unwritten`` (a read of a reserved row not yet written),
  which must fail,
- probes that an early read of a filling bank happens, that the stall alone
  holds a decision, and that the writeback term still never holds a read that
  the table does not hold already (this last one must pass).

The ECO model releases a bank after its last word, as the base model does, and
leaves out the flight cycle between a macro read and the row register.

Testbench
=========

The bench changes are part of the patch, so that they apply to a copy of
``tb/`` next to the changed RTL. The patched bench reads the revision from the
CONFIG record and runs the base revision too.

- ``tb_staging_monitor`` (new) counts, for every save, the rows staged at its
  first VGPR beat on ``mem_wr``: the reads on the bus at least five cycles
  before. It fails when they are fewer than the revision's threshold (16 or 64
  rows, or the whole save if smaller), or differ from the model's count where the
  model gives one. For a timed save it compares the stall holds and
  ``vgpr_save_cycles`` with the model.
- A8 in ``tb_rf_model`` lets the stall hold a due read of row 18 or later in
  the second stepping, never in two cycles running, and counts each such hold.
- ``drain`` fails in the second stepping unless two first beats were checked
  exactly, and ``workload`` unless some read was held by the stall.
- A3, the limit of six cycles from a return to the permitted read, is kept as it
  is. It applies 242 times in the second stepping's ``drain``, with a worst of
  six cycles (five in the base revision).

Each check was seen to fail: the second stepping's cases on the base RTL fail on
the rows staged, the stall holds and ``vgpr_save_cycles`` of the timed save
(70 rows against 26, 0 holds against 15, 1,102 cycles against 1,089), and the
base cases on the changed RTL fail on A8 (a save read held with nothing
announced) and on a first beat with 26 rows staged, before the 64 that start
read-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - base revision
     - second stepping
   * - ``workload``
     - passes, ``vgpr_save_cycles`` 1,102
     - passes, ``vgpr_save_cycles`` 1,089, 91 reads held by the stall (15 in the timed save)
   * - ``drain``
     - passes
     - passes, 151 reads held by the stall, held saves exact at 16 and 12 rows
   * - ``staging``
     - passes, exact at 64 and 12 rows, timed save 70 rows, 0 holds, 1,102 cycles
     - passes, exact at 16 and 12 rows, timed save 26 rows, 15 holds, 1,089 cycles
   * - the other ten runs
     - pass
     - pass, 3 to 1,033 reads held by the stall in each

The runs of the base revision here are the patched bench on the frozen RTL with
the base cases, ``make eco-bench-base``.

Sign-off
--------

Each revision has its own configuration, with the same locked limits. The
second stepping's read the patched copy through ``designs/simd_slice_eco.json``
and ``designs/context_engine_eco.json``, which name the RTL and bench files
under ``build/eco`` and the cases in ``tests/cases/eco``, and ``make eco-rtl``
makes that copy. The partition's configuration holds the layout in
``build/simd_slice_stepping_b`` (``make slice-stepping-b``) to the netlist of
``make eco-slice-synth`` in ``build/simd_slice_eco``. The top's configuration
reads ``build/context_engine_stepping_b`` (``make top-stepping-b``), the base
top streamed with that partition, and the partition's views and GDS from
``build/simd_slice_stepping_b``. ``make stepping-b-signoff`` runs both, and
``make signoff`` runs it after the base revision. CI runs lock, design and
bench of both.

.. list-table::
   :header-rows: 1

   * - configuration
     - [frozen] start and kept
     - own targets
   * - ``signoff/simd_slice_eco.toml``
     - the base partition's ``final.odb``; ports, pins, pin order and outline
     - at most 150 cells added, ``cells_moved`` at most 2% of ``placed_cells``
   * - ``signoff/context_engine_eco.toml``
     - the base top's ``final.odb``; ports, netlist, clock tree, placement, pins, pin order and outline
     - no cell added or moved

The partition's clock tree is not a kept item, because its sinks change when
the new flops join existing leaves. Its buffers, macros and grid are left alone
by the layout ECO, and its moved cells are held by the goal.

Results of ``signoff run ... --only lock,design,bench,coverage,mutants -j 3``
on the second stepping:

.. list-table::
   :header-rows: 1

   * - check
     - ``simd_slice_eco``
     - ``context_engine_eco``
   * - lock
     - passes on a copy of this checkout where the locked limits can be compared, not applicable in the checkout of the other runs
     - the same
   * - design
     - passes
     - passes
   * - bench
     - passes (twelve runs), ``bench_vgpr_save_cycles`` 1,089
     - passes (twelve runs), ``bench_vgpr_save_cycles`` 1,089
   * - coverage
     - lines 100%, branches 100%
     - lines 99.5%, branches 99.5%
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 16 of 20

The partition's draw holds one mutant of the new logic (the early read term
inverted), which the bench catches. The five survivors at the top are among
the six of the base revision that no legal traffic can show (verification,
section Mutants): bit 1 of an entry's count in partition 1, the LDS staging's
``write_now`` and ``word_ready``, the distributor's ``beat_done`` and the
restore skid's ``in_ready`` of slice port 0.

A second draw of the partition's mutants (``--seed 7``) catches 23 of 30 and
20 of 20 in both revisions, with the same seven survivors in the return
table's match precompute, the unpacker's ``restore_reserve`` and the register
file adapter's writeback wave. None is in the changed logic, and they stand as
gaps of the base bench, not of the second stepping.

``make eco-signoff-function`` runs both, and ``make eco-bench-base`` runs the
patched bench on the frozen RTL: all twelve runs and ``staging`` pass there,
with ``bench_vgpr_save_cycles`` of 1,102.

Layout ECO
==========

The layout ECO is a stage of its own, ``make slice-stepping-b``
(``flow/simd_slice/stepping_b.tcl`` with the logic in
``flow/simd_slice/stepping_b_patch.tcl``). It reads the routed, signed-off
partition from the folder ``STEPPING_B_BASE`` (``build/simd_slice`` by
default, its ``final.odb`` and the final report's ``final.spef``) and writes
``build/simd_slice_stepping_b``, so it can be run again on a later release of
the partition. It is not the flow's ECO stage (``make slice-eco``), which
repairs timing on the extracted routing before fill and leaves the function as
it is.

Every term is taken from a register's QN by the register's name, since the
base netlist was buffered, resized and restructured after synthesis. The
stage adds:

- the early read term, built from ``write_bank``, ``read_bank``,
  ``write_row``, ``read_row``, ``write_valid``, ``flight`` and
  ``u_sequencer.restore_mode``, with ``read_row < write_row`` as a ripple of
  majority gates,
- the early start ORed into every load of the base read start: the D inputs
  of ``flight_reg`` (with the reset) and ``flight_bank_reg``, and each bank's
  macro enable, taken where the bank's enable gate drives the buffers to its
  two macros,
- an AND with the readable flag of the read bank on the D inputs of
  ``flight_final_reg`` and ``flight_last_reg``, cleared only for an early
  start,
- ``u_staging.read_lost_reg`` and ``u_staging.save_stall_reg`` as SDFHx1
  (LVT), reset from the net of the ``core_rst_n`` buffer tree nearest the
  staging control, on the nearest ungated ``core_clk`` leaf with room for two
  sinks, and inserted into the nearest chain link between two scan flops of
  that leaf, with that link's scan enable,
- the stall in the save-issue decision.

Synthesis spread ``save_reserve`` over several cones: ``issue_enable``'s next
state holds its own copy of the decision's terms, so there is no single final
gate that every load shares. ``read_busy`` reaches nothing but the decision,
so the stage gives the decision ``read_busy || save_stall`` in its place
(``!read_busy && !save_stall`` where the decision reads the register's QN),
which puts ``!save_stall`` into every copy with one gate. Scan paths behind
the register's buffers and inverters keep its own value.

Only the new cells are placed, with every other cell locked, and only the
nets whose pins changed lose their wires, to be routed again by
``global_route -end_incremental`` and ``detailed_route``. The fill is taken
out for the change and placed again after routing. The filler placer names
each filler by its row and site, so away from the new cells the fill comes
back unchanged.

``make slice-stepping-b-size`` (``scripts/eco_size.py``) compares the DEF with
the base's: cells added at most 150, cells moved at most 2% of the placed
cells, no cell removed or resized, the macros, pins, power grid and outline
unchanged, every clock tree cell and connection kept with the new flops on
one existing leaf, and the scan chains unchanged but for one insertion of the
new flops. Its self-test damages six copies of the result (a macro moved,
2% of the cells moved, 151 cells added, a second re-stitch, the grid changed,
a clock buffer moved) and each must fail. GDS, the final reports of both
modes and the views follow with ``make slice-stepping-b-views``, sign-off with
``make slice-stepping-b-signoff`` and the scan shift simulation with ``make
slice-stepping-b-scan``. The results are in the run record of the second
stepping's layout.

The new logic comes to 35 cells with the two flops, against about 33 that
Yosys and ABC map for it alone.
Resynthesis of the whole changed partition (``make eco-slice-synth``) gives
23,238 cells against 22,767, because ABC restructures the netlist, and is not a
measure of the ECO. It is the netlist that sign-off proves the layout equal to.
