Record of the passes
====================

This record keeps the project status as it was written after each pass, up
to the second pass's rebuild through its ECO stage (context_engine_final_5),
together with the targets table of that time and the stage times measured
on the machines used, and the restore times before and after the restore
credits were cut. The figures name their runs, which are listed in
runs/runs.csv.

Status after the second pass
----------------------------

Every unit and macro is in the RTL at full size (`RETURN_TABLE_DEPTH` = 48,
runs/sizing.rst). The second review of the plan added write completion
(`mem_wr_done`), restore credits of one staging bank and a one-beat credit
for the collector (doc/design_review.rst, items 10 to 12). The testbench
passes all twelve runs at both levels, with coverage and mutants, and a
partition bench of its own.

The partition is routed clean, repaired by the ECO stage and signed off:
`signoff run` gave SIGNOFF PASS (simd_slice_route_6, runs/simd_slice_route.rst,
28 checks in its latest run). The project's checks on it pass for scan shift
and utilization, and fail for the clock insertion (243.6 ps against 150 ps).

A second pass of the top runs on the frozen RTL, on the routed partition's
abstract and views (which `signoff`'s macros check asks for), with a power
grid changed for the static drop and with signals on M2 to M7 again. Its
global route assigns layers by resistance for the most critical nets and
repairs on the global routes' own parasitics; it passed the gate without
overflow at setup -6.8 ps and hold -0.0 ps, and detailed routing ended
with no DRC or antenna violation and no signal on M8 or M9 (75 minutes on
twelve threads). Extracted, before any repair, it misses setup by 56.9 ps
(the band's crossings into port 0) and hold at FF by 24.5 ps
(context_engine_route_10, runs/context_engine_backend.rst). Rebuilt from
the committed files on a new machine, the partition came out as
simd_slice_route_6 (SIGNOFF PASS again) and the top's tree as
context_engine_cts_9; the global route stage, which now renames the nets
named like an instance before it reads its own SPEF back, passed the gate
without overflow at setup -4.2 ps and hold -3.4 ps at FF
and its detailed route ended with no DRC or antenna violation
(context_engine_route_11). Rebuilt once more on a new machine, the tree
stage now balances the trees below the wide clock gates and taps before the
trunk, which put the top's port registers within 29.9 ps of the register
mean at SS after the tree, against 45.6 ps (context_engine_cts_10); the
global route passed the gate without overflow at setup -17.4 ps and hold
-10.9 ps, and detailed routing and the ECO stage ended with no DRC or
antenna violation (context_engine_route_13, context_engine_eco_8). On its
GDS (context_engine_final_3) `signoff run` ran whole, in both modes at
every corner, on seven jobs (2 h 35 min): SIGNOFF FAIL, with 23 checks
passed, among them drc (424 of 2,120 windows), lvs, routing (no open,
short or rule violation, no signal above M7), macros, ir (1.97% on VDD
and 1.82% on VSS against 2%), power (208.8 mW), crossings and levels.
Macros, routing and ir failed only on pending rows left from the first
pass, now removed. Open and listed in `signoff/pending`: slack (setup
-56.7 ps at SS, hold -2.6 ps at FF), clocks (port registers 47.8 ps from
the mean at SS against 45.45 ps; 16 clock pins over 60 ps at TT),
electrical (11 pins over the slew limit at SS) and record. All but a few
of the setup misses are input port paths: the input delays count from a
register near the mean clock arrival, whose clock the timer takes late
while it takes the capture clock early, so the 5% OCV takes about 10% of
the top's 712 ps insertion from each input window, and the hold cells
that the same OCV asks for on the other side fill what is left
(runs/context_engine_backend.rst, input port windows). The ECO stage
then read the SDC before the routed extraction, so it counted the input
delays from a register 17 ps early and repaired hold on input ports that
did not need it; it now reads the SDC again on the extraction, takes hold
cells off setup paths where hold keeps its margin, splits the slow wires
and pads the port registers' subtrees. Rebuilt through it
(context_engine_eco_11, context_engine_final_5), the top reads setup
-37.8 ps at SS (TNS -11,592 ps against -45,758 ps; the worst path is now
register to register, and the input ports' worst -17.2 ps), hold -0.9 ps
at FF, no slew violation, port registers 25.1 ps from the mean at SS and
16 clock pins over 60 ps at TT, by its final report; `signoff` has not
run on final_5 yet. The project's checks on final_3 pass for scan shift, figures,
the clock boundary of the top and flat timing in shift; flat timing in
func misses setup by 56.6 ps and hold at FF by 10.0 ps
(runs/context_engine_backend.rst). On the routed database of the first pass,
the changed grid read a static drop of 1.79% (VDD) and 1.88% (VSS) in
OpenROAD's own analysis with `signoff`'s powers, resistances and feed
points, against `signoff`'s 4.78% and 4.90% on the grid as routed.

In the first pass the top was detail-routed with no overflow, DRC or antenna violation
(context_engine_route_8: its tree of context_engine_cts_6, held during
repair; signals on M2 to M8; 87 minutes of detailed routing on eight
threads). Extracted, it missed setup by 90.8 ps and hold at FF by
51.2 ps. Its ECO stage repairs on the extracted routing, gives each
constant output a tie cell of its own and routes the whole top again from
its guides, since partial reroutes stopped on pins without access points
(DRT-1231). It routed clean (context_engine_eco_7), and on its GDS
(context_engine_final_2) `signoff`'s slack and electrical checks read
setup -58.0 ps, hold -2.8 ps at FF and 3 pins over the slew limit; the
rest of `signoff` has not run on it yet. The routed top without the ECO's repairs was filled,
streamed to GDS and run through `signoff` whole, in both modes, at every
corner (context_engine_final_1, `make top-final
TOP_BUILD=build/context_engine_noeco ECO_REPAIR=0`), to see every class of
violation once: SIGNOFF FAIL with 22 checks passed, and macros, routing
(signals on M8), ir, drc, slack, clocks, electrical and record failed
(runs/context_engine_backend.rst); each failure stands in `signoff/pending`
with its figure. The project's
checks on it pass for scan shift (17 chains) and figures (SLVT 4.40%,
channels 4.67 to 5.18 um). The clock boundary check, now with the routed
top's own extraction, fails on the repaired top: partition 0's flops
arrive 38.6 ps before the top's register mean at SS, against 30 ps
(context_engine_final_2). Flat timing across
both levels, with both levels' extracted SPEF, reads setup -90.8 ps and
hold -40.9 ps at FF.

Known misses at that time:

- The second pass of the top misses timing after its ECO stage
  (context_engine_final_3, `signoff` slack): setup by 56.7 ps at SS on the
  trap inputs into the trap skid, whose input chains carry hold cells and
  whose clock arrives 47 ps before the input delay's reference register,
  and on the register file read data into partition 3; hold at FF by 2.6
  ps on partition 1's save data into port 1's save skid; 11 pins over the
  slew limit at SS. Its port registers lie 47.8 ps from the register mean
  at SS once routed and extracted, against 29.9 ps on the tree stage's
  estimates (context_engine_cts_10). The ECO stage reads the worst setup
  path 19.5 ps better than the final report and `signoff` on the same
  routing; the gap was not traced.
- The first pass missed timing after its ECO stage (context_engine_eco_7,
  extracted): setup by 58.0 ps, on a trap control register that drives
  about 190 loads into the collector, which the frozen RTL removes, and
  on the trap inputs into the trap skid, and hold at FF by 11.3 ps on the
  register file read data into partition 2 (-2.8 ps at FF in `signoff`,
  context_engine_final_2). `signoff` has run whole only on the routed top
  without the ECO's repairs (context_engine_final_1).
- At the top the input ports miss hold at FF after the tree: the memory
  read data into the restore distributor by 22.9 ps (context_engine_cts_6),
  the trap inputs into the trap skid by 22.6 ps on the earlier placement
  (context_engine_cts_3). Their launch is a reference register's arrival
  with 5% derates on a 670 ps insertion and no common path, so setup and
  hold leave them almost no window.
- The top's port registers are not yet within 30 ps of its register mean:
  48.2 ps at SS after context_engine_cts_6 on the placement with the final
  pin order, where the distributor's data registers stand along 400 um
  below one clock gate for each half. Copies of the wide clock gates
  brought this to 42.9 ps but left their shared enables 400 um long, with
  setup at -236.4 ps (context_engine_cts_5, not kept).
- The restore distributor's low-half clock gate enable misses setup by
  40.6 ps after the tree (context_engine_cts_6); no repair reaches it.
- The top's own logic is 36,963 cells and 12,870 flops, 2.2 and 1.8 times
  the first plan's 17,000 cells and 7,000 flops, and needed a 90 um band
  instead of the planned 40 um (doc/design_review.rst, items 13 to 21).
  The specification now plans the top at 37,000 cells from the frozen RTL,
  and the size check passes against that. The eight skid buffers at the
  top's ports (4,864 cells) and port 2's restore skid have no distance or
  timing report behind them (runs/sizing.rst).
- The partition's clock insertion is 243.6 ps against the 150 ps target
  (196.9 ps without the driving cell that its SDC puts on the clock port).
- Flat timing across both routed levels (context_engine_final_3 and
  simd_slice_route_6, extracted) fails in func: setup by 56.6 ps (53.4 ps
  across the boundary, register file read data into partition 3) and hold
  at FF by 10.0 ps (the partitions' save data into the top's save skids).
  In shift it passes (hold +11.6 ps at FF).
  The partitions' `done_wave` outputs are unread at the top by
  specification, and the check names them so.
- The bench holds at most 8,228 write beats outstanding, the most that one
  save in flight per SIMD can write, so 32,767 outstanding beats (and the
  65,535 that the memory side may leave unreported) are never reached. A
  restore's `trap_done_valid` is checked only for coming after its last
  write, since the specification gives no cycle for it
  (doc/verification.rst, Completion cycle and the counts of write beats).
- A restore is slower at long memory latency with one bank of credits:
  about 2,841 cycles for 128 VGPRs at a read latency of 200 cycles, against
  1,617 with two banks (doc/specification.rst, Restore time).

Targets table at that time
--------------------------

Every figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. Figures of simd_slice_route_6 are from the
routed partition with extracted parasitics, as `signoff` measured them
(`runs/signoff.csv`).
Figures at placement are taken with ideal clocks at SS and are not sign-off
figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps at SS, 27 ps setup uncertainty, 5% OCV | setup +40.4 ps at SS, hold +21.1 ps at SS and +8.0 ps at FF after the ECO stage; `signoff` slack passes | simd_slice_route_6 |
| core clock, top | as above | second pass rebuilt through the changed ECO stage, final report: setup -37.8 ps at SS (TNS -11,592 ps; restore distributor into port 0's restore skid), hold -0.9 ps at FF (context_engine_final_5, not yet signed off). Second pass after its ECO stage, `signoff` slack: setup -56.7 ps at SS (2,286 of 29,794 endpoints; the trap inputs into the trap skid through hold cells, the register file read data into partition 3), hold -2.6 ps at FF (5 endpoints, partition 1's save data into port 1's save skid) (context_engine_final_3). First pass after its ECO stage, `signoff` slack: setup -58.0 ps at SS (1,824 endpoints; a trap control register with about 190 loads into the collector, and the trap inputs into the trap skid), hold -2.8 ps at FF (3 endpoints); the ECO stage's own extraction read hold -11.3 ps at FF. Without the ECO's repairs, `signoff` read setup -90.8 ps and hold -33.3 ps at FF (context_engine_final_1). Second pass, routed on M2 to M7 and extracted before its ECO stage: setup -56.9 ps, hold -24.5 ps at FF (context_engine_route_10) | context_engine_final_5, context_engine_final_3, context_engine_final_2 (`signoff run --only slack,electrical`), context_engine_final_1, context_engine_route_10, runs/context_engine_backend.rst |
| routing, partition | no overflow, no DRC | overflow 0, 0 DRC after detailed routing and after the ECO stage | simd_slice_route_6 |
| routing, top | no overflow, no DRC, signals on M1 to M7 (M8 and M9 for power) | overflow 0, 0 DRC and 0 antenna violations after detailed routing (context_engine_route_8) and after the ECO stage (context_engine_eco_7), but with signals on M2 to M8: `signoff`'s routing check fails on 1,332 nets above M7, and its drc on 76 markers of M8.S.5 (context_engine_final_1). With signals on M2 to M7 the global routes had missed the setup gate by 204.9 ps (context_engine_route_7). Second pass, signals on M2 to M7: global route without overflow, setup -6.8 ps; detailed route with 0 DRC and 0 antenna violations, none on M8 or M9 (context_engine_route_10); rebuilt with the balanced wide trees, detail-routed and through its ECO stage with 0 DRC and 0 antenna violations (context_engine_route_13, context_engine_eco_8), and `signoff` drc passes on it (424 of 2,120 windows; context_engine_final_3) | context_engine_route_8, context_engine_eco_7, context_engine_final_1, context_engine_route_10, context_engine_eco_8, context_engine_final_3 |
| partition clock tree | insertion 150 ps at SS, port registers within 30 ps of their mean | insertion 243.6 ps with the SDC's BUFx2 on the clock port (196.9 ps without it, 202.3 ps in context at the top), port registers -8.0 to +25.0 ps from their mean (extracted, SS) | simd_slice_route_6, `make check-clock-slice` |
| top clock tree | each partition's clock pin early by the partition's insertion, top port registers within 30 ps of their mean | routed and extracted: register mean 699.6 ps at SS (spread 129.0 ps), port registers within 55.0 ps (SS) and 50.8 ps (FF) (context_engine_final_1). Earlier, on the final placement: register mean 668.8 ps at SS (spread 116.6 ps), port registers within 48.2 ps (SS) and 48.3 ps (FF), with placement estimates (context_engine_cts_6); on its global routes, mean 751.2 ps and port registers within 52.4 ps (context_engine_route_7). Partitions' flops +2.9 to +8.3 ps (SS) and -1.1 to +4.7 ps (FF) from the top's mean, timed in context with placement estimates (`make check-clock-top` on the database of context_engine_cts_6). Second pass: port registers within 45.6 ps at SS after the tree (context_engine_cts_9) and 64.2 ps routed and extracted; partitions -14.7 to -29.3 ps from the top's mean by their views (context_engine_route_10). With the ECO stage padding the port registers' subtrees on the extraction: port registers within 25.1 ps at SS and 24.5 ps at FF, register spread 54.5 ps (final report, context_engine_final_5). With the trees below the wide clock gates balanced: port registers within 29.9 ps at SS after the tree (context_engine_cts_10), 35.8 ps on the global routes (context_engine_route_13) and 47.8 ps extracted after the ECO stage (final report, context_engine_final_3); register mean 712.0 ps at SS, spread 93.8 ps; the partitions' flops -6.1 to +4.6 ps (SS) and -7.2 to +0.1 ps (FF) from the top's mean, extracted (`make check-clock-top`, context_engine_final_3) | context_engine_cts_6, context_engine_route_7, context_engine_cts_9, context_engine_route_10, context_engine_cts_10, context_engine_final_3, context_engine_final_5 |
| max slew | 320 ps | no pin over at SS, TT or FF in the partition (simd_slice_route_6). Top: 497 ps at FF on the one tie net of the constant address outputs (`signoff`, context_engine_final_1); after the ECO stage, with a tie cell for each, 3 pins over at SS on its own extraction (context_engine_eco_7). Second pass: 11 pins over at SS and 6 at TT and FF in `signoff`, worst 428.5 ps at SS (context_engine_final_3); with the slow wires split by the ECO stage, none at any corner by the stage's closing extraction (context_engine_eco_11) | simd_slice_route_6, context_engine_final_1, context_engine_eco_7, context_engine_final_3, context_engine_eco_11 |
| code coverage | 90% of lines and branches at each level, in CI | top 99.5% of lines (1,009 of 1,014) and 99.5% of branches (402 of 404); partition 100% of both (305 lines, 125 branches) | `make ci` on commit d1f0801 |
| VGPR save of a wave64 with 128 VGPRs | at most 1,120 cycles | 1,102 cycles | bench `+test=workload` |
| return notification to save read | at most 6 cycles | 5 cycles | `make model`, bench assertion |
| partition cells | about 23,000 | 22,767 synthesized, 30,701 after routing and the ECO stage (about 4,900 hold buffers) | simd_slice_route_6 |
| top's own cells | about 37,000, planned from the frozen RTL (first plan 17,000), at most 1.5 times that | 36,963 logic cells, 12,870 flops; by unit in runs/sizing.rst | `make ci` size check on the frozen RTL (commit d1f0801), `make top-units` |
| partition utilization | 52% | 51.58% routed | simd_slice_route_6, `make check-figures-slice` |
| SLVT share | at most 32% of cells | 5.36% (partition, routed), 3.9% (top, second pass, routed; the final report's count) | simd_slice_route_6, context_engine_final_3 |
| static IR drop | 1% partition, 2% top | 0.72% (5.0 mV) in the partition at 35.8 mW (simd_slice_route_6); top, second pass: 1.97% (VDD, 13.8 mV) and 1.82% (VSS) in `signoff` at 208.8 mW (context_engine_final_3); first pass: 4.78% and 4.90% (context_engine_final_1) | simd_slice_route_6, context_engine_final_3, context_engine_final_1 |
| DRC, LVS | clean | partition: `signoff` drc and lvs pass (the drc deck on 46 of 230 windows; lvs traces metal to cell pins, as the kit has no LVS deck). Top, second pass: drc and lvs pass (drc on 424 of 2,120 windows; context_engine_final_3). First pass: drc failed on 76 markers of M8.S.5 (context_engine_final_1) | simd_slice_route_6, context_engine_final_1, context_engine_final_3 |

Stage times
-----------

`THREADS` sets the thread count of every run (8 by default); results repeat
exactly at a fixed count. The partition of simd_slice_route_6 took 67
minutes in its route stage on eight threads and 56 minutes in its ECO stage
on six. `signoff run` on it took 18 minutes on six threads and 32 minutes on four. On eight threads the top's global placement took 10 minutes, its
detailed placement 3 minutes and its placement report 13 minutes
(context_engine_place_23), its tree stage 22 minutes
(context_engine_cts_3; 23 minutes on six threads for context_engine_cts_6),
its route stage 39 minutes up to its gate before detailed routing, 19 of
them in global routing, with signals on M2 to M7 (context_engine_route_7),
and its detailed route stage 87 minutes with signals on M2 to M8
(context_engine_route_8). Its ECO stage took 119 minutes on eight threads, 87 of them in
detailed routing of the whole top from the guides, with a peak of 20 GB
(context_engine_eco_7). `signoff run` on the routed top took 307 minutes
on four jobs, about four hours of it in drc (context_engine_final_1). CI
(`.ci/run`) took 18 to 22 minutes on six threads and 17 minutes on eight.
In the second pass, on six threads, the top's global placement took 12
minutes, its detailed placement 3, its placement report 13 and its tree
stage 23 (context_engine_place_25, context_engine_cts_9); its global route
stage took 73 minutes on eight threads, 51 of them in the resistance-aware
global route, and its detailed route stage 75 minutes on twelve threads
with a peak of 16.6 GB (context_engine_route_10). On the machine of
context_engine_route_11, which is about three times faster, the
partition's route stage took 22 minutes on eight threads, its ECO stage 20
on six and `signoff run` on it 9 minutes on six jobs; the top's global
placement took 4 minutes on six threads, its tree stage 7 and its global
route stage 31 on eight and its detailed route stage 36 on twelve. CI
took 9 minutes on six threads there and 18 on three. On a machine of the
same speed, for context_engine_cts_10 to context_engine_final_3: the top's
tree stage took 11 minutes on six threads, its global route stage 33 on
six, its detailed route stage 32 on twelve (peak 17.1 GB), its ECO stage
37 on twelve (peak 20.1 GB), GDS 1 minute and its final reports 13 (func)
and 4 (shift) on eight; the project's checks took about 40 minutes on
three threads beside `signoff`, and CI 15 minutes on three threads. `signoff run` whole on context_engine_final_3 took 155 minutes on seven
jobs (the command's own process near 18 GB; a 20 GB stage beside it ran
the machine's 47 GB out of memory twice).

Restore credits
---------------

Each partition first started a restore with 128 credits, two staging banks.
A row could then arrive while both banks still held rows, so the partition
kept `restore_ready` low and stopped the shared restore bus, and with it
`mem_rsp_ready`, for every destination. The collector held the bus as well,
for three cycles on each of its beats, because it writes its SRAM one
64-bit entry a cycle. The fix gave each partition 64 credits, one bank, and
gave the collector two input registers and a credit of one beat (Design
review of the architecture, item 12). It costs restore time at long memory
latency.

The figures come from directed simulations of the top RTL that were not
kept, so no committed run reproduces them. One wave64 was restored on SIMD
0 with no LDS, the memory took every read at once and returned it L cycles
after the request, and each figure counts the cycles from the trap's
acceptance at the pins to its `trap_done_valid`. Held cycles are those in
which `mem_rsp_ready` was low with a return waiting, outside a second-word
cycle.

| restore of 128 VGPRs, no SGPRs | L | 128 credits | 64 credits, no collector credit | 64 credits, one collector credit |
|---|---|---|---|---|
| write port free | 4 | 1,178 | 1,273 | 1,270 |
| write port free | 50 | 1,224 | 1,641 | 1,638 |
| write port free | 200 | 1,617 | 2,841 | 2,838 |
| write port busy three cycles in four | 4 | 2,198, 768 held | 2,282 | 2,281 |
| write port busy three cycles in four | 200 | 2,394, 213 held | 3,850 | 3,849 |

| restore with 128 SGPRs, write port free | L | no collector credit | one collector credit |
|---|---|---|---|
| no VGPRs | 4 | 244, 59 held | 287, none held |
| no VGPRs | 50 | 290, 59 held | 655, none held |
| no VGPRs | 200 | 440, 59 held | 1,931, none held |
| 128 VGPRs | 4 | 1,337, 51 held | 1,283, none held |
| 128 VGPRs | 200 | 2,905, 51 held | 2,843, none held |

With 64 credits no partition held `mem_rsp_ready`, and the 64-credit
figures without the collector's credit still included the cycles in which
the collector held the bus at the start of the restore. The collector's
credit was first recorded as saving 4 cycles on each of those restores. A
later measurement of the same restores gave the last column of the first
table: 3 cycles sooner with the write port free and 1 cycle sooner with it
busy three cycles in four. That measurement also gave 1,284 and 2,844
cycles for 128 SGPRs with 128 VGPRs, one cycle more than the figures above,
and the difference was not traced. The specification (Restore time) gives
the later figures. Restores of several SIMDs at once and LDS traffic were
not measured.
