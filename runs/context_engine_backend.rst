Top placement on the routed partition's size, and its global route
==================================================================

Run context_engine_place_5 placed the top with the RTL that carries write
completion, one-bank restore credits and the LDS relay, on the abstract of
the partition of run simd_slice_route_3 (221.7 x 90.2 um, taken from its
placed database, which has the routed partition's size and pins). It ran
``make top-report`` with four threads, then a global route with five
congestion passes to judge routability before the clock tree.

Placement
---------

Global placement took 19 minutes and reported a weighted congestion of
1.35 with 86% artificial inflation of the cells::

    [INFO GPL-1005] Routability final weighted congestion: 1.3465
    [INFO GPL-1012] Total routability artificial inflation: 2817.61 (+86.15%)

After repair at detailed placement the worst path failed by 263.7 ps, with
TNS -55.0 ns over 1,295 endpoints. The worst endpoints are the restore
distributor's beat registers, fed from ``mem_rsp_data`` at the north pins::

    final | ... | -263.674 | -54993.3 | -115137.0 | 1295 | u_restore_distributor.beat_data\[158\]_reg/D

Global route
------------

The top routes on M2 to M7 and crosses the partitions on M7 only, since the
partition abstract blocks M1 to M6 over its whole area. The global route
did not converge::

    Layer   Resource   Demand    Usage   Overflow
    M2      1228345    1081212   88.0%   344404
    M4      1691214    1334498   78.9%   186908
    M6      1279506     795533   62.2%    57577
    M7      1274914      80215    6.3%     6967
    Total   9124292    4790164   52.5%   745294

The total wire length is 3.07 m, against 0.32 m inside one partition. The
die is 1,049 x 141 um. The partitions stand from y = 5.1 to 95.3 um, so
the north band above them is 46 um tall. Of the overflow in the
congestion report, 95% lies between x = 300 and 700 um, in the band and
over the two middle partitions, and 68% is in global cells with no capacity
at all, over the partitions, where the router found no other way.

The band was sized in the plan for about 1,100 nets across its worst cut
and for 17,000 cells of top logic. The top's own logic in this run is 37,511 cells with
12,752 flops, and every wide bus (each partition's 256-bit save and restore
streams, the 512-bit memory channel and the LDS streams) is registered in
a skid buffer on both sides and once more in a register slice, so the band
holds several copies of every wide bus. The band cannot carry that wiring, and
no setting of the router will change it. The next steps are a taller north
band, sized from the measured cut, and fewer copies of the wide buses in
the band.

Not run
-------

The clock tree, detailed routing, GDS and the sign-off of the top were not
run, because the flow starts detailed routing only from a global route
without overflow and with timing nearly met. The top's project checks
(scan shift through the partitions, flat timing, clock arrival at the
partition pins) therefore have no routed top to run on.

Clock tree trial on the 60 um band
==================================

The shared tree stage (``flow/common/cts.tcl``) ran once by hand on the
placement of run context_engine_place_14, with the placed partition's views,
to see how the top's tree behaves before the floorplan was settled. It is
not a run of the flow. The builder put 70 sinks on the macro tree and 1,325
on the register tree above the clock gates, with a path depth of 12 to 13
on the register tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 70 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1325 sinks.
    tree at SS: mean 785.1, 728.1 to 1164.8, port registers within 54.7 of the mean

The registers' arrivals spread over 437 ps, the trims of the stage moved
registers without narrowing it, and after the tree the worst setup slack
was -648 ps and the worst hold slack -477 ps, with 1,662 failing setup
endpoints. The tree stage of the partition, which holds one unit's flops in
220 x 90 um, does not carry over to a 1 mm top with some 70 clock gates, so
the top gets a tree stage of its own: the cause of the spread and of the
hold misses was still being traced when this was written.

Top clock tree stage (context_engine_cts_1 and _2)
==================================================

The top got a tree stage of its own, ``flow/context_engine/cts.tcl``, after
the trial above. On an earlier placement (run 18) we traced the trial's
faults to four causes. The builder put all 65 clock gates and the four
partition pins on one macro tree, with about 11,400 gated flops hanging
below it. It padded that tree with 215 delay buffers to meet the register
tree, which put the insertion at 785 to 841 ps. It fed the ring node's leaf
from x = 852 um (1,180 ps, the -477 ps hold). And it balanced the partition
pins to the view's latest clock path instead of its mean.

The new stage works in layers. Ungated registers get a tap per group of up
to 128 in each of 16 tiles, and the builder makes compact local trees below
taps and gates without insertion delays. A binary trunk of three levels runs
along the middle of the band, with the same wire and repeater count on
every path. Loads hang on it in groups of up to six, with pad chains so
that each arrives on time. Each partition pin is brought in early by the
insertion that its view gives (the midpoint of its min and max clock tree
paths, 165.3 ps at SS and 108.7 ps at FF). Port registers more than 20 ps
off the mean move to a nearby leaf of their own gate.

Both runs ran ``make top-cts`` on eight threads on the placement of
context_engine_place_21, with the views of simd_slice_route_6. The tree
came out the same in both::

    tree at SS: mean 642.8, 597.6 to 664.2, port registers within 21.4 of the mean
      u_slice0/core_clk at 476.3 ps, -1.2 against the mean less 165.3
    tree at FF: mean 413.0, 379.0 to 438.9, port registers within 25.9 of the mean

Clock gate enables
------------------

Run 1 ended at -127.1 ps on the enable of port 0's save skid gate. The
enable's last gate (an AOI21) stood at x = 519 um, next to the write
arbiter, while the partition pin that feeds it is at x = 134 um and the
clock gate at x = 190 um, so ``save_valid`` crossed 394 um of the band and
came back. Placement timed the gates with ideal clocks. A built tree
reaches a gate about 130 ps ahead of its registers, and that only shows
after the tree. Run 2 adds a step before timing repair. Where an enable
fails, its last gate moves next to the clock gate and the repeaters around
it come out. In run 2 it moved 14 such gates, the farthest 394 um. Tried by
hand on the database of run 1, the step took that path from -127.1 to
+5.5 ps.

Input ports
-----------

What is left are input ports into the trap skid and the restore
distributor, 20 of them over -19 ps. Their launch is a reference
register's arrival, late by 5% for setup and early by 5% for hold, with no
common path to credit. The capturing registers also sit on other branches
than the reference, and those branches scale differently between corners.
One capturing register is 23 ps ahead of the reference at SS and 29 ps
behind it at FF. So hold at FF needs about 90 ps on these paths, while the
455 ps budget leaves them about 300 ps at SS. Hold repair put eight BUFx2
(RVT) on ``trap_sgpr_count[5]``, 290 ps at SS, and left 49 ps of hold slack
at FF.

Run 2 adds a last setup pass after hold repair, which keeps the hold
buffers. It brought the paths to +10 ps before legalization, but the
legalization of 14,420 hold buffers undid it. Tried by hand on run 2's
database, setup repair reached +0.03 ps by swapping those hold buffers to
SLVT, which takes back most of their hold delay. These paths have almost
no window left. A tree with less insertion, or with the same cells on every
branch, would widen it.

=====================================  ===============  ===============
figure                                 run 1            run 2
=====================================  ===============  ===============
setup WNS at SS                        -127.1 ps        -59.4 ps
setup TNS at SS                        -1,760.3 ps      -1,262.7 ps
hold WNS at SS, FF                     +13.6, -9.1 ps   +13.6, -9.1 ps
register mean at SS, FF                639.3, 410.4 ps  639.3, 410.4 ps
register spread at SS                  67.3 ps          67.3 ps
port registers off the mean at SS, FF  19.7, 23.8 ps    19.7, 23.8 ps
clock buffers                          2,827            2,827
hold buffers                           14,423           14,420
cells                                  73,847           73,849
stage time, eight threads              27 min           29 min
=====================================  ===============  ===============

Most of the hold buffers sit on input ports and partition pins, where the
5% derates of a 640 ps insertion apply without a common path.

Project checks on the tree database
-----------------------------------

The top's own checks ran for the first time on the database of run 1,
with placement estimates for the top and the routed partition of
simd_slice_route_6 (``make checks`` targets with ``TOP_DB`` set to that
database). They first showed faults in the scripts that the partition
never met: 17 inner nets that keep the name of a ``scan_out`` port, about
1,100 nets named as instances, and partition buses split by bit. With those
fixed, the checks gave:

==================  =======  ====================================================
check               verdict  figures
==================  =======  ====================================================
scan shift          pass     17 chains, 29,157 flops, none off a chain
figures             pass     SLVT 2.21% of 73,610 cells, channels 4.67 to 5.18 um
clock boundary      pass     partition pins -0.8 to -5.9 ps off the top's mean
flat timing, func   fail     setup -14.0 ps, hold -49.9 ps (SS), -36.4 ps (FF)
flat timing, shift  fail     hold -24.2 ps (SS), -21.8 ps (FF)
==================  =======  ====================================================

Two of these verdicts were wrong, as found later (below): the clock
boundary figure came from the partition's view, and flat timing had
parasitics on one partition only.

Flat timing read one SPEF of five
---------------------------------

In this OpenSTA, ``read_spef -corner X`` starts a new parasitic set for
that corner and drops what earlier reads put in it. The flat check read the
top's SPEF and then the partition's onto each of the four instances, each
with ``-corner``, so only the last read survived (the partition on
``u_slice3``). The top and the other three partitions had no wires, and the
top's register mean came out at 392 ps instead of 639 ps. A read without
``-corner`` is no cure either: it adds to one set shared by both corners,
which sta reduces once with the pin loads of whichever corner asks first,
so FF then used SS pin loads on 204,173 of 210,118 nets.

The check now starts each corner's set with its first read and adds the
other reads to it by name, top first. Two guards were added. Every net of
every SPEF, in every instance, must carry at least the SPEF's total
capacitance at both corners, with the same wire capacitance in both, and
``report_parasitic_annotation`` must list no loaded driver without
parasitics. With the old reads put back, the guards failed (179,285 nets
without their parasitics, 165,269 loaded drivers bare at SS). On the same
database of run 1 the corrected check gives:

==================  ==========================  ==========================
figure              read before (invalid)       corrected
==================  ==========================  ==========================
func setup at SS    -14.0 ps                    -150.5 ps (TNS -42,400 ps)
func hold, SS / FF  -49.9 / -36.4 ps            +13.6 / -1.4 ps
shift hold, SS / FF -24.2 / -21.8 ps            +22.6 / +2.4 ps
==================  ==========================  ==========================

The worst setup path runs from the partition's ``out_valid`` register
(clocked at 731 ps) through about 20 repeaters to the enable of the save
skid's clock gate at the top (clocked at 488 ps). The next ones come in
from ``rf*_rd_data`` at about -37 ps. Both modes still fail on the
partitions' ``done_wave`` outputs, which the top leaves open because trap
control tracks completion itself.

The partition's insertion
-------------------------

The partition's view puts its insertion at 165.3 ps at SS, the midpoint of
its min and max clock tree paths (102.2 and 228.5 ps). Those are extremes.
The min is an SRAM clock pin, which the partition's tree brings about 80 ps
ahead of its flops, and the max is its latest flop, both with the derates
taken out. The partition's own level measured 243.6 ps (``signoff``) and
255.2 ps (its project check, on placement estimates), but both include the
BUFx2 that its SDC puts on the clock port, about 47 ps at SS. In context the
top's tree drives that pin.

Timed flat, with both levels' netlists and parasitics, the partitions'
flops arrive 202.3 ps after their clock pin at SS and 118.9 ps at FF. The
same mean measured on the routed partition alone, with no driver on the
clock port, gives 196.9 ps at SS and 124.5 ps at FF. A new step of the
partition's views stage writes that figure beside the views
(``views/simd_slice_SS.insertion``), and the top's tree now balances to it.
On the tree of run 1 the partitions' flops came 32.7 to 37.9 ps after the
top's mean at SS (17.4 to 22.5 ps at FF), over the 30 ps that the clock
plan allows. The clock boundary check now measures the partitions in
context in the same way instead of reading the view.

First top route (context_engine_route_1)
========================================

``make top-route`` ran on eight threads from the tree of run
context_engine_cts_2. The route stage starts with a global route of up to
50 congestion passes, without leaving overflow. At placement, run 21 needed
all of its ten passes to reach no overflow. After the tree, which added
2,827 clock buffers and 14,420 hold buffers (73,849 cells against 56,475),
each pass took three to five minutes. Overflow remained after 49 passes,
and the router then dropped the non-default rule of one clock net and began
another 50 passes::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_state_collector.u_state_write_skid.out_clk
    [INFO GRT-0102] Start extra iteration 1/50

We stopped the run there, after four hours. The stage had not reached
detailed routing, so the top has no routed database, GDS or sign-off run
yet.

A global route of the same database by hand, with three passes and
overflow allowed, shows where the router struggles. It left 1,291
overflowing tracks, 718 of them in the band between x = 500 and 550 um,
under the memory channel's pins, and 336 in the strip west of the first
partition, where the trap, state and SGPR pins come in::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2294122        879788           38.35%             2 /  1 / 177
    M4             3118046       1396355           44.78%             4 /  1 / 282
    Total         16687664       4167421           24.97%            11 / 14 / 1291

Where the hold buffers stand
----------------------------

We counted the hold buffers of run 2 by where they stand and what they
join. 6,067 sit on input ports, 7,087 between the top's own registers and
1,266 in front of partition pins. 5,629 stand in the band between x = 500
and 600 um, under the pins of the memory channel (``mem_rsp_data`` from
x = 502 to 556 um, ``mem_wr_data`` from 479 to 594 um).

The input paths are over-repaired. On ``mem_rsp_data[51]`` hold repair put
a chain of eight BUFx2 (RVT) in front of ``spare_data[51]``, with the first
four shared with ``beat_data[51]``::

    mem_rsp_data[51] -> spare_data[51]   hold slack +150.6 ps at SS, +48.4 ps at FF
    mem_rsp_data[51] -> beat_data[51]    hold slack +202.0 ps at SS
    mem_rsp_data[51] -> beat_data[51]    setup slack -55.6 ps at SS

About five of the eight buffers would meet hold at both corners. The
requirement itself is large because the reference register's early arrival
and the capturing register's late arrival differ by 62 ps at FF (388.8
against 451.2 ps), 42 ps of it from the 5% derates on the insertion.

