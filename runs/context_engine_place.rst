Top placement, first runs
=========================

These runs took ``context_engine`` from synthesis to detailed placement with
the project's flow (``make top-report``), the four partitions read as the
placed partition's abstract and SS timing view. Timing is at SS with ideal
clocks, 5% OCV and the 27 ps setup uncertainty.

Synthesis
---------

The top's own logic came out at 39,241 cells with 12,080 flops, against the
plan's 17,000 cells and 7,000 flops. The register slices alone hold 1,081
flops each, the write arbiter 2,690, the LDS staging 1,422, the collector
1,054 and the restore distributor 1,034. The cell count is already over the
34,000 of the top's limits before scan, repair and the clock tree.

Run 1: repair stalled on the scan enable
----------------------------------------

Timing-driven global placement and then ``repair_design`` both stood still
for over ten minutes at their first step. A stack sample showed the time in
``stt::SteinerTreeBuilder::makeSteinerTree`` under ``RepairDesign::repairNet``.
The net was ``scan_en``, with 12,207 loads across the 1 mm block, whose
Steiner tree the repair rebuilt after every buffer.

The flow now splits the scan enable into spatial groups of 48 loads, each
behind a BUFx4 at its centroid, before the repair (255 groups at the top, 85
in the partition). ``repair_design`` then took under a minute. Global
placement at the top is driven by wirelength and routability only.

Run 2: units spread along the band
----------------------------------

With wirelength alone the register slices of all four partitions gathered at
the middle of the band, up to 600 um from their partitions, and the worst
path failed by 1,477 ps. Fences (``dbRegion``) for the slices, the LDS
staging and the west column made the placer diverge (GPL-0305), with
negative utilization reported for the slice regions. The flow instead fixes
the flops of each unit in its area for global placement and releases them
for legalization: each register slice over the lower half of the band above
its partition, the LDS staging over the east column above its SRAMs, and the
collector, trap control and ring node over the west column.

Run 3: the LDS stream's ready
-----------------------------

With the units in their places the worst path still failed by 1,368 ps::

    u_lds_staging.u_queue.out_valid[0]_reg/QN        (x 1020, east column)
    _33307_/Y (AND3x1_ASAP7_75t_SL)                  (x 548, write arbiter, stream 5 hold load)
    _33373_/Y (AO21x1_ASAP7_75t_R)                   (x 1036, LDS queue pop)
    u_lds_staging.u_queue.g_entry[0].stored[144]_reg/D
                                                     -1368.2   slack (VIOLATED)

The write arbiter forms ``stream_ready`` from ``stream_valid`` in the same
cycle (``stream_ready[s] = hold_load[s] || grant[s]``), and the LDS queue
pops on it. The LDS staging sits in the east column and the arbiter in the
middle of the band, so the valid, ready and pop make a round trip of about
1 mm in one cycle, behind 20 repeaters. No placement closes this. The
arbiter needs a registered ready on each stream input, for example a
two-entry skid buffer beside the arbiter, so that each long wire runs from
flop to flop. The same holds for the collector's stream from the west
column.

The run also showed that the packing of port flops filled each row of the
east edge with one flop and then fell back to rows across the block, which
put the flop of ``lds_wr_data[144]`` 1,000 um from its pin. The packing now
moves inward from the east edge and refuses any place more than 20 um from
the pin.

Run 4: after the RTL cut the round trips
----------------------------------------

The RTL then gave every stream's ready its own flop at the arbiter, split
the LDS queue's first entry into one register for the ``lds_wr`` pins and
one for the save stream, and wrote each reset distribution flop apart
(synthesis keeps them). ``make top-place`` stopped at its placement check::

    [ERROR DPL-0033] detailed placement checks failed.
    DPL-0004 Placed in rows check failed (3120)

