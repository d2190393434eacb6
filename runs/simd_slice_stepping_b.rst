Second stepping's layout on the routed partition
================================================

These runs applied the second stepping (specification, Second stepping) to
the routed and signed-off partition of simd_slice_route_6 with ``make
slice-stepping-b`` on four threads, from a copy of that run's folder. The stage
takes the base folder as ``STEPPING_B_BASE`` and writes
``build/simd_slice_stepping_b``. Its figures are from its own extraction,
timed with ``scan_en`` free like the flow's other stages. The final reports and
sign-off time each mode with ``scan_en`` held.

What the stage found
--------------------

Every term was found by register name. The flops landed beside the staging
control, on a leaf with room and on a chain link of that leaf::

    reset taken from _12366_, 2.1 um from u_staging.flight_reg
    decision pins moved to read_busy || save_stall: 2
    new flops wanted near (108.72, 38.53) um
    clock leaf clknet_leaf_98_core_clk_regs: 7 sinks before, 7.7 um away
    scan link u_staging.written_count\[9\]_reg -> u_staging.written_count\[8\]_reg restitched (same leaf, 12.8 um), scan enable net1073
    cells added by the patch: 35
    new cells legalised at most 0.76 um from their estimates
    nets to route: 66

The decision had no single final gate to take the stall. Synthesis gave
``issue_enable``'s next state its own copy of the decision's terms, beside the
``AOI211`` that drives the other loads of ``save_reserve``, so a gate after
that ``AOI211`` would have left ``issue_enable`` on the base function. The
read-busy register reaches only the decision, so the stage puts
``read_busy || save_stall`` in its place. Its QN drove an inverter that feeds
both copies and the next flop's scan input. The two decision pins behind that
inverter moved to a ``NAND2`` of the two registers' QN, and the inverter kept
the scan path.

Run 1: fill
-----------

Run 1 routed clean and then stopped at fill::

    [INFO DPL-0001] Placed 290834 filler instances.
    [WARNING DPL-0005] Overlap check failed (290823).
    [ERROR DPL-0033] detailed placement checks failed.

The stage had put the base's fillers back by name and then called the filler
placer for the gaps beside the new cells, but the placer does not count
existing fillers as taken, and it filled the whole partition a second time.
The stage now leaves all fill out until routing has ended and then runs the
filler placer once. It names each filler by its row and site and fills each
gap from its west end, so every filler away from the new cells came back with
its base name, master and place.

Run 2: macro enables at the pins
--------------------------------

Run 2 went through to its closing extraction. The early start had been ORed in
at each macro's ``ce_in`` pin, after the buffers that carry a bank's enable to
its two macros, so one ``AO21x1`` drove the long wire to the far macro::

     1   22.9  263.8  145.5  905.5 v stepping_b_macro_enable_1_1/Y (AO21x1_ASAP7_75t_R)
               205.1   28.9  934.3 v u_staging.g_bank[1].g_half[1].u_sram.u_macro/ce_in (fakeram7_64x256)
                              61.5   slack (MET)

The stage now follows each enable pin back through its buffers to the bank's
enable gate, checks that everything behind that gate is the bank's two
enable pins, and ORs the early start in there. That takes one cell a bank
instead of one a macro (35 cells in all against 37), and the buffers keep
driving the wires (80 ps of slew at the macro instead of 264 ps).

Runs 3 and 4
------------

Run 3 ended clean, but its detailed routing report had gone to a file named
``$drc_report`` in the working folder, because the route command was passed
to ``tee`` in braces. The stage counts the report's violations and had read
the missing report as clean. The router's own log ended with ``Number of
violations = 0``, and sign-off's routing check passed on it, so the count was
right by chance. The command is now built as a list, and a missing report
stops the stage. Run 4 is that stage on the same base. Its GDS, final reports
and views were found up to date, since the new database was the same as run
3's, file for file.

The stage took 23 minutes on four threads, 18 of them in detailed routing
(2.5 of those in pin access), with a peak of 15.8 GB. Global routing rerouted
the 66 changed nets with no overflow, and detailed routing ended clean in six
passes (158, 43, 40, 1, 1 and 0 violations). GDS, the final reports of both
modes and the views took 4 minutes more (``make slice-stepping-b-views``).
These figures are run 4's.

``scripts/eco_size.py`` against the base DEF (``make slice-stepping-b-size``)::

    cells_added 35
    cells_moved 0
    cells_moved_pct 0.0
    restitched scan_in[1]: u_staging.written_count\[9\]_reg -> u_staging.read_lost_reg, u_staging.save_stall_reg -> u_staging.written_count\[8\]_reg
    clock leaf clknet_leaf_98_core_clk_regs joined by u_staging.read_lost_reg, u_staging.save_stall_reg
    nets_with_changed_pins 31
    nets_rerouted_unchanged 34
    ECO SIZE PASS

