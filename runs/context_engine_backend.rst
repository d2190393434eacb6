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
