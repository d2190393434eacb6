# Wave context save and restore engine

The engine saves and restores the context of one wave of a compute unit in a
compute GPU's shader core. On a trap it holds the wave, lets the wave's
outstanding vector memory returns write back, and streams its VGPRs, SGPRs,
LDS allocation and hardware state (PC, EXEC, MODE, STATUS) to the wave's trap
buffer over a 512-bit memory write channel. Restore runs the same path in
reverse. It is built in ASAP7 at 1.1 GHz as a top level, `context_engine`,
with four copies of one hardened partition, `simd_slice`, one per SIMD, and
21 SRAM macros in all.

![context_engine after detailed routing and its ECO stage, signals on M2 to M7 (context_engine_final_9; picture by the final report stage)](runs/context_engine_routed.png)

The specification is in `doc/` (start at `doc/index.rst`), with the
interface in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. The partition's picture and the records of every
run are in `runs/` (runs/runs.csv lists them, runs/history.md keeps the
status as it stood after each earlier pass).

**The design is not signed off.** The flow's cell mirroring now takes
cells in an order that the database sets, since the tool's order followed
the heap and the top did not repeat from run to run (Commands;
runs/context_engine_backend.rst, Mirroring in a fixed order). Laid out
again with it, the partition and the second stepping's partition gave
their recorded layouts byte for byte and SIGNOFF PASS again
(simd_slice_route_8, simd_slice_stepping_b_5), and the top is a new
layout, context_engine_final_9. Its final report reads setup -24.1 ps at
SS (TNS -6,586.1 ps; a register path in the LDS staging queue, then the
register file read data into partition 1 at -14.0 ps), hold -0.1 ps at FF
and five pins over the 320 ps slew limit at SS, up to 341.5 ps, each in
`signoff/pending` with its figure; its clock pins are within 56.9 ps at TT.
`signoff run` has not run on final_9 yet, so the top's figures in
`runs/signoff.csv` are still those of context_engine_final_8, the top it
replaces (SIGNOFF OPEN there: 26 passed; slack, clocks and electrical
open). The second stepping's top, the base top frozen on the second
stepping's partition, was signed off only on context_engine_final_7
(SIGNOFF OPEN: 28 passed, slack and electrical open); its pending rows
carry final_9's misses. Release 1.0 is not declared.

## Targets and measured results