A scratch copy with that check made non-fatal gave WNS -745.5 ps and TNS
-670 ns. The 200 worst endpoints all lie in the LDS staging::

    u_lds_staging.u_queue.out_valid[0]_reg -> wire 359 ps -> NOR2 (pop, placed toward the arbiter)
      -> AO21x2 738.8 ps (unbuffered wire back east) -> g_head[1].head[78]_reg/D   -745.5

The placement, driven by wirelength, still pulls the queue's pop gate toward
the arbiter, and repair leaves the return wire unbuffered. The next changes
are to keep the pop logic at the LDS end (a copy of the LDS valid flop for
the arbiter, or the gate held in the east column by the flow), to put a
register in the middle of the band on the crossings between the west and
east columns (``lds_start`` and its fields, ``lds_busy``, ``lds_done``), and
to find the rows that the detailed placement check rejects. This run is not
a checkpoint of the flow; its database was not kept.

Run 6: the partitions connected
-------------------------------

The placement check failure of run 4 came from the channels, not from the
cells: the taps and end caps stood in rows under the placement blockages of
the 5 um gaps and of the strip between the partitions and the band::

    [WARNING DPL-0004] Placed in rows check failed (3120).

All 3,120 were ``TAPCELL`` and ``PHY_EDGE`` cells in those blockages. The
floorplan now cuts the rows under every blockage, so no tap lands there.

Linking the top showed a second fault, present in every earlier run::

    [WARNING STA-0201] .../synth.v line 229588, instance u_slice0 port rf_rd_data not found.

The partition's timing view gave each bus bit as a pin of its own, so every
bus port of the four partitions (RF data, save and restore data, commands,
notifications, scan) was left unconnected at the top. Runs 1 to 4 timed the
top without a single path into or out of a partition. Run 6 reads the same
placed partition views with their bits grouped into buses.

The run also took the first RTL and flow fixes for run 4's paths: the LDS
read queue's data selects follow the occupancy alone, the LDS start, its
fields, busy and done pass a relay register in the middle of the band, and
each scan chain starts and ends at a flop next to its west-edge pin. The
scan pins then met their budget (``scan_in[13]`` +350.6 ps, ``scan_out[13]``
+311.2 ps), as did the register file ports (``rf0_wr_data`` +145 ps).

::

    u_slice3/vmem_issue_tag[5]      slew 4160.5 ps at the pin   -602.1
    u_lds_staging.u_queue.out_valid[1]_reg/D                    -513.2
    u_lds_staging.input_enable_reg/D                            -486.4
    u_reset.engine_ready_reg/D                                  -394.0

- The notifications reach the partitions' pins from one INVx8 700 um away.
  The partition views carry no transition limit, so repair never buffered
  the net.
- The LDS queue's pop gate still stood at x 466, by the arbiter, because the
  queue's valid flop drives both the gate and the arbiter.
- ``engine_ready`` crosses 900 um to the LDS staging in one cycle.
- The reset tree, built by synthesis without places, ran from the reset flop
  at x 225 out to x 860 and back to the west column.

Run 7: reset tree by place, whole centre units anchored
-------------------------------------------------------

Fixes: ``set_max_transition 320`` in both modes' constraints, the read
queue's transfer formed from its occupancy and a local copy of the direction
instead of the valid flops, ``engine_ready`` relayed to the LDS staging, the
notification stage anchored 400 um east of its input flops, every flop of
the arbiter, distributor and address generation anchored in the band's
centre, repair passes raised from 2 to 6, and the top's own detailed
placement script, which rebuilds the reset tree by place.

The run was worse (WNS -674.0 ps, 2,203 failing endpoints). Nearly every
path began at the reset: the new inverter for the tree's inverted loads had
been grouped with the leaves of the first branch, at x 30, while its output
fed the east column. The anchoring of whole units also spread each bit's
six holding registers over 400 um in name order, and the beat multiplexer
followed them.

Run 8: inverter fixed, control flops only
-----------------------------------------

