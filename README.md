# Wave context save and restore engine

The engine saves and restores the context of one wave of a compute unit in a
compute GPU's shader core. On a trap it holds the wave, lets the wave's
outstanding vector memory returns write back, and streams its VGPRs, SGPRs,
LDS allocation and hardware state (PC, EXEC, MODE, STATUS) to the wave's trap
buffer over a 512-bit memory write channel. Restore runs the same path in
reverse. It is built in ASAP7 at 1.1 GHz as a top level, `context_engine`,
with four copies of one hardened partition, `simd_slice`, one per SIMD, and
21 SRAM macros in all.

![context_engine after detailed routing and its ECO stage, signals on M2 to M7 (context_engine_final_8; picture by the final report stage)](runs/context_engine_routed.png)

The specification is in `doc/` (start at `doc/index.rst`), with the
interface in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. The partition's picture and the records of every
run are in `runs/` (runs/runs.csv lists them, runs/history.md keeps the
status as it stood after each earlier pass).

**The design is not signed off.** Both levels were rebuilt from a clean
checkout at the flow's pinned thread counts (Commands). The partition gives
SIGNOFF PASS (simd_slice_route_8, which the rebuild repeated exactly), and
so does the second stepping's partition (simd_slice_stepping_b_5). The top
did not repeat its earlier database, context_engine_final_7; the rebuild
is context_engine_final_8 (runs/context_engine_backend.rst, Rebuild at the
pinned thread count). On it setup at the register file input ports
(-17.7 ps at SS), hold at FF (-5.2 ps), three pins over the 320 ps slew
limit at SS and seven clock pins over the 60 ps clock slew limit at TT
are open, each in `signoff/pending` with its figure. `signoff run` whole
on it with `--record` gave SIGNOFF OPEN: 26 passed (drc, lvs, routing,
grid, ir, power, macros, crossings, levels, equivalence, gate-level
simulation and the function checks among them), and only slack (setup
-17.1 ps at SS, hold -5.1 ps at FF), clocks (seven clock pins up to
66.2 ps at TT) and electrical (three pins up to 348.1 ps at SS) open. The
second stepping's top, the base top frozen on the second stepping's
partition, was signed off only on context_engine_final_7 (SIGNOFF OPEN:
28 passed, slack and electrical open); its run has not been repeated on
context_engine_final_8, and its pending rows carry that base top's
misses. Release 1.0 is not declared.

## Targets and measured results