Hold buffer trim
----------------

The tree stage now walks every chain of hold buffers from its source and
takes a buffer out when the worst hold slack through its output, less the
18 ps counted for each buffer taken out above it and for its own, keeps
10 ps. Hold is then repaired again. Run by hand on the database of run 2
(the stage of commit cbe7d71), it gave:

================================  ==========  ==========
figure                            before      after
================================  ==========  ==========
hold buffers                      14,420      13,430
taken out, then added back        --          1,234, 244
setup WNS at SS                   -67.7 ps    -18.6 ps
hold WNS at SS                    +13.6 ps    +13.6 ps
hold WNS at FF                    -0.7 ps     +0.9 ps
================================  ==========  ==========

These figures come from a session that estimated parasitics once more
after detailed placement, so they differ from the stage's own report. The
stage has not yet been run with the trim, and the route above was started
from run 2 without it.

Spread memory pins and delay cells (context_engine_place_22, _cts_3)
====================================================================

Pins
----

The memory channel's 1,197 pins had stood in 115 um of the north edge
(x = 479 to 594 um), at the minimum pitch on M5, with their port flops and
hold buffers below them. Run 22 spreads them evenly over the 400 um that
the pin constraint already allowed (x = 329 to 729 um), on M5 tracks clear
of the straps, and the west pins four tracks apart instead of two (y = 38
to 191 um instead of below 96 um). It put data bits 0 to 255 of both
directions west of the core clock pin and bits 256 to 511 east of it.