Figures are from the routed levels with extracted parasitics and name the
run that gave them. `signoff` figures of the partition are in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps at SS, 27 ps setup uncertainty, 5% OCV | setup +40.4 ps at SS, hold +21.6 ps at SS and +8.0 ps at FF; `signoff` slack passes | simd_slice_route_8 |
| scan shift, partition | 10 ns, every port 5 ns outside, `scan_en` timed from its port | setup +2,100 ps at SS (`scan_en` to the scan enables), hold as in func; `signoff` slack passes | simd_slice_route_8 |
| core clock, top | as above | setup -24.1 ps at SS (TNS -6,586.1 ps; the LDS staging queue's count into its head register, then port 0's save skid into the write skid at -14.7 ps and the register file read data into partition 1 at -14.0 ps), hold +1.6 ps at SS and -0.1 ps at FF (one endpoint, the restore distributor into the write skid), final report | context_engine_final_9 |
| scan shift, top | as for the partition | setup +2,743.1 ps at SS, hold as in func, final report | context_engine_final_9 |
| flat timing across both levels | as above | func: setup -33.1 ps at SS, hold -6.1 ps at FF; shift: setup +398.8 ps at SS (`scan_en` from the top's port into partition 3), hold as in func | context_engine_final_9 with simd_slice_route_8, `make checks` |
| routing | no overflow, no DRC, signals on M2 to M7 at the top | both levels: overflow 0, 0 DRC, 0 antenna violations; `signoff` drc, lvs and routing pass at both levels | simd_slice_route_8, context_engine_final_3 |
| partition clock tree | insertion 150 ps at SS, port registers within 30 ps of their mean | insertion 243.6 ps (196.9 ps without the SDC's driving cell); port registers -8.0 to +25.0 ps | simd_slice_route_8, runs/simd_slice_clock.rst |
| top clock tree | port registers within 30 ps of the register mean, clock pins within 60 ps slew at TT | port registers within 33.3 ps at SS and 30.3 ps at FF, over the 30 ps by 3.3 and 0.3 ps (`signoff`'s clocks check holds them to 45.45 ps); register mean 716.3 ps at SS; clock pins within 56.9 ps at TT | context_engine_final_9 (final report and ECO stage), runs/context_engine_clock.rst |
| max slew | 320 ps | partition: no pin over at SS, TT or FF; top: five pins over at SS, up to 341.5 ps | simd_slice_route_8, context_engine_final_9 (final report) |
| code coverage | 90% of lines and branches at each level | top 99.5% of lines and 99.5% of branches; partition 100% of both | `make ci` |
| VGPR save of a wave64 with 128 VGPRs | at most 1,120 cycles | 1,102 cycles (second stepping 1,089) | bench `+test=workload` |
| return notification to save read | at most 6 cycles | 5 cycles (second stepping 6) | `make model`, bench assertion |
| partition cells | about 23,000 | 22,767 synthesized, 30,701 after routing and the ECO stage | simd_slice_route_8 |
| top's own cells | about 37,000 from the frozen RTL (first plan 17,000), at most 1.5 times that | 36,963 logic cells, 12,870 flops | `make ci` size check, runs/sizing.rst |
| outline | partition at most 20,400 um2, top at most 203,000 um2 | 20,361 um2 and 202,963 um2 | simd_slice_route_6, context_engine_final_3 (`signoff`) |
| partition utilization | 52% | 51.58% | simd_slice_route_8, `make checks` |
| SLVT share | at most 32% of cells | 5.36% (partition), 4.31% (top) | simd_slice_route_8, context_engine_final_9, `make checks` |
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
- The top, routed clean through its ECO stage (context_engine_final_9,
  0 DRC, 0 antenna violations), its clock pins within 56.9 ps at TT; the
  project's checks on it are listed under Commands and in the run record
  (runs/context_engine_backend.rst, Mirroring in a fixed order).
  `signoff run` has not run on it; on the top it replaces
  (context_engine_final_8) drc, lvs, routing, grid, ir, power, macros,
  crossings, levels, equivalence, gate-level simulation and the function
  checks passed (SIGNOFF OPEN, 26 passed).
- The flow repeats: stages stop where OpenROAD would run at another thread
  count than the level's, cells are mirrored in an order that the database
  sets, and `make checks` holds each level's placed and tree stage
  databases and final DEF to the recorded runs' digests
  (runs/layouts.sha256).
- The top's planned size, corrected from the frozen RTL (runs/sizing.rst).
- The hand-off views (`make handoff`) and the integration notes.
- The second stepping's RTL, model and bench as a patch, with its function
  sign-off at both levels (document Second stepping), and its partition's
  layout ECO signed off (SIGNOFF PASS, simd_slice_stepping_b_5: 35 cells
  added, none moved); scan shift passes through its chains alone and in
  the top. `make signoff` builds and signs off both levels of it, and CI
  runs lock, design and bench of both.

Open, each in `signoff/pending` with its figure and cause:

- `signoff run` on the top of context_engine_final_9 and on the second
  stepping's top with it, and `--record` of their figures.
- Top setup at SS (-24.1 ps in the final report, TNS -6,586.1 ps): the
  LDS staging queue's count register into its head register, then port
  0's save skid into the write skid (-14.7 ps) and the register file read
  data into the partitions (-14.0 ps), and hold at FF (-0.1 ps, one
  endpoint). The top's 716 ps clock insertion costs each input window
  about 10% under the 5% OCV, and three attempts at the tree stage did
  not shorten it (runs/context_engine_clock.rst, document Specification,
  Top clock distribution).
- Five pins over the 320 ps slew limit at SS at the top, up to 341.5 ps.
- The partition's insertion, 243.6 ps against 150 ps; three attempts at
  the tree stage reached 219.1 ps (runs/simd_slice_clock.rst).
- The second stepping at the top (`make top-stepping-b`,
  build/context_engine_stepping_b): SIGNOFF OPEN on context_engine_final_7
  (28 passed, frozen included; slack and electrical open with that base
  top's misses). Not run on context_engine_final_9, on which its rows for
  slack and electrical carry the base top's figures; scan shift through its
  chains passes there (`make check-scan-top-stepping-b`, 29,170 flops).
  Release 1.0.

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
  from its pin. Flat timing in shift leaves 398.8 ps of its 5 ns budget
  from the top's port into partition 3 (context_engine_final_9).
- The top's port registers lie within 33.3 ps of the register mean at SS
  and 30.3 ps at FF (context_engine_final_9, final report), over the
  30 ps of the clock budget; `signoff`'s clocks check holds them to
  45.45 ps, so no pending row stands for it. context_engine_final_8 had
  30.0 and 22.6 ps.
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
| `make checks` | the project's own checks: scan shift through every chain (in the second stepping too), the second stepping's cells added and moved and frozen parts, flat timing across the levels, utilization, SLVT share, channel widths, clock arrival at the partition boundary, and each level's placed and tree stage databases and final DEF against the recorded runs' SHA-256 sums (`runs/layouts.sha256`, written by `python3 scripts/layout_record.py --write --run LEVEL=RUN ...`) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode) into `build/handoff/`, from the routed databases in `SLICE_BUILD` and `TOP_BUILD`, and with `REVISION=eco` the second stepping's views into `build/handoff/eco/` (doc/integration.rst) |

The flow's stages run at a thread count pinned for each level in the
Makefile: 8 for the partition, 10 for the top and 2 for the second
stepping's layout ECO. Each stage's stamp holds its count, and
`flow/stage.sh` stops an OpenROAD stage with an error that names the count
where OpenROAD gives fewer threads on the machine (it lowers a request to
the machine's hardware threads with no more than an INFO line) or where the
stage's log shows another count. So rebuilding the recorded layouts needs a
machine with at least 10 hardware threads, as OpenROAD counts them, and
about 22 GB of memory for the top's ECO stage. `THREADS` (8 by default)
sets only the jobs of `signoff run` and of the project's checks, which read
a layout and do not change it. The flow's cell mirroring, the one step
found to follow the heap's layout, takes cells in an order that the
database sets (flow/common/mirror.tcl): the top's detailed placement now
writes one database at 4, 8 and 10 threads and on any CPU set tried, and
the partition, built twice side by side, gave the same final DEF both times
and the same as simd_slice_route_8 (runs/context_engine_backend.rst and
runs/simd_slice_route.rst, Mirroring in a fixed order). A second build of
the top as far as its global route stage gave the same tree stage database
and the same DEF and route guides; the top's detailed route and ECO stage
have run once, so their repeat rests on the next build's record check.
The placed and tree
stage databases and the final DEF of each recorded run are held to their
SHA-256 sums in runs/layouts.sha256 (`make checks`, layout_record), so a
build that gives another layout fails there instead of standing for the
recorded run. From an empty `build/`, the partition
takes 55 minutes to its views
(route 27, ECO stage 18) and the top 3 h 4 min to its final reports (tree
13 minutes, global route stage 38, detailed route 41, ECO stage 58 with a
peak near 22 GB, final reports 18 and 6), for simd_slice_route_8 and
context_engine_final_8 with the machine to themselves; context_engine_final_9,
beside a second build, took 3 h 25 min from detailed placement to its GDS
(ECO stage 65 minutes). The second
stepping's layout ECO took 45 minutes on two threads. `signoff run` whole
takes about 15 minutes on the partition on three jobs and 3 h 10 min
on the top on ten jobs (its two shift and func audits at SS one thread
each, 60 and 40 minutes), whose command process needs about 18 GB, so the two top
configurations are run one after the other. The project's checks took
40 minutes on three threads beside it, and CI 24 minutes on four threads
beside a top build.
Earlier stage times are in runs/history.md.