Its self-test damaged six copies of the result, and each failed::

    self-test moved_cells: fails as it must (615 cells moved (2.003%), at most 2.0%)
    self-test second_restitch: fails as it must (chain from scan_in[3] changed beyond one insertion)
    ECO SIZE SELF-TEST PASS: 6 of 6 damaged layouts fail

The router rerouted 34 nets whose pins did not change, as in the ECO stage of
simd_slice_route_6: 21 clock nets (the root, the tree's upper levels and the
gated clock trunks, with the same buffers and sinks) and 13 signal nets beside
the new wires. Every other net of the base kept its wires exactly. 178 fillers
under and beside the new cells gave way to 54 new ones.

==============================  ===============  ===============
figure                          route_6          stepping_b_4
==============================  ===============  ===============
cells added                     n/a              35 (limit 150)
cells moved                     n/a              0 (limit 614)
nets routed again by the stage  n/a              66 (35 new)
nets the router also rerouted   n/a              34
decision setup slack, SS        +112.2 ps        +113.2 ps
stall term setup slack, SS      n/a              +255.4 ps
read start setup slack, SS      +167.3 ps        +63.1 ps
setup WNS, func, SS             +40.4 ps         +38.7 ps
hold WNS, func, SS and FF       +21.1, +8.0 ps   +20.7, +8.1 ps
setup and hold, shift           +4612.1, +12.5   +4611.6, +12.5
sign-off                        SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============

The decision setup slack is the worst setup slack at the 80 registers that
``read_busy`` reaches, which are the loads of ``save_reserve``. Its worst path
does not pass the stall term, whose own path to the decision has 255 ps to
spare, so it hardly moved. The read start lost 104 ps,
because the early term's six-bit compare is a ripple of six gates ahead of the
macro enables, and the SRAMs are clocked about 60 ps before the registers.
The partition's worst path is the one of the base (``u_sequencer.restore_row[1]`` into
``u_rf_adapter.rf_wr_data[14]``), 1.7 ps worse because its launching flop
shares leaf 98 with the new flops, whose clock now reaches it 1.8 ps later
(260.7 ps at SS against 258.9 ps).

Planned room and what the ECO used
----------------------------------

The specification (section Second stepping) asked the base layout to keep
room for the change:

===================================  ======================  ===============================
provision                            planned                 used
===================================  ======================  ===============================
setup slack on the decision path     at least 40 ps          112.2 ps in the base, 113.2 ps
                                                             after, the stall's path 255.4 ps
density around the sequencer and     below 60%               35.4% in the 31 x 27 um window
staging control                                              round the new cells, 35.9% after
spare clock-leaf fanout there        spare sinks             leaf 98, 7 of 10 sinks (one a
                                                             dummy load), 9 after; clock pin
                                                             slew 14.2 ps at TT
scan chain that can take a flop      a link near the         ``written_count[9]`` to
near the sequencer                   sequencer               ``written_count[8]`` on leaf 98,
                                                             12.8 um from the new flops
===================================  ======================  ===============================

Leaf 98 was the nearest ungated leaf with room for two flops. The leaves
round it hold ten sinks, the tree's cluster size, and the next ones with room
(leaves 4 and 5) stand about 30 um to the north-west.

Sign-off
--------