Global placement then spent 62 minutes (3,718 s, eight threads) in its
routability loop, which ended after 27 rounds at a weighted congestion of
1.077. The placement report gives::

    setup -2.1 ps (TNS -3.7 ps), hold +9.8 ps, 57,676 cells, 9,836 um2
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2294737        990545           43.17%             3 /  0 / 761
    M4             3118046       1534600           49.22%             3 /  0 / 496
    M6             2256673        782941           34.69%             2 /  0 / 205
    Total         16688279       4781417           28.65%            11 /  3 / 1489

Run 21 had no overflow at this point. All but 13 of the 1,489 overflowing
tracks lie on the horizontal layers between x = 450 and 600 um in the
band's upper half. The nets there are the register slices' ``save_data``
and ``slice_restore_data`` buses and the logic between them and the
arbiter and distributor. The cause is the pin order. The arbiter forms
``mem_wr_data[i]`` and ``mem_wr_data[i + 256]`` from bit i of the same
stream, and the distributor loads bits i and i + 256 of the response into
the same beat register bit. With the two halves on either side of the
centre, each of those bits ran to both sides, across the centre. Run 23
puts bits i and i + 256 of both directions side by side (see below).

Two faults in the placement report showed up on this run. Its global route
command went to ``tee`` in braces, and ``tee`` substitutes no variable, so
the congestion report went to a file named ``$reports/...`` and the stage
stopped. Its summary also read the overflow from the Max H column (11
instead of 1,489). Both are fixed. The top's route stage had the same
faults. The partition's route stage parses the overflow the same way, but
its routes had none (0 / 0 / 0), so its figures stand.

