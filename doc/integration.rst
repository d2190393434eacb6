=================
Integration notes
=================

The engine reaches the chip as one hard block, ``context_engine``, which holds four placed instances of one hardened partition, ``simd_slice``. The chip sees only the top: its outline, its pins on four edges, its M9 supply straps and its timing views. The partition's views are handed over as well, because the top's netlist instantiates the partition and the top's GDS holds its layout.

These notes give what the chip's top-level owner needs to place, connect, clock, power and time the block. Port behaviour is in the interface specification, and the plan behind the figures below is in the specification (sections Floorplan, Port budgets, Clocking and Power grid and IR drop). Every measured figure names the run that gave it. The runs are listed in ``runs/runs.csv`` and described in the run records under ``runs/``.

The partition is signed off (```signoff``` gave SIGNOFF PASS on run simd_slice_route_8, the same database as simd_slice_route_6). The top is not signed off. On its latest database (context_engine_final_9, final report; ``signoff`` has not run on it yet) setup at SS, hold at FF at one endpoint and the slew of five pins at SS are open. The open items are listed under Known misses.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/simd_slice/`` and ``build/handoff/context_engine/``, each with a ``SHA256SUMS`` list. It reads the routed databases in ``SLICE_BUILD`` and ``TOP_BUILD`` (by default ``build/simd_slice`` and ``build/context_engine``) and runs no layout stage.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file (LEVEL is ``simd_slice`` or ``context_engine``)
     - contents
   * - ``LEVEL.gds``
     - the layout with the kit's cell layouts. The partition's is the GDS of its flow. The top's is streamed again from its final DEF with the partition's GDS of the same revision, so it holds the four partitions.
   * - ``LEVEL.lef``
     - the abstract with the outline, the signal and supply pins, and an obstruction over the whole outline on every metal layer that the level uses
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views in the func mode, written from the routed database with its extracted parasitics and propagated clocks, with the kit's NLDM libraries of that corner
   * - ``LEVEL.v``
     - the netlist of the routed database, every placed cell included (taps and fill as well), without supply connections. The top's netlist instantiates ``simd_slice`` four times.
   * - ``LEVEL.spef``
     - the parasitics of the final report's extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints of each mode, as committed

The flow extracts once, with the kit's single set of extraction rules, and reads the same SPEF into every timing corner. There is therefore one SPEF per level.

Timing views
------------

The views are written by the same scripts as the partition views that the top was built on. For the base revision the partition's abstract and its three timing views came out byte for byte identical to those, and the top's streamed GDS differs from the flow's own only in the time stamps of its records. The top's views are written with the partition's hand-off views of the same corner.

- The partition's constraints leave the port drivers out of its views, so that the driver on ``core_clk`` is not folded into every arc. The top's constraints put ``BUFx2_ASAP7_75t_R`` on every input, clocks included, and its views keep it. On ``core_clk`` that driver takes 12.0 ps at SS (context_engine_final_5, final report), which is part of the clock tree path below.
- Every SRAM arc rests on an abstract, typical-only view with a 10% derate (see SRAMs), so the SRAM paths in every view are estimates.
- The views describe the func mode only. Scan shift is timed on the netlist and SPEF with the shift SDC.
- The views carry no slew or capacitance limit on their pins, so the chip's constraints must hold the nets into and out of the engine to the kit's 320 ps. The top's own SDC sets that limit on the whole design for the same reason.
- The area in a timing view is the sum of its cells and macros (57,298 um2 for the top, 9,938 um2 for the partition), not the die, which is in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock tree path of ``core_clk`` (rise), ps
     - SS
     - TT
     - FF
   * - ``context_engine``, min and max
     - 497.5, 752.9
     - 384.6, 583.2
     - 316.9, 486.7
   * - ``simd_slice``, min and max
     - 102.2, 228.5
     - 81.6, 176.4
     - 70.2, 147.3

These are the earliest and the latest clock pin of the level, not the mean arrival at its registers from which the port budgets count (see Clocks). The top drives the partitions' clock pins early on purpose, and in the partition the earliest pin is an SRAM's.

Outline and pins
================