``signoff run signoff/simd_slice_eco.toml -D build=build/simd_slice_stepping_b
-j 4`` on run 3 failed only on its record, since ``runs/signoff.csv`` had no
row for ``simd_slice-eco`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for simd_slice-eco: run once with --record, and commit it

A whole run with ``--record`` wrote the row and passed. On run 4, ``make
slice-stepping-b-signoff`` (the same command) passed whole in 13 minutes::

    PASS  equiv        6 of 6 items passed, 760 s
    PASS  rtl          6 of 6 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS simd_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The equivalence check proved 4,091 of 4,091 registers' next states, 825
outputs and 1,060 macro inputs equal to the netlist of ``make
eco-slice-synth``, and the RTL check 4,090 registers equal to the patched RTL,
both with ``scan_en`` at 0. The goals read 35 cells added and 0% moved, and
the frozen check found ports, pins, pin order and outline unchanged (it counts
99 nets rerouted). The bench, gate simulation, coverage (100% of lines and
branches) and mutants passed on the second stepping's cases.

=========  ===========  ===========  ===========  ===========  ===========  ===========
mode       setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========  ===========  ===========  ===========  ===========  ===========  ===========
func       +38.7 ps     +122.8 ps    +162.2 ps    +21.0 ps     +15.3 ps     +8.1 ps
shift      +4605.2 ps   +4713.4 ps   +4770.6 ps   +21.0 ps     +15.3 ps     +8.1 ps
=========  ===========  ===========  ===========  ===========  ===========  ===========

Clock pin slew stayed at 50.1 ps at TT (``u_staging.flight_bank_reg``, as in
the base), the port registers within 24.5 ps of their mean at SS, power
35.97 mW against 35.8 mW and the static drop 0.72% on VDD and 0.60% on VSS.

Scan shift
----------

``make slice-stepping-b-scan`` (``scripts/scan_shift.py`` on the ECO
database) traced all four chains, the new flops on chain 1, and shifted 96
bits through each::

    chain  1:  1021 flops on core_clk, inverted, scan_in to scan_out
    flops on no chain: 0
    shift  1: 96 bits through 1021 flops, intact
    SCAN SHIFT PASS

Run 5: on the rebuilt partition, scan_en timed in shift
-------------------------------------------------------

The partition was rebuilt from a clean checkout as simd_slice_route_8, the
same database as route_6, and the shift constraints now leave ``scan_en``
free. ``make slice-stepping-b-views eco-slice-synth THREADS=2`` repeated run
4 (35 cells added, none moved, 66 nets routed again, 0 DRC, the stage in 44
minutes), and ``scripts/eco_size.py`` passed (``ECO SIZE PASS``). The shift
report now ends on ``scan_en`` into the scan enables, as in the base. Sign-off
with ``--record``, since the shift mode has one exception fewer::

    SIGNOFF PASS simd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ===========  ===========  ===========  ===========
sign-off, shift mode   setup SS     setup FF     hold SS      hold FF
=====================  ===========  ===========  ===========  ===========
run 5                  +2.100 ns    +3.463 ns    +0.021 ns    +0.008 ns
=====================  ===========  ===========  ===========  ===========

Setup in func is +38.7 ps at SS and hold +8.1 ps at FF, as in run 4. The
equivalence check proves 4,091 registers and 825 outputs against the
resynthesized second stepping. ``make check-scan-slice-stepping-b`` shifted
96 bits through all four chains (1,019, 1,021, 1,019 and 1,016 flops),
``SCAN SHIFT PASS``.

The second stepping's top on run 5
----------------------------------

``make top-stepping-b`` reads the base top's final DEF (context_engine_final_7)
against run 5's partition abstract into a database of its own (35 s) and
streams its GDS with run 5's GDS. A first whole run on links to the base top's
database stopped in frozen (``error run: frozen.start is the final layout
itself``); the database of its own passes frozen's seven items against the base
top's. A second run was stopped once slack and electrical failed, since the
base top's pending rows do not cover this configuration; rows of its own were
added. The third, ``signoff run signoff/context_engine_eco.toml -j 8 --record``
(2 h 53 min)::

    OPEN  electrical   11 of 13 items passed, 4020 s
            fail slew/func/SS: 6 pins over; worst _56392_/A2 0.339 ns (at most 0.32), _56395_/A 0.339 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 4021 s
            fail setup/func/SS: -0.014391 ns (at least 0), u_write_arbiter.beat_flushed[4]_reg/QN to u_trap_control.beats_done[3]_reg/D; 266 of 29794 endpoints miss, by 1.767 ns in all
            fail hold/func/FF: -0.003907 ns (at least 0), u_slice2/save_data[229] to g_port[2].u_port.u_save_skid.spare_data[229]_reg/D; 49 of 29792 endpoints miss, by 0.06356 ns in all
            fail hold/shift/FF: -0.003907 ns (at least 0), u_slice2/save_data[229] to g_port[2].u_port.u_save_skid.spare_data[229]_reg/D; 49 of 42550 endpoints miss, by 0.06356 ns in all
    SIGNOFF OPEN context_engine-eco (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

Every other check passes, clocks, drc, lvs, routing, ir and equiv among them.
Against the base top's run, hold at FF is 0.3 ps worse (49 endpoints against
46) on the second stepping's partition views, setup is the same, and power is
209.2 mW against 208.5 mW. Figures are in runs/signoff.csv.

Run 5 repeated on the partition laid out again
-----------------------------------------------

With cells mirrored in a fixed order the partition repeated
simd_slice_route_8's final DEF, but its final database and extraction were
written again (the SPEF differs in its date line), so ``make
slice-stepping-b-views`` ran the stage again on two threads (about an hour
beside the top's global route). It wrote run 5's final DEF and all six
views byte for byte, so its GDS stage stood. ``make
slice-stepping-b-signoff THREADS=3``::

    SIGNOFF PASS simd_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

The SRAM view is typical only with a 10% derate, so the macro enable and read paths are estimates. The
stage's own figures time both modes at once with ``scan_en`` free.