The inverter now joins the reset net after its tree is built, beside the
flop, and only the control flops of the centre units are anchored. WNS
improved to -288.4 ps. The remaining paths crossed the band in one cycle
from a flop at one end to logic at the other, or met a far signal in a gate
placed at the wrong end::

    u_trap_control.lds_start_reg (x 24)  -> address generation adder        -288.4
    u_trap_control.cmd_valid[0]_reg      -> g_port[0] command registers     -272.1
    u_lds_staging.word_ready_reg (x 1023) -> distributor beat select (x 490) -240.8
    u_state_collector.stream_valid_reg (x 9) -> arbiter round robin           -179.1

Run 9: timing-driven global placement
-------------------------------------

With the scan enable grouped and the reset tree rebuilt before it, the
timing-driven global placement ran without stalling (820 s). Also in:
address generation takes the relayed LDS start and fields, the LDS
staging's restore ready reaches the distributor through a relay flop, the
distributor's low half selects on its own flops, and trap control and the
collector fill the upper part of the west column. Before repair only 149
endpoints failed (897 in run 8), and 25 after it, but one path got worse::

    u_trap_control.command_base[4]_reg (west) -> OR3 (x 404) -> XNOR2 (x 61)
      -> OAI21 (x 461) -> u_address.g_address[2].address[8]_reg/D            -583.3

The partition stream's start address is an addition on the trap base that
trap control sends across 500 um, and its gates were strung between both
ends. The other misses were two scan hops of 900 um (-163.8 ps), and gates
that meet the collector's ready or valid placed in the west column with
their outputs running back to the centre (-57.0 ps).

The place stage of run 9 first stopped on a name clash when the reset tree
was rebuilt a second time (``ODB-0440``); it was rerun on the same global
placement after the fix.

Run 10: relays beside address generation, gates pulled to their loads
---------------------------------------------------------------------

Fixes from run 9's paths:

- The partition stream's start and its fields (base, VGPR count, direction)
  pass a relay register beside address generation, so the start address
  adds from flops there. The stream starts two cycles after acceptance
  instead of one.
- The distributor's own logic reads a local copy of its valids (a beat is
  held, and its stream), so the gate that meets a destination's ready has
  no other input from the far end.
- After the final global placement, the buffers that the timing-driven
  placement kept are taken out, and each gate whose loads stand together at
  least 150 um away is moved next to them, unless two of its inputs come
  from where it stands. Repair then buffers the nets again.
- The scan chains run east across the block over every 32nd flop of the
  serpentine and back west over another set, with the partition's chain
  joined where the way back passes its pins. The longest hop fell from
  900 um to 93 um.

WNS improved from -583.3 ps to -124.3 ps, with 76 failing endpoints. The
rest are the restore word bus and the beat multiplexer::

    u_restore_distributor.beat_data[146]_reg -> BUF (x 696) -> BUF (x 405)
      -> INVx13 (x 321) -> BUF (x 446) -> BUF (x 604) -> u_lds_staging.in_data_q[146]_reg/D   -124.3
    u_write_arbiter.slot[1]_reg -> NAND2 -> 15 load_slew buffers 10 um apart
      -> OA22 -> u_write_arbiter.u_write_skid.out_data[195]_reg/D                           -99.1

Each word bus bit runs from the west column to the east column behind an
inverter that synthesis placed in its tree, and the beat multiplexer's
select reaches its 512 bits through a chain of buffers that repair strung
along the memory pins.

Run 11: long nets rebuilt by place
----------------------------------