Both outlines are rectangles with the origin at the lower left corner. Pins sit on the die edge. The abstracts block every layer that the level uses over its whole area, so the chip reaches the top only at its edge pins and its M9 supply straps, and routes nothing across it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - die
     - layers used and blocked
     - placed in the top at
   * - ``context_engine``
     - 1,057.266 x 191.97 um
     - M1 to M9 (signals M2 to M7, M8 and M9 power)
     -
   * - ``simd_slice``
     - 223.776 x 90.99 um
     - M1 to M6
     - ``u_slice0`` to ``u_slice3`` at x = 36.288, 265.248, 493.776 and 722.736 um, y = 5.13 um, orientation N

The pins below are read from the abstracts of the base revision. The LEF gives every pin's place.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - edge
     - layer
     - span (um)
     - top pins, in order along the edge
   * - south
     - M5
     - x = 37.45 to 945.32
     - ``rf0_`` to ``rf3_``, 1,085 pins for each SIMD, each pin straight below the partition pin that it feeds or reads. The order within a SIMD is the partition's (below).
   * - north
     - M5
     - x = 328.81 to 728.46
     - ``mem_``, 1,197 pins, and ``core_clk`` at x = 528.64 um, the centre of the edge. West of the clock: data bits 0 to 127 of both halves (``mem_rsp_data[i]``, ``mem_wr_data[i]``, ``mem_rsp_data[i+256]``, ``mem_wr_data[i+256]``, with ``mem_wr_be`` bits j and j + 32 after every eighth bit), then ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_done`` and ``mem_wr_addr``. East of it: ``mem_rd_valid``, ``mem_rd_ready``, ``mem_rd_addr``, ``mem_rd_id``, ``mem_rsp_valid``, ``mem_rsp_ready``, ``mem_rsp_id``, then data bits 128 to 255 in the same pattern.
   * - east
     - M4
     - y = 39.13 to 144.35
     - ``lds_``, 549 pins, in the order that pin placement chose from the connections: part of the read data and ``lds_rsp_valid``, the write address and part of the write data, the read request (address, ready, valid), the rest of the read data, then the rest of the write data with ``lds_wr_ready`` and ``lds_wr_valid``
   * - west
     - M4
     - y = 37.79 to 191.20
     - 611 pins in bands from south to north, ordered within a band by pin placement: 11 bits of ``trap_base``, ``state_`` and ``sgpr_wr`` (y = 37.8 to 76.0), ``ring_``, ``ring_clk`` (y = 78.68), ``ring_rst_n``, ``engine_ready``, ``scan_en``, ``core_rst_n`` and some ``scan_in`` (y = 76.2 to 99.4), no pins beside the collector's SRAM (y = 99.4 to 125.2), ``sgpr_rd``, ``sgpr_rsp``, the rest of ``sgpr_wr_data``, ``scan_out`` and some ``scan_in`` (y = 125.2 to 152.8), ``trap_``, ``trap_done_`` and ``vmem_`` (y = 153.0 to 176.8), and the last bits of ``trap_base``, ``trap_lds_base``, ``trap_lds_size`` and ``scan_in`` (y = 187.7 to 191.2)

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - edge
     - layer
     - span (um)
     - partition pins, in order along the edge
   * - south
     - M5
     - x = 1.16 to 222.59
     - ``rf_``, 1,085 pins. For bit i from 0 to 63: ``rf_rd_data`` bits i, i + 128, i + 256 and i + 384, then ``rf_wr_data`` the same, with the four ``rf_wr_mask`` bits of a lane after every 32nd bit. Then the control pins at x = 107.6 to 116.7 (``rf_rd_valid``, ``rf_rd_wave``, ``rf_rd_vgpr``, ``rf_rd_beat``, ``rf_rd_busy``, ``rf_wb_*``, ``rf_wr_valid``, ``rf_wr_wave``, ``rf_wr_vgpr``, ``rf_wr_beat``, ``rf_wr_busy``), then bits 64 to 127.
   * - north
     - M5
     - x = 1.26 to 222.49
     - 587 pins. ``save_data[i]`` and ``restore_data[i]`` alternate for i from 0 to 127, then ``save_``, ``restore_`` control, ``cmd_`` and ``done_``, ``core_clk`` at x = 111.13 um, ``core_rst_n``, ``vmem_``, ``table_error``, ``table_error_clear``, ``scan_en``, ``scan_in`` and ``scan_out``, then the data bits 128 to 255.
   * - east, west
     -
     -
     - none