Delay cells for hold
--------------------

A BUFx2 gives about 35 ps at SS, so the 97 ps that the input ports lack
took chains of three to eight. The kit's ``*xp*`` pattern bars the delay
cell HB4xp67, which gives 155 to 162 ps at SS and 70 to 76 ps at FF for
0.102 um2 (BUFx2: 0.073 um2). The tree stage now repairs hold with HB4xp67
first and then with BUFx2, where a delay cell would cost setup. The route
stage does the same. The hold buffer trim now counts each cell's own late
delay instead of 18 ps. A pin off every timed path reads INF there, which
stopped the stage's first run (``domain error``) after 19 minutes. The
trim took none of the delay cells out in run 3.

The tree
--------

Run 3 is the tree stage on the placement of run 22, with the partition's
measured insertion (196.9 ps at SS, 124.5 ps at FF)::

    tree at SS: mean 674.9, 626.4 to 721.3, port registers within 26.8 of the mean
      u_slice0/core_clk at 475.9 ps, -2.1 against the mean less 196.9
      u_slice3/core_clk at 468.7 ps, -9.3 against the mean less 196.9
    tree at FF: mean 430.1, 396.9 to 473.7, port registers within 35.5 of the mean

=========================  ==============  ==============
figure                     cts_2           cts_3
=========================  ==============  ==============
setup WNS, TNS at SS       -59.4, -1,263   -9.8, -14.3 ps
hold WNS at SS, FF         +13.6, -9.1     +7.4, -22.6 ps
register spread at SS      67.3 ps         92.5 ps
port registers, SS / FF    19.7 / 23.8 ps  24.8 / 34.0 ps
clock buffers              2,827           3,148
hold cells                 14,420          6,140
cells                      73,849          67,411
cell area                  11,224 um2      11,062 um2
stage time, eight threads  29 min          22 min
=========================  ==============  ==============

The hold cells fell to 6,140 and setup to -9.8 ps. Hold at FF is left at
-22.6 ps on the trap inputs into the trap skid's spare register, where a
further cell would break setup at SS. The tree itself is worse than on run
21's placement. The spread grew to 92.5 ps, and at FF a port register of
the trap skid (``spare_data[52]``) lies 35.5 ps off the mean, over the
30 ps that the port budgets allow. The stage moves port registers by their
SS arrival only.

Route on this tree (context_engine_route_2)
-------------------------------------------

``make top-route`` on eight threads reached 15 of its 50 global route
passes in 55 minutes, at three to four minutes a pass. A global route with
five passes and overflow allowed, on four threads beside it, went into the
router's rounds that drop one clock net's non-default rule after every
four passes. We stopped both to place the top again with the pin order
fixed, since the placement itself already overflowed.

Pin order (context_engine_place_23)
-----------------------------------

Run 23 keeps the spread but puts both directions of data bits i and
i + 256 side by side, with the byte enables of both halves after every
eighth bit, from bit 0 at the west end to bit 255 at the east end. Global
placement ended its routability loop after 10 minutes at a weighted
congestion of 1.105, and the placement report's ten rounds of global
routing left no overflow on any layer::

    M2             2294265        818191           35.66%             0 /  0 /  0
    M4             3118046       1371561           43.99%             0 /  0 /  0
    M6             2256673        679684           30.12%             0 /  0 /  0
    Total         16687807       3999992           23.97%             0 /  0 /  0

======================  ==========  ==========  ==========
figure                  run 21      run 22      run 23
======================  ==========  ==========  ==========
setup WNS at SS         +0.2 ps     -2.1 ps     +1.1 ps
hold WNS at SS          +11.8 ps    +9.8 ps     +10.1 ps
overflow                0           1,489       0
global route demand     not kept    4,781,417   3,999,992
cells                   56,475      57,676      56,433
global placement        625 s       3,718 s     603 s
======================  ==========  ==========  ==========

The picture ``runs/context_engine_placed.png`` still shows run 21. The
picture of run 23 from the report stage came out without its cells.

Tree on run 23 (context_engine_cts_4)
-------------------------------------

The tree stage on the placement of run 23, unchanged from run 3, gave a
worse tree than on run 22::

    tree at SS: mean 672.6, 605.2 to 721.4, port registers within 46.7 of the mean
      (u_restore_distributor.beat_data[510]_reg)
    port round 0: 140 port registers moved, port offset 54.0 ps to 46.7
    port round 1: 26 moves undone, port offset 46.7 ps would be 46.7

