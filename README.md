# Wave context save and restore engine

The engine saves and restores the context of one wave of a compute unit in a
compute GPU's shader core. On a trap it holds the wave, lets the wave's
outstanding vector memory returns write back, and streams its VGPRs, SGPRs,
LDS allocation and hardware state (PC, EXEC, MODE, STATUS) to the wave's trap
buffer over a 512-bit memory write channel. Restore runs the same path in
reverse. It is built in ASAP7 at 1.1 GHz as a top level, `context_engine`,
with four copies of one hardened partition, `simd_slice`, one per SIMD, and
21 SRAM macros in all.

![simd_slice after detailed placement (simd_slice_place_4)](runs/simd_slice_placed.png)

The specification is in `doc/` (start at `doc/index.rst`), with the
interface in `doc/interface.rst` and the review of the plan in
`doc/design_review.rst`.

## Targets and measured results

Every figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. Figures at placement are taken with ideal
clocks at SS, and none of them is a sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 909 ps at SS, 27 ps setup uncertainty, 5% OCV | WNS +81.9 ps, TNS 0 after detailed placement | simd_slice_place_5 |
| core clock, top | as above | WNS -1,166 ps after placement, before the RTL cut its long paths; about -745 ps after, from a scratch run whose detailed placement check failed | context_engine_place_3, runs/context_engine_place.rst |
| partition clock tree | insertion 150 ps at SS, port registers within 30 ps of their mean | mean 263.6 ps, port registers within 29.3 ps (35.6 ps after global route); WNS +46.6 ps SS, hold +4.2 ps FF | simd_slice_cts_1, runs/simd_slice_route.rst |
| VGPR save of a wave64 with 128 VGPRs | at most 1,120 cycles | 1,102 cycles | bench `+test=workload` |
| return notification to save read | at most 6 cycles | 5 cycles | `make model`, bench assertion |
| partition cells | about 23,000 | 22,711 synthesized, 25,172 placed (taps aside) | runs/sizing.rst, simd_slice_place_5 |
| top's own cells | about 17,000 | 36,396 logic cells, 12,367 flops (2.1 times the plan) | `scripts/size_check.py` |
| partition utilization | 52% | 53.4% after placement | simd_slice_place_5 |
| SLVT share | at most 32% of cells | 5.8% (partition, placed) | simd_slice_place_5 |
| routing overflow | none | 0 (partition, global route at placement) | simd_slice_place_5 |
| static IR drop | 1% partition, 2% top | not run | |
| routing, DRC, LVS, scan shift, power | | detailed routing of the partition started, not finished; the rest not run | simd_slice_route_1 |

## Status

This is the trial netlist. Every unit and macro is in the RTL at full size
(`RETURN_TABLE_DEPTH` = 48, runs/sizing.rst), and the testbench passes all
eleven runs at both levels with coverage and mutants. The partition is placed
on its designed floorplan with positive slack. The top is placed on its
floorplan but misses timing by several hundred picoseconds, so the issue's
bar of -45 ps is not met at the top. Nothing is signed off. Open items with
their figures stand in `signoff/pending`.

Known misses:

- The top's placed timing. After the RTL change the worst paths are in the
  LDS staging, whose pop logic the wirelength-driven placement pulls toward
  the arbiter, and the crossings between the west and east columns need a
  register in the middle of the band. The top's detailed placement stops
  at its row check (DPL-0004, DPL-0033).
- The top's own logic is 36,396 cells against the planned 17,000, with
  12,367 flops against 7,000. The two-entry skid buffers that register every
  handshake on both sides, the four slice register slices and the arbiter's
  holding registers account for most of it.
- The partition's utilization after placement is 53.4%, over the 52% target:
  the core is sized from the synthesized area, and taps and port buffers
  come on top.
- The partition's timing views list each bus bit as a scalar pin that the
  abstract LEF does not match, and OpenSTA crashes on them in the top's early
  run, so CI judges the top's constraints on its synthesized netlist alone.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3. `make model`
also needs Debian's `rumur`. The ASAP7 kit is read where the flow installs
it (`$FLOW_HOME/platforms/asap7`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants at both levels, early sign-off of both levels, the partition's flow through placement with its floorplan and scan checks, the four-state reset check and the size check |
| `make model` | the Murphi models of the notification order and the save-issue pipeline (outside CI, about four minutes) |
| `make slice`, `make top` | the flow of each level through placement, one checkpoint a stage, under `build/` |
| `make slice-cts slice-route slice-gds slice-final` | the partition's clock tree, routing, GDS and final reports (routing not yet completed) |

`THREADS` sets the thread count of every run (8 by default); results repeat
exactly at a fixed count.