The rebuild by place that served the reset now covers every tree of
buffers and inverters below a net with at least 64 leaf pins over more than
100 um, or spanning more than half the block (562 trees, among them the 256
word bus bits and the beat multiplexer's selects). WNS improved from
-124.3 ps to -99.2 ps, with 42 failing endpoints, and every one of them now
starts at the reset::

    u_reset.top_rst_n_reg (x 435) -> inverter -> 2 wire buffers -> tree buffer
      -> AND2x6 (reset and start) -> its own tree to the LDS counters
      -> u_lds_staging.request_count[8]_reg/D                                 -99.2
    u_reset.top_rst_n_reg -> tree buffer -> AND2x6 -> 4 wire buffers (90 ps each)
      -> u_trap_control.cmd_valid[3]_reg/D                                    -47.5

Synthesis folds the synchronous reset into each register's next-state
logic, so the reset's 370 leaves are gates, and the farthest (the LDS
counters, 600 um from the flop) still need more than a cycle.

Run 12: the reset by region
---------------------------

The five reset distribution flops hold the same value, and synthesis keeps
them apart, so each now also resets the top's units nearest its
destination: partition 0's flop the west column and the notifications,
partition 3's the LDS staging, each partition's flop its register slice,
and ``top_rst_n`` only the units in the middle of the band. Every unit
still leaves reset on the same edge, and no reset net spans the block.

The run met the target, with one endpoint failing by 20.6 ps::

    u_trap_control.u_trap_skid.out_data[92]_reg -> trap acceptance logic -> AND2x6
      -> 4 wire buffers (90 ps each) -> u_trap_control.cmd_valid[3]_reg/D     -20.6

The flop ``cmd_valid[3]`` had stood at x 20 after global placement and at x
686 after detailed placement. The rebuild of its fanout tree (partition 3's
register slice, address generation and trap control) had moved it to the
centroid of its loads, leaving its own input logic in the west column.
Run 13 let the rebuild move only a flop whose input is another flop, such
as a reset distribution flop.

Run 13: flops kept beside their input logic (reverted)
-----------------------------------------------------

With that rule in, ``cmd_valid[3]`` stayed in the west column, and two
other paths failed instead::

    u_trap_control.cmd_valid[3]_reg/QN -> wire buffer (433 ps) -> ...
      -> u_trap_control.collector_base[2]_reg/SI                             -170.0
    u_trap_control.cmd_valid[0..3] (west) -> u_partition_relay_gate.u_icg/ENA  -108.8

The flop's output net now carries both its loads 700 um east and, as the
next link of a scan chain, a flop beside it, and repair put that local load
behind the long branch. The partition relay's clock gate takes its enable
from the same four flops, 500 um away. The rule is taken out again, so the
flow reproduces run 12, whose stages all stand up to date with it. The
next steps are to load the relay registers every cycle (their sources hold
still between starts, so no clock gate and no far enable is needed) and to
keep scan hops off flops whose outputs leave the column.

Summary
-------

All figures at SS with ideal clocks, 5% OCV and 27 ps of setup
uncertainty, after detailed placement, with the placed partition views
taken at the start of run 6 (``simd_slice`` 219.2 x 85.6 um).

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 14

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
     - cell area (um2)
   * - 6
     - -602.1
     - -29.3
     - 314
     - 55,196
     - 9,110
   * - 7
     - -663.4
     - -425.8
     - 2,203
     - 57,325
     - 9,474
   * - 8
     - -288.4
     - -90.7
     - 826
     - 56,296
     - 9,343
   * - 9
     - -583.3
     - -4.4
     - 25
     - 57,842
     - 8,821
   * - 10
     - -124.3
     - -2.6
     - 76
     - 53,640
     - 9,449
   * - 11
     - -99.2
     - -2.1
     - 42
     - 54,890
     - 9,660
   * - 12
     - -20.6
     - -0.02
     - 1
     - 54,834
     - 9,643
   * - 13
     - -170.0
     - -0.28
     - 2
     - 54,824
     - 9,642

Hold is +12.7 ps in every run. Utilization is 65% of the core, with 2.6%
SLVT cells in run 12. The picture ``runs/context_engine_placed.png`` shows
run 12. The report stage's 1,400 pixel picture draws no standard cells at
the top's width, so it was saved at 0.25 um a pixel with the same display
options and scaled to 1,600 pixels.

Not checked
-----------