=========================  ==============  ==============
figure                     cts_3           cts_4
=========================  ==============  ==============
setup WNS, TNS at SS       -9.8, -14.3     -86.3, -206.9 ps
hold WNS at SS, FF         +7.4, -22.6     -29.4, -13.6 ps
register mean at SS        671.4 ps        639.2 ps
register spread at SS      92.5 ps         132.1 ps
port registers, SS / FF    24.8 / 34.0 ps  76.2 / 40.3 ps
hold cells                 6,140           8,962
cells                      67,411          68,615
stage time, eight threads  22 min          24 min
=========================  ==============  ==============

The worst port registers are the restore distributor's ``beat_data``
registers. With the memory pins spread, these registers and those of the
arbiter stand along 400 um of the band under their pins, while each still
hangs below one clock gate (``u_low_gate``, ``u_high_gate``), whose tree is
built without insertion delays. Its leaves then arrive according to their
distance from the gate. The stage moves a port register to another leaf
only within 40 um. The register mean also fell by 33 ps between the tree's
own figure and the stage's end, against 3.5 ps in run 3, and the spread
grew from 116 to 132 ps. That change was not traced. The tree of run 4 is
not fit for routing, since the port budgets need the port registers within
30 ps of the mean.

Grouped by the clock gate or tap above them, the port registers of run 4
at the stage's end lie this far from the register mean at SS (by hand, on
the stage's database, placement estimates)::

    u_restore_distributor.u_low_gate           256 registers  -76.2 to -25.8 ps
    u_restore_distributor.u_high_gate          256 registers  -54.9 to +25.6 ps
    u_write_arbiter.u_write_skid.u_out_gate    618 registers  -37.6 to  +9.7 ps
    u_restore_distributor.u_spare_gate         515 registers  -31.9 to  -0.6 ps
    u_trap_control.u_trap_skid.u_spare_gate     94 registers   +8.8 to +40.2 ps

The distributor's low half comes early as a whole and its high half
spreads over 80 ps, so both the trunk's offset for these gates and the
spread below them are off.

A copy of the stage that printed the tree after each step of its timing
repair showed where the register mean moved. The tree stood unchanged
through the re-sourced constraints, the clock gate enable step and
``repair_design``, and setup repair then changed it::

    after repair_design:  mean 672.6, 605.2 to 721.4, port registers within 46.7
    after setup repair:   mean 642.9, 565.5 to 706.7, port registers within 77.4

Setup repair therefore resizes or swaps cells of the clock tree. Holding
every cell that drives a clock net (2,167 of them) with ``setDoNotTouch``
stopped ``repair_design`` on a clock gate's scan enable pin::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lds_staging.u_queue.g_entry\[1\].u_entry_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en_group_250

That try is not kept. The next one holds the tree's buffers but not the
clock gates. A second builder call for these wide nets,
with insertion delays, stopped on CTS-0065. The builder without
``-no_insertion_delay`` gave the same tree to the last digit, so that flag
is not the cause.

Route on run 4's tree (context_engine_route_3)
----------------------------------------------

The tree of run 4 was routed as it stood, so that every class of violation
at the top is seen once. Global routing, with the tree's non-default rules
on, ended without overflow after nine extra passes, in 15 min 42 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2294285        815610           35.55%             0 /  0 /  0
    M4             3118046       1389611           44.57%             0 /  0 /  0
    M6             2256673        719421           31.88%             0 /  0 /  0
    Total         16687827       4107012           24.61%             0 /  0 /  0