Figures are from the routed levels with extracted parasitics and name the
run that gave them. `signoff` figures of the partition are in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps at SS, 27 ps setup uncertainty, 5% OCV | setup +40.4 ps at SS, hold +21.6 ps at SS and +8.0 ps at FF; `signoff` slack passes | simd_slice_route_8 |
| scan shift, partition | 10 ns, every port 5 ns outside, `scan_en` timed from its port | setup +2,100 ps at SS (`scan_en` to the scan enables), hold as in func; `signoff` slack passes | simd_slice_route_8 |
| core clock, top | as above | setup -17.7 ps at SS (TNS -5,892.8 ps, register file read data into partitions 3 and 2), hold -5.2 ps at FF (read data into partition 0), final report | context_engine_final_8 |
| scan shift, top | as for the partition | setup +2,755.5 ps at SS, hold as in func, final report | context_engine_final_8 |
| flat timing across both levels | as above | func: setup -32.4 ps at SS, hold -12.7 ps at FF; shift: setup +415.2 ps at SS (`scan_en` from the top's port into partition 3), hold as in func | context_engine_final_8 with simd_slice_route_8, `make checks` |
| routing | no overflow, no DRC, signals on M2 to M7 at the top | both levels: overflow 0, 0 DRC, 0 antenna violations; `signoff` drc, lvs and routing pass at both levels | simd_slice_route_8, context_engine_final_3 |
| partition clock tree | insertion 150 ps at SS, port registers within 30 ps of their mean | insertion 243.6 ps (196.9 ps without the SDC's driving cell); port registers -8.0 to +25.0 ps | simd_slice_route_8, runs/simd_slice_clock.rst |
| top clock tree | port registers within 30 ps of the register mean, clock pins within 60 ps slew at TT | port registers within 30.0 ps at SS and 22.6 ps at FF; register mean 704.0 ps at SS; seven clock pins over 60 ps at TT, up to 66.2 ps | context_engine_final_8 (final report and ECO stage), runs/context_engine_clock.rst |
| max slew | 320 ps | partition: no pin over at SS, TT or FF; top: three pins over at SS, up to 348.1 ps | simd_slice_route_8, context_engine_final_8 (final report) |
| code coverage | 90% of lines and branches at each level | top 99.5% of lines and 99.5% of branches; partition 100% of both | `make ci` |
| VGPR save of a wave64 with 128 VGPRs | at most 1,120 cycles | 1,102 cycles (second stepping 1,089) | bench `+test=workload` |
| return notification to save read | at most 6 cycles | 5 cycles (second stepping 6) | `make model`, bench assertion |
| partition cells | about 23,000 | 22,767 synthesized, 30,701 after routing and the ECO stage | simd_slice_route_8 |
| top's own cells | about 37,000 from the frozen RTL (first plan 17,000), at most 1.5 times that | 36,963 logic cells, 12,870 flops | `make ci` size check, runs/sizing.rst |
| outline | partition at most 20,400 um2, top at most 203,000 um2 | 20,361 um2 and 202,963 um2 | simd_slice_route_6, context_engine_final_3 (`signoff`) |
| partition utilization | 52% | 51.58% | simd_slice_route_8, `make checks` |
| SLVT share | at most 32% of cells | 5.36% (partition), 4.94% (top) | simd_slice_route_8, context_engine_final_8, `make checks` |
| static IR drop | 1% partition, 2% top | 0.72% in the partition; 1.97% (VDD) and 1.82% (VSS) at the top | simd_slice_route_6, context_engine_final_3 (`signoff`) |
| DRC, LVS | clean | `signoff` drc and lvs pass at both levels (lvs traces metal to cell pins, as the kit has no LVS deck) | simd_slice_route_6, context_engine_final_3 |

## Status

Closed:

- RTL at full size and frozen, with a bench of twelve runs at both levels
  that checks each save's completion at its exact cycle, completions with
  nothing outstanding and the wrap of the 16-bit write counts
  (doc/verification.rst); coverage and mutants pass in CI.
- The partition, routed and signed off in both modes, with `scan_en`
  timed in shift (SIGNOFF PASS, simd_slice_route_8); scan shift,
  utilization and the figures pass on it.
- The top, routed clean through its ECO stage (context_engine_final_8);
  scan shift through all 17 chains, the figures (SLVT 4.94%, channels
  4.67 to 5.18 um) and the top's clock boundary (partitions within 9.3 ps
  of the top's register mean) pass on it (`make checks`), and so do
  `signoff`'s drc, lvs, routing, grid, ir, power, macros, crossings,
  levels, equivalence, gate-level simulation and function checks, and
  its port register items in clocks (SIGNOFF OPEN, 26 passed).
- The top's planned size, corrected from the frozen RTL (runs/sizing.rst).
- The hand-off views (`make handoff`) and the integration notes.
- The second stepping's RTL, model and bench as a patch, with its function
  sign-off at both levels (document Second stepping), and its partition's
  layout ECO signed off (SIGNOFF PASS, simd_slice_stepping_b_5: 35 cells
  added, none moved); scan shift passes through its chains alone and in
  the top. `make signoff` builds and signs off both levels of it, and CI
  runs lock, design and bench of both.

Open, each in `signoff/pending` with its figure and cause:

- Top setup at SS (-17.7 ps; -32.4 ps in flat timing), all at the
  register file read data into the partitions, and hold at FF (-5.2 ps;
  -12.7 ps in flat timing, which the shift mode now shares since it times
  the capture paths). The top's 704 ps clock insertion costs each input
  window about 10% under the 5% OCV, and three attempts at the tree stage
  did not shorten it (runs/context_engine_clock.rst, document
  Specification, Top clock distribution).
- Three pins over the 320 ps slew limit at SS at the top, up to 348.1 ps.
- Seven clock pins over the 60 ps slew limit at TT at the top, up to
  66.2 ps: the tree left eight and the ECO stage resized one leaf driver
  (context_engine_final_8). The earlier top, context_engine_final_7, had
  none over; the flow does not repeat it on this machine.
- The partition's insertion, 243.6 ps against 150 ps; three attempts at
  the tree stage reached 219.1 ps (runs/simd_slice_clock.rst).
- The second stepping at the top (`make top-stepping-b`,
  build/context_engine_stepping_b): SIGNOFF OPEN on context_engine_final_7
  (28 passed, frozen included; slack and electrical open with that base
  top's misses). Not run on context_engine_final_8, on which its rows for
  slack, electrical and clocks carry the base top's figures; scan shift
  through its chains passes there (`make checks`). Release 1.0.

Known misses, besides the open items:

- The bench holds at most 8,228 write beats outstanding, the most that one
  save in flight per SIMD can write, so 32,767 outstanding beats are never
  reached. A restore's `trap_done_valid` is checked only for coming after
  its last write, not at its exact cycle (document Verification, Misses
  and weaknesses).
- The eight skid buffers at the top's ports and port 2's restore skid have
  no distance or timing report behind them (runs/sizing.rst).
- A restore is slower at long memory latency with one bank of credits:
  2,838 cycles for 128 VGPRs at a read latency of 200 cycles, against
  1,270 at a latency of 4 (document Specification, Restore time).
- The flow does not time `scan_en` (its setup is a false path there), so
  repair drives it through buffers in series: 52 in the partition, 2.8 ns
  from its pin. Flat timing in shift leaves 415.2 ps of its 5 ns budget
  from the top's port into partition 3 (context_engine_final_8).
- In the second stepping a free-running save writes its first trap-buffer
  beat with 26 rows staged, since its first early read waits for a gap in
  the row writes; the 16-row start is shown by a save held at row 16
  (document Second stepping).

## RTL freeze

The RTL is frozen at commit d1f0801, the RTL of context_engine_place_25
and the top's later runs. The partition's RTL has not changed since
simd_slice_route_6 was built from it. A later RTL change needs a reason
from a report, a review or a failing test, and its commit names it. The
first full pass called for two changes, both in trap control:

- Its order queues keep their head's valid flag and a one-hot copy of
  the head's SIMD in flops, which select the records for the collector
  and the LDS staging. An order queue entry had driven about 190 loads
  of `collector_pairs` and `collector_base` through a decode and missed
  setup by 58.0 ps after the ECO stage (context_engine_final_2).
- It keeps its own copy of the LDS start pulse for the launch test, since
  the inverter that it shared with the LDS staging was placed 500 um away
  (context_engine_cts_8, setup -143.2 ps).

Two candidates of the first pass were not made. The band's long crossings
(the save skids into the write skid, the restore distributor into the
restore skids) met timing on global routes with signals on M2 to M7 once
the router kept the critical nets on low-resistance layers (setup
-25.0 ps against -166.4 ps, runs/context_engine_backend.rst), so they get
no register stage. The worst trap input path passes no multiplexer: its
miss came from hold buffers on the port and the spread of the port
registers' clocks, which the RTL does not set.

Each partition's `done_wave` output is unread at the top by
specification (trap control keeps the wave in its record), so it is no
candidate; flat timing names those pins as unread.

## Second stepping

The second stepping (document Second stepping) reads a staging bank out once 16
rows are written and stalls save issue for a cycle after a read-out has lost
two cycles to row writes. It is the patch `eco/stepping_b.patch` on copies of
`rtl/` and `tb/`, which `make eco-rtl` applies under `build/eco`, and has its
own sign-off configurations (`signoff/simd_slice_eco.toml`,
`signoff/context_engine_eco.toml`). Its `workload` run measures
`vgpr_save_cycles` of 1,089 against the base revision's 1,102, and lock,
design, bench, coverage and mutants pass at both levels. Its layout is a stage
on the routed partition of simd_slice_route_8 (`make slice-stepping-b`,
simd_slice_stepping_b_5): 35 cells added, none moved, 66 nets routed again
and 0 DRC, setup +38.7 ps and hold +8.1 ps at FF in the final report, and
`signoff run signoff/simd_slice_eco.toml` gives SIGNOFF PASS, its equivalence
check proving the result equal to the resynthesized second stepping
(runs/simd_slice_stepping_b.rst). The top of the second stepping is the base
top read again from its DEF against that partition's abstract and streamed
with its GDS (`make top-stepping-b`); `signoff run
signoff/context_engine_eco.toml` gives SIGNOFF OPEN on it: 28 passed, frozen
among them (ports, netlist, clock tree, placement, pins, pin order and outline
equal to the base top's), and slack and electrical open with the base top's
misses (setup -14.4 ps at SS, hold -3.9 ps at FF, six pins over the slew
limit).

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3. `make model`
also needs Debian's `rumur`. The ASAP7 kit is read where the flow installs
it (`$FLOW_HOME/platforms/asap7`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants at both levels, and of lock, design and bench at both levels of the second stepping, early sign-off of both levels, the partition's flow through placement with its floorplan and scan checks, the four-state reset check and the size check |
| `make top-units` | the top's cells and flops for each unit and skid buffer, from a synthesis that keeps them apart (runs/sizing.rst) |
| `make model` | the Murphi models of the notification order and the save-issue pipeline, in both revisions (outside CI, about four and a half minutes) |
| `make eco-rtl`, `make eco-signoff-function`, `make eco-bench-base` | the second stepping's copy of `rtl/` and `tb/` with its patch, its sign-off function checks at both levels, and its bench on the frozen RTL |
| `make slice-stepping-b`, `make slice-stepping-b-size slice-stepping-b-views slice-stepping-b-signoff slice-stepping-b-scan` | the second stepping's layout ECO on the routed partition in `STEPPING_B_BASE` (default `build/simd_slice`) into `build/simd_slice_stepping_b`; its cells added and moved and frozen parts against the base, GDS, final reports and views, sign-off and scan shift. Unlike `make slice-eco`, which repairs timing on the extracted routing before fill, it changes the function, with every other cell locked |
| `make eco-edit`, `eco/make_patch.sh` | an editable copy with the patch applied, and the patch written again from it |
| `make slice`, `make top` | the flow of each level through placement, one checkpoint a stage, under `build/` |
| `make slice-cts slice-route slice-eco slice-gds slice-final slice-views` | the partition's clock tree, routing (a checkpoint before fill), the ECO stage on the extracted routing with fill, GDS, final reports and its views for the top |
| `make top-cts top-groute top-route top-eco top-gds top-final` | the same for the top, on the routed partition's views, with its global route (repairs, global routing and the gate for detailed routing) a stage of its own |
| `make signoff` | every level of both revisions from a clean checkout to GDS, `signoff run` at both levels of each, and the project's checks |
| `make top-stepping-b`, `make stepping-b-signoff` | the base top read again from its DEF against the second stepping's partition abstract into a database of its own, and streamed again with that partition, into `build/context_engine_stepping_b`; and sign-off of the second stepping at both levels |
| `make checks` | the project's own checks: scan shift through every chain (in the second stepping too), the second stepping's cells added and moved and frozen parts, flat timing across the levels, utilization, SLVT share, channel widths and clock arrival at the partition boundary |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode) into `build/handoff/`, from the routed databases in `SLICE_BUILD` and `TOP_BUILD`, and with `REVISION=eco` the second stepping's views into `build/handoff/eco/` (doc/integration.rst) |

The flow's stages run at a thread count pinned for each level in the
Makefile, since the flow's layouts repeat exactly only at the same count:
8 for the partition (simd_slice_route_8), 10 for the
top (context_engine_final_8) and 2 for the second stepping's layout ECO
(simd_slice_stepping_b_5). Each stage's stamp holds its count. `THREADS`
(8 by default) sets only the jobs of `signoff run` and of the project's
checks, which read a layout and do not change it. A top routed at another
thread count is another layout, with figures of its own that are not signed
off. On this machine the top repeats at its count (global placement run
twice gave the same database byte for byte), but the top built here on ten
threads did not repeat context_engine_final_7, built on ten threads
earlier, and the cause was not found (runs/context_engine_backend.rst,
Rebuild at the pinned thread count). From an empty `build/`, the partition
takes 55 minutes to its views
(route 27, ECO stage 18) and the top 3 h 4 min to its final reports (tree
13 minutes, global route stage 38, detailed route 41, ECO stage 58 with a
peak near 22 GB, final reports 18 and 6), for simd_slice_route_8 and
context_engine_final_8. The second
stepping's layout ECO took 45 minutes on two threads. `signoff run` whole
takes about 15 minutes on the partition on three jobs and 3 h 10 min
on the top on ten jobs (its two shift and func audits at SS one thread
each, 60 and 40 minutes), whose command process needs about 18 GB, so the two top
configurations are run one after the other. The project's checks took
40 minutes on three threads beside it, and CI 14 minutes on four threads.
Earlier stage times are in runs/history.md.