Clock tree, routing and DRC were not run. Runs 6 to 13 stopped after
detailed placement, so their global route overflow was not measured (run
6's report stage was stopped in the router's overflow passes). Hold is at SS
with ideal clocks. The partition is timed through a view written with a
trial clock tree that is not kept, and the SRAMs through their typical views
with a 10% derate, so interface and SRAM paths are estimates. The
partition's own scan outputs leave it 390 to 570 ps after the clock, since
its chains do not end next to their pins.

Runs 14 to 18: the band's height
================================

Run 5 showed that the 40 um band cannot carry the top's wiring on the routed
partition's size. These runs placed the top on the partition of run
simd_slice_route_6 (223.78 x 90.99 um) with taller bands and judged each at
the global route, with the route stage's layer adjustments.

Run 14: 60 um band
------------------

A band of 222 rows (60 um) at the placement density of 0.60. The partition
views of this run had lost their bus pins (the view script wrapped the bus
groups that OpenROAD now writes itself a second time), so its timing does
not count, and the placement was timing driven on the top's own paths only.
Three rounds of global routing left an overflow of 52,638::

    Total         12223853       4258632           34.84%            23 / 24 / 52638

Sorted by place, 85% of the horizontal overflow lay between x = 500 and
600 um, the band's centre, over the band's whole height and down into the
empty cells over the third partition, where the router had pushed wires
with no capacity at all. The 100 um around the centre held 17,000 cells
(2,970 um2, half the rows' area): the write arbiter, the restore
distributor, address generation and the gates between them. The rest lay
in the west column and over the first partition's west end, where the
collector's two word registers, held to the 30 um column, stood from
y = 71 to 148 um and used up its vertical tracks.

Run 15: 90 um band at density 0.60
----------------------------------

The same with 333 rows. Global placement spent 45 minutes in its
routability loop at a weighted congestion of about 1.17 without reaching
its target, and was stopped by hand in favour of run 16.

Run 16: 90 um band at density 0.35
----------------------------------

Fixes: 333 rows, a placement density of 0.35 instead of 0.60, so that the
centre spreads out, and the collector's flops in the upper half of the
band's west end (x = 19 to 141 um) instead of the column. Global placement
ended at a weighted congestion of 1.11 (1.22 in run 14), and global routing
with the route stage's adjustments had no overflow::

    M2             2294500        797030           34.74%             0 /  0 /  0
    M4             3117881       1402708           44.99%             0 /  0 /  0
    M6             2257170        741683           32.86%             0 /  0 /  0
    Total         16688387       4078093           24.44%             0 /  0 /  0

Setup failed on 12 endpoints by up to 344 ps (TNS -849 ps), all of them
within about 60 ps except two::

    u_partition_relay_gate.u_icg/ENA                  -329.3
    u_trap_control.collector_base[33]_reg/SI          -344.1
    u_trap_control.trap_done_error_reg/D               -65.1

Both start at the trap command valid ``cmd_valid[3]``. The repair drove
340 um of its net from one buffer (434 ps of wire), and the scan neighbour
next to the flop was fed from the end of that wire.

Runs 17 and 18: long wires
--------------------------

Run 17 gave the repair a repeater every 150 um at most
(``repair_design -max_wire_length 150``), and run 18 also kept the flops in
place when the high fanout trees are rebuilt after global placement. Both
left the two paths as they were (-318.1 and -268.1 ps). In the database the
net runs from x = 217 to 591 um in one piece: the tree rebuilt by place had
put ``cmd_valid[3]``'s scan neighbour and the relay's gate into a group
whose buffer stood at x = 652, so the signal ran east 430 um and came back.

Run 19: the trap command's relay, loads near the driver, macros on tracks
-------------------------------------------------------------------------

Fixes:

- The relay's clock gate in the band takes its enable from a flop of its own
  in trap control (``partition_start_any``, the accept of the same cycle as
  ``cmd_valid``), so that wire has one load. The bench passed all runs with
  the change (``vgpr_save_cycles`` 1,102).
- A tree rebuilt by place leaves the loads within 30 um of its driver on the
  driver's net, and after global placement it no longer moves the driving
  flop.
- Every hard object goes onto the site or row grid and then moves by whole
  sites or rows until its pins lie on the top's tracks (design review item
  21): the LDS SRAMs at y = 2.16 um, the collector's SRAM at 101.52 um and
  the partitions at x = 36.288, 265.248, 493.776 and 722.736 um.

