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

Not checked
-----------

Clock tree, routing and DRC were not run. Hold is at SS with ideal clocks.
The partition is timed through a view written with a trial clock tree that
is not kept, and the SRAMs through their typical views with a 10% derate, so
interface and SRAM paths are estimates.