The repair that follows, on the global routes' parasitics, then stood on
its first pass of ``repair_design`` for 55 minutes at one core. A stack
trace of the running process showed each new repeater sending the router
over the dirty nets, and the router counting the overflow of the whole
grid each time::

    grt::FastRouteCore::getOverflow2D(int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
    rsz::RepairDesign::makeRepeater(...)

The run was stopped. The top's route stage now repairs on placement
estimates, with the router's incremental mode started before the repairs,
so that the changed nets are routed once after legalization; the figures
and the gate before detailed routing still come from the global routes.
The stage also keeps the globally routed database (``route_global.odb``).

Copies of the wide clock gates (context_engine_cts_5)
-----------------------------------------------------

A trial of the tree stage, on run 23's placement at six threads, with
three changes against run 4:

- each clock gate whose registers span more than 60 um was split by
  location into groups within 60 um and 128 registers, and each group but
  the first got a copy of the gate (27 gates, 130 copies), so that the
  trunk balances each copy like a tap;
- every buffer of the built tree was held with ``setDoNotTouch`` during
  repair (3,341 of them), but not the clock gates;
- the builder was run with ``-apply_ndr none``.

Holding the tree worked: the register mean moved 3.5 ps across the repair
(638.8 to 635.3 ps) against 30 ps in run 4. The copies brought the port
registers from 76.2 to 42.9 ps off the mean at SS, still over 30 ps, since
the trunk's shared pad chains left some copies up to 48 ps late. But the
copies need their gate's enable at every copy, and the enables of the
restore distributor's halves are made from all four ports' skids: the
enable of one gate now runs 400 um across the band in the same cycle, and
setup repair could not close it::

    Startpoint: g_port[0].u_port.u_restore_skid.in_ready_reg
    Endpoint: u_restore_distributor.u_low_gate.u_icg_copy11
              (rising clock gating-check end-point clocked by core_clk)
    ...
                            1625.7   data arrival time
                            1389.3   data required time
                            -236.4   slack (VIOLATED)

========================== =============== ===============
figure                     cts_4           cts_5 (trial)
========================== =============== ===============
setup WNS at SS            -86.3 ps        -236.4 ps
setup TNS at SS            -206.9 ps       -6,159.2 ps
hold WNS at SS / FF        -29.4 / -13.6   +10.8 / -9.8 ps
register mean at SS        639.2 ps        635.3 ps
spread at SS               132.1 ps        94.0 ps
port registers at SS / FF  76.2 / 40.3     42.9 / 35.3 ps
hold cells                 8,962           6,282
clock buffers              3,036           3,948
========================== =============== ===============

The trial was not kept. Copies of a gate need the enable registered near
each copy (an RTL change) or an enable that the gate's own registers make.

Repair on placement estimates, routes from scratch (context_engine_route_4)
-------------------------------------------------------------------------

The route stage of run 4's tree was run again with its repairs on
placement estimates inside the router's incremental mode. The repairs
took minutes (repair_design: 1,943 buffers in 853 nets; hold: 2,265
buffers), but the final incremental route rerouted 41,737 nets after
legalization, and the stage's gate stopped it::

    Error: route.tcl, 137 global route not fit for detailed routing: overflow 0, setup -258.3 ps, hold -30.2 ps

The same database, read by hand (``route_global.odb``, four threads),
gave these worst slacks; the path of the stage's worst endpoint, from the
distributor's ``beat_data[118]`` to port 0's restore skid, is listed
beside them::

    wires                          setup     hold SS   hold FF   beat_data[118] path
    placement estimate (kit RC)    -91.8     +12.7     -12.1     +19.5
    placement estimate, M2 RC          -         -         -     -86.3
    placement estimate, M3 RC          -         -         -     +37.5
    fresh global route, no passes  -92.6      +9.6     -31.9     +10.2

So the incremental routes, not the repairs, made the stage's -258.3 ps,
and hold at FF reads about 20 ps worse on global routes than on placement
estimates. The stage now repairs on placement estimates first, then routes
globally once from scratch, then repairs hold on the global routes'
parasitics (few endpoints, few rerouted nets) before its gate.

Tree held during repair (context_engine_cts_6)
----------------------------------------------

The tree stage of run 4 with two of the changes of the trial above: every
buffer of the built tree held during repair (2,638 of them), and no
non-default rules on the tree's nets; no copies of clock gates. Run at
six threads on run 23's placement, and kept::

    tree at SS: mean 672.6, 605.2 to 721.4, port registers within 46.7 of the mean (u_restore_distributor.beat_data[510]_reg)
    tree at FF: mean 430.9, 388.1 to 478.0, port registers within 47.1 of the mean (u_restore_distributor.beat_data[510]_reg)

========================== =============== ===============
figure                     cts_4           cts_6
========================== =============== ===============
setup WNS at SS            -86.3 ps        -40.6 ps
setup TNS at SS            -206.9 ps       -74.1 ps
hold WNS at SS / FF        -29.4 / -13.6   +5.7 / -22.9 ps
register mean at SS        639.2 ps        668.8 ps
spread at SS               132.1 ps        116.6 ps
port registers at SS / FF  76.2 / 40.3     48.2 / 48.3 ps
hold cells                 8,962           7,259
stage time                 24 min (8 thr.) 23 min (6 thr.)
========================== =============== ===============

Timed in context on its database (``make check-clock-top``, placement
estimates, four threads), the partitions' flops arrive +2.9 to +8.3 ps
from the top's register mean at SS and -1.1 to +4.7 ps at FF; the check
passes. The port registers stay 46.7 ps off the mean from the tree itself: the
trees below the distributor's two half gates still spread over 400 um.
A route of this tree with the earlier route stage (context_engine_route_5,
six threads) was stopped in its hold repair once the stage's
incremental-route fault above was known.

Hold on the global routes (context_engine_route_6)
--------------------------------------------------

The route stage on the tree of run 6, repairing on placement estimates
before one global route from scratch (eight threads). The repairs took
eight minutes, and the global route ended without overflow in 17 min 37 s::

    Total         16687922       4171533           25.00%             0 /  0 /  0

Hold repair on the global routes' parasitics then found 1,633 endpoints
under its 4 ps margin, the worst at -52.9 ps (FF, port 0's save skid),
and stood on its first buffers for five minutes: each hold buffer had the
router rerun the dirty nets and count the whole grid again::

    grt::FastRouteCore::getOverflow2D(int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

The run was stopped. Hold is no longer gated before detailed routing; the
ECO stage repairs it on the extracted routing, where the top's ECO stage
now estimates the changed nets from placement (its own script around the
partition's, which stays as it was signed off).

Global routes slower than the estimates (context_engine_route_7)
----------------------------------------------------------------

The route stage on the tree of run 6 with hold left to the ECO stage (eight
threads). The repairs on placement estimates ended at setup -40.6 ps (the
restore distributor's low-half gate enable, which no repair reached), and
the global route ended without overflow after 11 extra passes, in
19 min 17 s. Its parasitics then read far worse than the estimates, and
the gate stopped the stage::

    global route: overflow 0, setup -204.9 ps, hold -52.9 ps
    Error: route.tcl, 144 global route not fit for detailed routing: overflow 0, setup -204.9 ps

=========================== ============= =============
figure                      placement     global route
=========================== ============= =============
setup WNS / TNS at SS       -40.6 / -74   -204.9 / -101,586 ps
hold WNS at FF              -22.9         -52.9 ps
register mean at SS         668.8         751.2 ps
port registers at SS        48.2          52.4 ps
=========================== ============= =============

The worst path runs from port 0's save skid to the write arbiter's skid,
about 300 um along the band. On the global routes its launch comes 95 ps
after its capture (the trunk's arms and pad chains, balanced on
estimates, differ once routed: ``clkbuf_trunk_1_0_1`` takes 76.6 ps against
51.1 on estimates), and its data wire ends in an INVx1 at 241 ps with a
206 ps slew.

The stage's database before the gate (``route_global.odb``) was timed by
hand with other wire models (six threads)::

    wires                                 mean    spread  port   setup    hold FF
    placement, clock RC of M5 (stage's)   672.7   116.0   46.6   -46.1    -17.3
    placement, clock RC of M4             696.8   123.6   55.5   -52.7    -26.9
    placement, clock RC of M3             734.7   155.8   84.4   -68.8    -68.0
    placement, kit's clock RC             802.5   193.4   117.0  -92.7    -113.6
    placement, clock M5, signal RC of M2  666.7   118.6   51.7   -183.6   -14.7
    global route, no congestion passes    720.3   137.6   62.0   -83.1    -39.3
    global route, stage's 50 passes       751.2   109.1   52.4   -204.9   -52.9

So the clock on global routes behaves like wires between M4 and M3, not
M5, and the long data wires after the congestion passes behave like M2.
The band's horizontal layers carry the load (M2 35.2%, M4 44.6%, M6 33.4%
used in this route, against M5 10.3% and M7 1.6%). That fits long
horizontal wires moved down to M2 by the congestion passes, but the
layers of single nets were not read.

Global route judges and a clock wire trial
------------------------------------------

Three global routes of run 7's database before the gate
(``route_global.odb``), three threads each, 50 congestion passes, timed on
their own parasitics::

    judge                                  mean    port   setup    TNS        hold SS  hold FF
    j0: the stage's settings               760.3   66.8   -277.0   -71,881    -64.8    -85.1
    j1: 20% of nets timing-critical        750.2   55.2   -210.0   -70,906    -71.2    -76.2

A judge with M8 open to signals (j3, four threads; M8's resistance set to
the extraction rules' 8.4e-3, its capacitance taken as M7's, adjustment
0.2; the clock on M4 to M7) changed the picture::

    judge                                  mean    port   setup    TNS        hold SS  hold FF
    j3: signals on M2 to M8                705.5   66.0   -48.8    -26,115    +0.8     -30.3

Its global route took 3 minutes (184 s) with no extra passes, against
13 minutes and 11 extra passes for j0, and put 8.0% of M8's resource to
use, while M2 fell from 35.3% to 31.0% and M4 from 44.6% to 41.3%. Setup
on these routes is within 10 ps of the placement estimates' -40.6 ps
(the distributor's gate enable). The top's route and ECO stages now route
signals up to M8.

A third judge with tighter layer adjustments on M2 and M3 (0.6 and 0.45,
against 0.45 and 0.3) had not ended its global route after 50 minutes,
at its 11th extra pass, and its time-out stopped it.

j0 repeats the stage's route of the same placement at another thread count
and reads 72 ps worse than the stage did, so single figures of these
routes move by tens of ps. Giving the router the critical nets did not
change the total. Neither route overflowed; both use M4 at 45% and M5 and
M7 at 10% and 2%.

A trial of the tree stage with clock wires estimated as M4 instead of M5
(context_engine_cts_7, six threads, not kept) built the same trees and
measured them by the slower wires: register mean 705.1 ps, port
registers 69.4 ps off at SS, setup -20.8 ps and hold -26.0 ps at FF on
placement estimates. It was not routed.

Route with signals on M8 (context_engine_route_8)
-------------------------------------------------

The route stage on the tree of run 6, with signals and the clock on M2 to
M8 (eight threads). Its global route took 2 min 15 s with no extra
passes and no overflow (M8 8.2% used), and passed the stage's gate::

    global route: overflow 0, setup -50.1 ps, hold -27.6 ps

=========================== ============== ==============
figure                      route_7 (M7)   route_8 (M8)
=========================== ============== ==============
setup WNS / TNS at SS       -204.9 / -101,586  -50.1 / -19,158 ps
hold WNS at SS / FF         -50.7 / -52.9  -9.6 / -27.6 ps
register mean at SS         751.2          695.9 ps
spread at SS                109.1          119.8 ps
port registers at SS / FF   52.4 / 54.4    51.9 / 51.7 ps
=========================== ============== ==============

The worst setup endpoints are a trap control register
(``collector_base[41]``, -50.1 ps) and the distributor's low-half gate
enable (-44.7 ps).

The detailed route stage then ran from the saved global route (the route
stage is now split in two: ``groute`` writes ``route_global.odb`` and
``route`` reads it with its guides; the database of this run was stamped as
the ``groute`` stage's output, since its script is the first part of the
former route script unchanged). On eight threads it took 87 minutes,
7.7 of them in pin access, and ended with no DRC violation and no antenna
violation after nine iterations (23,590 violations after the first). Timed with
OpenRCX parasitics of the routed database at the start of the ECO stage::

    routed: setup_wns_ss_ps -90.8
    routed: setup_tns_ss_ps -3560.3
    routed: hold_wns_ss_ps -23.4
    routed: hold_wns_ff_ps -51.2
    routed: setup_endpoints_failing 401
    routed: hold_endpoints_failing 2281
    routed: slew_violations_ss 129
    routed: clock_slew_tt_ps 108.3
    routed: clock_pins_over_slew_limit 30
    routed: port_offset_ss_ps 55.0

Setup TNS is a fifth of the global route's (-3,560 against -19,158 ps),
but its worst path is worse: the distributor's ``beat_data[121]`` into
port 0's restore skid (-90.8 ps) launches 84 ps later than it captures,
the distributor's low-half gate tree against the restore skid's gate tree,
and a NAND2x1 drives the band's long wire with a 247 ps slew. Hold misses
are the memory read data into the distributor (-51.2 ps at FF) and the trap
inputs into the trap skid (-38.2 ps): the input ports' narrow window.

ECO stage on the routed top (context_engine_eco_1 to _3)
--------------------------------------------------------

The top's ECO stage on the routed database of context_engine_route_8,
eight threads:

- eco_1 stopped on its first clock driver resize (ODB-0368: the tree
  stage holds every tree buffer with dont-touch). The top's ECO script now
  lifts the hold for that one resize and sets it again.
- eco_2 stopped in its first setup pass (GRT-0703, no segment at a pin's
  position): removing a buffer merges the global routes of two nets, and on
  routes loaded from the routed database's guides that merge failed. Setup
  repair at the top now removes no buffers, and a last setup pass follows
  hold repair.
- eco_3 repaired on the extracted parasitics (placement estimates for the
  changed nets)::

      repair_design:  226 slew violations, 254 buffers in 220 nets, 39 resized
      setup:          -90.8 ps (399 endpoints) to -8.7 ps (73), 769 resized, 3 buffers
      hold:           2,690 endpoints, -51.2 ps to -12.6 ps at FF, 214 hold buffers
      setup again:    -8.7 ps (73 endpoints), 4 resized

  The worst setup and hold endpoints left are the partitions' register file
  read data pins (``u_slice0/rf_rd_data[127]`` setup, ``u_slice2/rf_rd_data[404]``
  hold): input ports that run straight into a partition, with the
  specification's 590 ps budget on one side and a zero minimum delay on
  the other. The stage counted 3,721 cells added, where the repairs report
  471 buffers; the difference is not yet explained. 8,164 nets lost their
  wires for rerouting. Detailed routing reached 617 violations after its
  second iteration (9,212 after the first), then stopped in the third on a
  pin without an access point (DRT-1231, the D pin of
  ``u_restore_distributor.spare_data[413]_reg``). The stage removed that
  net's wires and routed again from the first iteration: 9,801 and 1,207
  violations, then DRT-1231 again in the third iteration (the SE pin of
  ``u_write_arbiter.u_write_skid.out_data[526]_reg``, on a scan enable
  net). Each attempt took about 50 minutes on eight threads, and the stage
  was stopped in its third attempt. The ECO stage therefore has no result
  on the top yet.

The routed top without the ECO stage's repairs (context_engine_final_1)
----------------------------------------------------------------------

So that the routed top is timed and signed off once as it stands, the ECO
stage ran with its repairs left out (``ECO_REPAIR=0``,
``flow/context_engine/eco_norepair.tcl``) in a build folder of its own,
``build/context_engine_noeco``, on six threads: no cell or net changes, fill,
the final database and DEF, then GDS and the final reports.

Its final report (OpenROAD, OpenRCX parasitics, functional mode)::

    setup_wns_ss_ps -90.8
    setup_tns_ss_ps -22913.0
    hold_wns_ss_ps -23.4
    hold_wns_ff_ps -33.3
    clock_mean_ss_ps 699.6
    clock_skew_ss_ps 129.0
    port_offset_ss_ps 55.0
    port_offset_ff_ps 50.8
    cells 70894
    utilization_pct 49.5

The final report's power grid check first stopped on the top (PSM-0025:
VDD has no terminals), since the top has no supply ports; it now checks a
level without them with ``-dont_require_terminals`` and says so, and both
nets are in one piece. The picture ``runs/context_engine_routed.png`` is
this run's (``reports/final.png``).

``signoff run signoff/context_engine.toml -D build=build/context_engine_noeco
-j 8`` (both modes, every corner) on this database. Its verdicts as printed
when these records were written:

- PASS: lock, size, design, bench (16 runs), coverage, gatesim (24 runs),
  mutants (survivors listed as notes, within the bars).
- FAIL structure: 22 constant outputs (the low address bits of
  ``lds_rd_addr``, ``lds_wr_addr``, ``mem_rd_addr`` and ``mem_wr_addr``)
  and 18 unread inputs (the low 6 bits of ``trap_base``, ``trap_lds_base``
  and ``trap_lds_size``), which the interface fixes. With ``[[allow]]``
  entries for them, ``--only structure`` on the same database passed.
- FAIL equiv and rtl: the 16 ``scan_in`` pins of the partitions, which the
  scan stitching rewires into the top's chains, differed from the
  synthesised netlist and the RTL, and rtl also listed 36 registers of the
  write arbiter's channel skid. With those pins held low in the functional
  comparison (``[[inserted]]``), ``--only equiv`` and ``--only rtl`` on the
  same database passed, the 36 registers included.
- Timing at FF (functional): hold -33.3 ps, equal to the final report's.
  The worst slew is 497 ps against 320 ps, on the constant-low net that one
  tie cell drives to the 22 buffers of the constant address outputs along
  the die's edges: the flow splits no tie net.

Next steps
----------

- The ECO stage's detailed route: pins without access points stop it
  (DRT-1231) after its cells are legalized next to the routed ones. Route
  the changed nets with their pin access computed after legalization, or
  remove every wire and keep the guides, and then sign off the repaired
  top.
- One tie cell for each constant output, or the tie nets split, so that the
  constant address outputs meet the slew limit.
- Supply ports on the top's straps for chip integration: the top has none.
- If the long band crossings still miss setup on the routed top, put
  registers on them (the save skids to the write arbiter, the distributor
  to the restore skids; an RTL change with the route's report as its
  reason), and balance the tree's trunk on routed clock nets.
- The restore distributor's two half gates each clock 256 registers along
  400 um, and their enable misses setup by 40.6 ps; copies of the gates
  need the enable registered near each copy.
- Hold at the input ports (memory read data into the distributor, trap
  inputs into the trap skid) has almost no window at the top.