Setup and hold are met after detailed placement, and the global route has
no overflow::

    final |  11 |  195 |  12 |  2 |  7 |  -0.0% |  0.308 | ... | 0 | u_write_arbiter.u_write_skid.out_data\[375\]_reg/D

    M2             2294210        822541           35.85%             0 /  0 /  0
    M4             3118046       1389768           44.57%             0 /  0 /  0
    M6             2256673        718064           31.82%             0 /  0 /  0
    Total         16687752       4053343           24.29%             0 /  0 /  0

The worst endpoints are the memory write skid's data (+1.6 ps) and the LDS
read queue (+2.2 ps). The picture ``runs/context_engine_placed.png`` shows
this run, saved at 0.25 um a pixel and scaled to 1,600 pixels.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 14 14 14

   * - run
     - band
     - density
     - WNS, ps
     - TNS, ps
     - overflow
     - cells
   * - 14
     - 60 um
     - 0.60
     - not valid (views without bus pins)
     - not valid
     - 52,638 (3 rounds)
     - 
   * - 16
     - 90 um
     - 0.35
     - -344.1
     - -849
     - 0
     - 55,088
   * - 17, 18
     - 90 um
     - 0.35
     - -318.1
     - -801
     - 0 (run 16's routes)
     - 
   * - 19
     - 90 um
     - 0.35
     - +1.6
     - 0
     - 0
     - 56,246

The partition views of runs 16 to 19 come from the placed partition of run
simd_slice_route_6, with its trial clock tree (insertion 219 to 322 ps),
which has the routed partition's size and pins. Hold is +10.5 ps at SS with
ideal clocks. The top's clock tree, routing and sign-off were not run in
these runs.

Runs 20 and 21: west pins clear of the collector's SRAM, long wires again
-------------------------------------------------------------------------

Run 20 kept the west pins out of the stretch beside the collector's SRAM and
its row halo (design review item 16), which moved the pins and so the whole
placement. Setup then failed by 46.8 ps (TNS -298 ps) at trap control's
completion targets, behind another long wire::

    u_write_arbiter.beat_accepted_reg/QN                   55.5
    wire42670/Y (BUFx16f, 61.0 fF)                         82.5
    wire42667/Y (BUFx12f)                                 358.6   350 um from one buffer
    ... six OR gates of the completion compare ...
    u_trap_control.done_target[1][13]_reg/D                        -46.8

A repair with a repeater every 150 um at most, run by hand on that placed
database, found eight such wires and took this path to +74.9 ps. Setup
repair takes out repeaters that it finds slack (``Removed 7 buffers``) and
legalizing moves the others, after the electrical repair has run. The place
stage therefore repairs long wires once more after setup repair (65 long
wires, 100 buffers in run 21).

==========  ==========  ==========  ==========  ==========  ==========
run         WNS, ps     TNS, ps     hold, ps    overflow    cells
==========  ==========  ==========  ==========  ==========  ==========
20          -46.8       -298        +11.8       0           56,375
21          +0.2        0           +11.8       0           56,475
==========  ==========  ==========  ==========  ==========  ==========

The global route of run 21 again had no overflow (M2 35.7%, M4 44.5%, M6
31.7% used). The picture ``runs/context_engine_placed.png`` now shows run
21. The place stage took 203 s and the report stage, with its ten rounds of
global routing, 1,003 s, both on four threads.