The pins are placed by ``flow/simd_slice/pins.tcl`` and ``flow/context_engine/pins.tcl``. The partition's pins and the top's north pins avoid the tracks under their level's M5 straps. The top's east and west orders come from OpenROAD's pin placement within the regions that the script gives, so they may change when the top is placed again.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 40

   * - clock
     - pin
     - period
     - reaches
   * - ``core_clk``
     - north edge, x = 528.64 um, M5
     - 909 ps in func, 10 ns in shift
     - every register of the top and, through the top's tree, each partition's ``core_clk`` pin
   * - ``ring_clk``
     - west edge, y = 78.68 um, M4
     - 10 ns
     - the ring side of the ring node only, asynchronous to ``core_clk``

Port budgets count from the mean clock arrival at the registers of the level being timed (specification, Clocking). Insertion delay itself therefore costs the ports nothing, but any offset between the engine's mean and the mean of the registers on the far side of a port comes out of that port's budget. The chip must deliver ``core_clk`` to the top's pin early by the top's insertion (the register mean in the table below), so that the engine's registers and the registers it talks to (the SIMDs' register files, the memory channel, the LDS and the scalar side) arrive together.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - figure
     - specified
     - measured (run)
   * - top register mean after ``core_clk``, SS and FF
     - to be measured
     - 716.3 ps and 454.9 ps, spread 82.0 ps at SS (context_engine_final_9, final report)
   * - top port registers about the top's mean
     - within 30 ps
     - 33.3 ps at SS, 30.3 ps at FF, over the 30 ps (context_engine_final_9, final report)
   * - partition insertion, clock pin to its registers' mean, SS and FF
     - 150 ps target
     - 196.9 ps and 124.5 ps without a driver on the pin (simd_slice_route_8, ``views/simd_slice_*.insertion``), 243.6 ps at SS with the BUFx2 of its SDC (simd_slice_route_8, ``signoff``)
   * - partition port registers about their mean
     - within 30 ps
     - -8.0 to +25.0 ps at SS (simd_slice_route_8, ``make check-clock-slice``)
   * - partitions' registers about the top's mean
     - within 30 ps
     - each partition's clock pin arrival plus its insertion, -5.2 to +8.7 ps at SS, -1.6 to +2.5 ps at FF (context_engine_final_9, ``make check-clock-top``)
   * - clock pin slew at TT
     - 60 ps
     - none over, worst 56.9 ps at ``u_trap_control.u_trap_skid.spare_data[52]_reg/CLK`` (context_engine_final_9, the ECO stage's closing extraction)

The top's tree brings each partition's clock pin in early by the partition's insertion, with a pad buffer in front of any pin that still arrives early after routing. Nothing outside the top connects to a partition's clock pin.

The 5% OCV does not let the insertion cancel entirely. The input and output delays count from one register's clock pin near the mean, which the timer takes late for setup while it takes the capture register's clock early, so about 10% of the insertion comes off every input port's setup window. On context_engine_final_3 that was about 71 ps at SS, and about 45 ps off the hold side at FF (run records, section Input port windows of the second pass). A chip tree that shortens the path to the top's pin does not change this, because the loss is inside the top.

``ring_clk`` may stop between cycles and restart, and the core domain does not depend on it. It needs no balance against ``core_clk``. Every crossing between the two passes a two-flop synchronizer or a register held still by the handshake (specification, Register ring node and reset scheme, section Core-side handshake), and the constraints bound those paths to one core period without a hold check.

Resets
======

Both resets are active low and synchronous to their own clocks, and both are west-edge inputs timed like the other ports of their clock. ``core_rst_n`` (y = 98.08 um) is retimed in two flops and then five distribution flops of equal depth, one for the top's own units and one for each partition, so the top and the four partitions leave reset on the same edge. The engine therefore acts on ``core_rst_n`` four cycles late, and the chip must hold it low for at least four ``core_clk`` cycles (interface specification, Sender rules, S12). ``engine_ready`` (y = 81.56 um) rises in the cycle after every unit has left reset. The chip must keep every input that has no ready (``vmem_*``, ``rfS_wb_*``, ``rfS_rd_busy``, ``rfS_wr_busy``, ``mem_wr_done``, ``mem_rsp_*``, ``sgpr_rsp_*``, ``state_rsp_*``, ``lds_rsp_*``) idle until ``engine_ready`` is high, and must reset the compute unit, its register files and its side of the memory channel together with ``core_rst_n`` (interface specification, Resets at the ports). ``ring_rst_n`` resets only the ring side of the ring node. Either reset may come alone.

Port budgets
============

The SDCs set every port's outside share as an input or output delay against the register nearest the mean clock arrival of the level. They find that register with ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, which they source, so they need that tool installed to be read. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. The uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 14 10 18

   * - top ports (func)
     - edge
     - clock
     - max in and out
     - min
     - left inside
   * - ``rf0_`` to ``rf3_``
     - south
     - ``core_clk``
     - 590 ps
     - 0
     - 292 ps
   * - ``mem_``
     - north
     - ``core_clk``
     - 410 ps
     - 0
     - 472 ps
   * - ``lds_``
     - east
     - ``core_clk``
     - 365 ps
     - 0
     - 517 ps
   * - ``sgpr_``, ``state_``, ``trap_``, ``vmem_``
     - west
     - ``core_clk``
     - 455 ps
     - 0
     - 427 ps
   * - ``core_rst_n``, ``engine_ready``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 15
     - west
     - ``core_clk``
     - 455 ps
     - 0
     - 427 ps
   * - ``ring_in_``, ``ring_out_``, ``ring_node_id``, ``ring_rst_n``
     - west
     - ``ring_clk``
     - 5 ns
     - 0
     - 4.97 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - west
     - ``ring_clk``
     - 455 ps
     - 0
     - 9.52 ns

In shift every port has 5 ns (half the 10 ns period) outside and a min delay of 0, on ``ring_clk`` for the ring ports and chain 16 and on ``core_clk`` for the rest. ``scan_en`` is not held in shift, so its path to every scan flop's scan enable and every clock gate's test enable is timed against that budget, and so are the capture paths at 10 ns. The partition's views carry no arc on ``scan_en``, so the top's sign-off times it to the top's own loads and the partition's sign-off from its pin, each with the full 5 ns, and only the flat timing in shift times the path from the top's port into the partitions.

The min input and output delays of 0 are what the hold side rests on. An input may change at the engine's mean clock edge and not before, so the far register's clock to output and wire must cover any lead of its clock over the engine's mean. An output changes no earlier than the engine's mean edge, so a far register whose clock arrives later than that mean loses the difference from its own hold margin. Hold repair holds the port registers to these terms at FF, with the 8 ps uncertainty and the OCV above, which is why the input ports carry hold buffers.

The partition's budgets follow from the top's floorplan (specification, Port budgets): 610 ps in and out for ``rf_`` (the top's 590 ps and 20 ps for its buffer strip) and 455 ps for every north pin, with min delays of 0. They concern the chip only through flat timing, where the top's ``rf`` pins lead straight to the partitions' port flops.

On the latest top (context_engine_final_9, final report) the worst input port path misses setup by 14.0 ps (register file read data into partition 1), and flat timing across both levels puts it at -33.1 ps.

Power
=====

There is one supply, VDD and VSS, with no power gating. Each level has its own grid, and the top's grid joins the partitions' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - level
     - grid
     - supply pins
   * - ``simd_slice``
     - M1 and M2 rails on the rows, M5 straps 0.12 um wide and M6 straps 0.288 um wide, both on a 5.4 um pitch
     - the M6 straps, 17 for VDD and 17 for VSS, each across the whole core width
   * - ``context_engine``
     - the same in its own rows, M7 straps 0.544 um wide on a 5.4 um pitch over everything, joining every partition M6 pin strap, and an M8 and M9 mesh of 1.9 um straps on a 6.25 um pitch
     - the M9 straps, 168 for VDD and 169 for VSS, each along the whole height of the core

The static drop limit of 3% per rail is shared out because the drops of the levels add along the path from the M9 feed points down to the partitions' rails (specification, Power grid and IR drop). The partition takes 1% and the top 2%. The analysis starts at the M9 feed points, so any drop in the chip's supply above them comes on top of these figures. The percentages are of 0.7 V (13.8 mV is 1.97%).

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - level
     - limit
     - measured by ``signoff``
     - run
   * - ``simd_slice``
     - 1%
     - 0.72% (5.0 mV) at 35.8 mW
     - simd_slice_route_6
   * - ``context_engine``
     - 2%
     - 1.97% on VDD (13.8 mV, in partition 0) and 1.82% on VSS at 208.8 mW
     - context_engine_final_3
   * - both, added
     - 3%
     - 2.69% on VDD (est., two analyses added)
     -

The top's analysis feeds the M9 straps at points on a 50 um pitch both ways for each rail, as the bumps feed the mesh in the plan. The points are at y = 26.071, 76.071, 126.071 and 176.071 um, at x = 9.205 + 50k um for VDD (k from 0 to 20, 84 points) and x = 6.080 + 50k um for VSS (k from 0 to 21, 88 points). ``scripts/power_sources.tcl`` writes them from the top's grid into ``signoff/context_engine.power.toml``. The chip must feed the M9 straps at least this densely, or the top's 1.97% no longer holds.

The SRAM powers in both analyses are the specification's (3.0 mW for each ``fakeram7_64x256``, 2.5 mW for each ``fakeram_256x128`` and 1.5 mW for the ``fakeram7_128x64``), since the SRAM views carry none. The drops and the powers are therefore estimates as far as the SRAMs go.

SRAMs
=====

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 42

   * - macro
     - instances
     - size
     - views
   * - ``fakeram7_64x256``
     - 4 in each partition, 16 in all
     - 33.25 x 46.8 um
     - kit LEF and Liberty, typical only (0.7 V, 25 C), no layout, ``rtl/models/fakeram7_64x256.sv`` for simulation
   * - ``fakeram_256x128``
     - 4 in the top (LDS staging)
     - 16.72 x 84 um
     - kit LEF and Liberty, typical only, no layout, the kit's Verilog model
   * - ``fakeram7_128x64``
     - 1 in the top (collector)
     - 16.72 x 21.6 um
     - kit LEF and Liberty, typical only, no layout, ``rtl/models/fakeram7_128x64.sv``

The kit's SRAMs are abstracts. Their one Liberty view is read into every corner with a 10% derate either way, and their cells in both GDS files are empty, to be replaced by the chip's own SRAM layouts with the same pins. The following rest on these views and are estimates:

- every timing figure of a path through an SRAM, at every corner and at both levels, and the SRAM arcs in the hand-off timing views
- the SRAM share of the power and IR drop figures above
- DRC and LVS inside the macros, which were not checked, since LVS traces metal to the macro pins (the kit has no LVS deck)

Revisions
=========

Two revisions are delivered, the base revision and the second stepping. They share the top, its pins, its power grid and its clock tree, and differ only inside the partition master.

Base revision
-------------

The base revision's views come from the partition of run simd_slice_route_8 and the top of run context_engine_final_9. To rebuild it from a clean checkout (each level's flow runs at the thread count that the Makefile pins for it):

#. ``make slice-views``: the partition through its tree, route, ECO stage, GDS, final reports and views.
#. ``make top-final``: the top on those views, through its GDS and final reports.
#. ``make handoff``: the views into ``build/handoff/``.

The first two run for hours (README, Commands). On the base revision's databases ``make handoff`` took 12 minutes on four threads for both levels, from an empty ``build/handoff``, with a peak of 3.6 GB in one OpenROAD session (a timing view of the top). ``SLICE_BUILD`` and ``TOP_BUILD`` point it at databases in other folders, which it only reads.

Second stepping
---------------

The second stepping starts a staging bank's read-out once 16 rows are written, and a read-out that has lost two cycles to writes stalls save issue for one cycle (specification, Second stepping). It is a layout ECO on the partition master, so it reaches all four instances, and the top stays frozen. Its ports, macros and pins are those of the base revision.

Its RTL and bench are ``eco/stepping_b.patch``, which ``make eco-rtl`` applies to copies of ``rtl/`` and ``tb/`` under ``build/eco``. Lock, design, bench, coverage and mutants pass at both levels, with ``vgpr_save_cycles`` of 1,089 (``make eco-signoff-function``). The layout is built from the base databases by two targets:

.. list-table::
   :header-rows: 1

   * - target
     - what it writes
   * - ``make slice-stepping-b-views``
     - the ECO on the routed partition, its GDS, final reports and views, in ``build/simd_slice_stepping_b``
   * - ``make top-stepping-b``
     - the base top's routed layout read again from its DEF against that partition's abstract into a database of its own, and its GDS streamed again with that partition, in ``build/context_engine_stepping_b``, beside links to the base top's netlist, DEF and SPEF; ``signoff``'s frozen check compares that database with the base top's

``make stepping-b-signoff`` runs ``signoff/simd_slice_eco.toml`` and ``signoff/context_engine_eco.toml`` on these folders, and ``make signoff`` runs it after the base revision's sign-off. On simd_slice_stepping_b_5 the partition gives SIGNOFF PASS. The top gave SIGNOFF OPEN on the earlier base top, context_engine_final_7: 28 checks passed, frozen among them, and slack (setup -14.4 ps at SS, hold -3.9 ps at FF) and electrical (six pins over the 320 ps slew limit at SS) stayed open with that base top's misses. Its run has not been made on context_engine_final_9. Its views are built by

.. code-block:: sh

   make handoff REVISION=eco SLICE_BUILD=build/simd_slice_stepping_b

which writes them into ``build/handoff/eco/`` (15 minutes on three threads for simd_slice_stepping_b_5 with context_engine_final_7). ``TOP_BUILD`` stays the base top, since the top is frozen. The top's GDS is streamed again with the ECO partition's GDS, and the top's timing views are written again with the ECO partition's views. Its netlist, SPEF, abstract and SDCs are those of the base top.

Known misses
============

Each miss stands in the README's known misses or in ``signoff/pending`` (its key in the last column), with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - miss
     - figure
     - run
     - listed as
   * - top setup at SS, func
     - -24.1 ps, TNS -6,586.1 ps (final report), the LDS staging queue's count into its head register; the register file read data into partition 1 at -14.0 ps
     - context_engine_final_9
     - ``context_engine:slack``, ``top_backend``
   * - top hold at FF, func and shift
     - -0.1 ps at one endpoint (final report), the restore distributor into the write skid
     - context_engine_final_9
     - ``context_engine:slack``
   * - top slew at SS
     - five pins over 320 ps, worst 341.5 ps (final report)
     - context_engine_final_9
     - ``context_engine:electrical``
   * - top port registers about the register mean
     - 33.3 ps at SS, 30.3 ps at FF, against 30 ps (final report; ``signoff`` holds them to 45.45 ps)
     - context_engine_final_9
     - not listed: ``signoff``'s clocks check does not fail on it
   * - flat timing across both levels
     - func: setup -33.1 ps at SS (``rf1_rd_data`` into partition 1), hold -6.1 ps at FF (``rf0_rd_data`` into partition 0, partition 2's save buffer into port 2's save skid). Shift: the same hold, setup +398.8 ps
     - context_engine_final_9 with simd_slice_route_8
     - ``flat_timing_func``, ``flat_timing_shift``
   * - partition clock insertion
     - 243.6 ps against 150 ps (196.9 ps without the SDC's driver)
     - simd_slice_route_8
     - ``clock_boundary_simd_slice``
   * - top's own size
     - 36,963 logic cells and 12,870 flops against 17,000 and 7,000 planned, with a 90 um north band against 40 um
     - ``make ci`` on the frozen RTL, context_engine_place_16
     - ``size_check_context_engine``
   * - locked cell limits
     - the locked limits allow 46,000 and 34,000 cells, so the project's size check holds each level to 1.5 times the plan instead
     -
     - ``locked_cells``
   * - first pass of the top after its ECO stage, superseded by the second pass
     - setup -58.0 ps, hold -2.8 ps at FF (``signoff`` slack), -11.3 ps by the ECO stage's extraction
     - context_engine_eco_7, context_engine_final_2
     - README
   * - top input ports' hold at FF after the tree, superseded by the routed figures above
     - memory read data into the restore distributor -22.9 ps, trap inputs into the trap skid -22.6 ps
     - context_engine_cts_6, context_engine_cts_3
     - README
   * - restore distributor's low-half clock gate enable after the tree, superseded by the routed figures above
     - setup -40.6 ps
     - context_engine_cts_6
     - README
   * - testbench coverage
     - no case with 32,767 outstanding write beats, no wrap of the 16-bit completion counters, no ``mem_wr_done`` with nothing outstanding, and ``trap_done_valid`` checked only for not being early
     -
     - README
   * - restore time at long memory latency
     - 2,838 cycles for 128 VGPRs at a read latency of 200 cycles with one bank of credits, against 1,270 at a latency of 4 (directed simulation, not kept)
     -
     - README
