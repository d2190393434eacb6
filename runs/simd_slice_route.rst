Partition clock tree and routing, first runs
============================================

These runs took the placed ``simd_slice`` through the clock tree, global
routing and detailed routing with ``make slice-cts`` and ``make
slice-route``. Timing was judged in one session with SS (setup and hold)
and FF (hold), 5% OCV, the 27 ps setup and 8 ps hold uncertainty, and the
constraints read again once the tree was built, so the port budgets count
from the mean register arrival. Figures at the tree are from placement
parasitics with clock wires at M5 resistance, and at global route from the
routes.

Clock tree
----------

The stock builder, with the SRAM clock pins taken off the tree, gave 200 ps
of skew at SS::

    119.77         network latency u_rf_adapter.captured_rotation[0]_reg/CLK
            320.57 network latency u_packer.u_save_buffer.out_data[255]_reg/CLK

The late end was one leaf whose ten flops spanned the whole north band
(``out_data[6]`` to ``out_data[255]``, 45 fF and 95 ps of slew at FF). Leaf
clusters of ten sinks within 12 um brought the spread to 215 to 301 ps, with
the nine gated groups within 20 ps of each other. The rest was mended in the
tree script:

- A flop with only its clock connected stands in for each SRAM clock pin
  while the tree is built, so a leaf is built at the pin. Each SRAM then
  gets a buffer of its own, fed from the level of the ungated tree that
  brings its clock about 60 ps before the register mean. With the SRAM
  clock at the mean, hold repair put 534 buffers on the SRAM write data,
  since the SRAM wants 50 ps of hold. The SRAM's read data has 300 ps of
  setup slack, so the early edge costs nothing.
- Fed from two levels up, the four SRAM branches slowed the whole ungated
  domain by 30 ps. A domain more than 12 ps after the mean now loses one of
  the delay buffers that the builder put in front of it
  (``delaybuf_1_core_clk``).
- Registers more than 25 ps off the mean move to the nearest leaf of their
  own domain within 20 um whose registers are all within 12 ps of the mean,
  two to a leaf. A round that widens the spread is undone. Without the
  limits, a third round moved 53 registers and the spread rose to 105 ps.
- OpenROAD crashed in ``repair_design`` (``dbNetwork::net``) on an instance
  removed earlier in the session, so the stand-ins are removed only just
  before the database is written.

=================================  =======  =======
tree at SS                         stock    final
=================================  =======  =======
mean register arrival, ps          ~250     263.6
spread of register arrivals, ps    200.8    72.7
port registers off the mean, ps    n/a      29.3
SRAM clock, ps                     macro    199 to 200
=================================  =======  =======

At FF the mean is 151.9 ps, the spread 48.1 ps and the port registers lie
within 18.5 ps of the mean. The insertion misses the 150 ps target at SS by
114 ps. The path is the port with its BUFx2 driver (44 ps), two delay
buffers, a root buffer, a clock gate and four levels, each 21 to 32 ps at
0.63 V.

Hold repair inserted 3,555 buffers (4.1% of the cell area). Of these, 2,051
stand in front of the input port buffers and 773 at the D pins of input
registers (``u_rf_adapter.read_data``, ``u_packer.u_restore_buffer``). The
input constraints have a minimum delay of 0 at the mean arrival, so a
capture register later than the mean, the 5% OCV on 150 ps of tree at FF,
the hold time and the 8 ps uncertainty must all come from the data path. The
other 663 are on scan paths between groups of different arrival.

Global route
------------

Global routing on M2 to M6 had no overflow, with the lowest layer at 0.45
adjustment and M3 at 0.3::

    M2   229568   94284   41.07%   0 /  0 /  0
    M4   335377  135674   40.45%   0 /  0 /  0
    Total 1693857 549590  32.45%   0 /  0 /  0

After repair on the routes, setup was 20.8 ps at SS and hold 6.0 ps at FF,
with 3,653 hold buffers in all.
The port registers lay within 35.6 ps of the mean at SS, since the routed
clock wires moved the leaves further apart than the estimate.

Detailed route
--------------

The first detailed route stopped in its first pass::

    [WARNING DRT-0418] Term u_staging.g_bank\[0\].g_half\[1\].u_sram.u_macro/wd_in[9] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_staging.g_bank\[1\].g_half\[1\].u_sram.read_data\[10\] ...

Every staging SRAM is flipped north to south (R180 or MX). Its M4 pins sit
12 nm above a track multiple in the LEF and its height is a whole number of
48 nm pitches, so flipped at y = 19.44 um every one of the 2,080 signal pins
lies half a pitch between the kit's M4 tracks. The route script now moves
the tracks of a layer whose macro pins all lie the same distance off them
(M4 by 24 nm). The block has no port on M4. Placing the flipped macros
24 nm higher would mend it at the source.

Run 2: core sized for the routed area
-------------------------------------

The core had been sized from the synthesized cell area at 52%, and the
routed partition came out at 55.5%. The floorplan now grows the synthesized
area by the factor that run 1 measured from synthesis to the routed cells
(3,168 to 3,763 um2, 1.19). The flipped SRAMs moved 24 nm up, which put
their M4 pins on the kit's tracks without moving the tracks.

==========================  ==========  ==========
global route                run 1       run 2
==========================  ==========  ==========
setup WNS at SS, ps         +20.8       +25.5
hold WNS at FF, ps          +6.0        +6.0
port registers off mean     35.6        36.3
utilization                 55.5%       52.1%
overflow                    0           0
==========================  ==========  ==========

Detailed routing took 19 to 22 minutes a pass on six threads (8,295
violations after the first pass, 1,030 after the second). It was stopped in
its third pass for two faults found meanwhile. The netlist written from the
database was illegal, since each scan enable buffer had the name of the net
it drives (``scan_en_group_N``), and the port registers still lay 36 ps off
the mean. The scan enable buffers are now named ``scan_en_buffer_N``. After
the sink trim, the tree script moves every port register more than 20 ps off
the mean to a good leaf of its own domain within 40 um, four to a leaf, and
undoes a round that widens the offset::

    trim round 0: 7 registers moved, spread 77.8 ps to 51.2
    port round 0: 14 port registers moved, port offset 23.0 ps to 18.2

Runs 3 and 4: first routed partition and sign-off
-------------------------------------------------

Run 3 (growth 1.20, the port trim, stages to the tree on three threads and
routing on eight) routed clean in six passes and 55 minutes, and then
failed at fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The fill list held RVT fillers only, while the partition uses all three
threshold voltages. The list now holds the fillers of each, and the route
stage writes ``routed.odb`` before fill, so a later failure costs no
routing. Run 4 repeated the route with the same result and went through
GDS, the final reports and the routed partition's views.

==========================  ==========  ==========
run 4                       tree        extracted
==========================  ==========  ==========
setup WNS at SS, ps         +43.4       +35.2
hold WNS at FF, ps          +2.8        -1.6
port registers off mean     18.2        21.4
clock spread at SS, ps      51.3        44.2
utilization                 51.9%       52.0%
DRC after routing           n/a         0
==========================  ==========  ==========

``signoff run signoff/simd_slice.toml`` on run 4 gave SIGNOFF FAIL with 20
checks passed (lock, size, structure, design, placement, crossings, grid,
equiv, parasitics, corners, lvs, macros, bench, exceptions, constrained,
coverage, sdc, drc, rtl and mutants), antenna, frozen, rebuilt, levels,
goals and faults not applicable, and these failures:

- gatesim, power, ir: ``the synth netlist lacks the RTL's ports scan_in,
  scan_out, rf_rd_wave ...``. Synthesis split every port into bits
  (``splitnets -ports``), so the netlists no longer had the RTL's bus ports.
  Synthesis now splits internal nets only.
- routing: eight shorts of the VDD and VSS M2 rails at y = 21.87 and
  22.14 um with the SRAM obstructions. The 24 nm move took the SRAMs off
  their row boundary, and the rails of the two rows they half covered were
  not cut. The SRAMs now stand on the row nearest the middle that also puts
  their M4 pins on tracks (rows and M4 tracks meet every eight rows), at
  y = 22.68 um.
- electrical: 111 pins over the 320 ps slew limit at SS (worst 432.6 ps),
  from nets that detailed routing lengthened. slack: hold at FF -1.6 ps on
  three scan paths. The repair on the global routes now keeps 25 ps of slew
  and 20% capacitance margin, and 14 ps of hold margin in place of 6.
- clocks: 83.9 ps of clock slew at TT (limit 60 ps) at
  ``u_staging.flight_bank_reg``, a register that the builder left on a
  level-3 branch net among twelve leaf buffers, 65 um across. The tree
  script now moves a register on a branch net to the nearest good leaf.
- record: no row in ``runs/signoff.csv`` yet.

A scripted ECO on ``routed.odb`` (repair with extracted parasitics, then
global and detailed routing of the whole design) was tried for the slew and
hold misses. The repair itself took 25 buffers and 11 resizes for slew and
7 hold buffers, but detailed routing of the whole database started over
(443,933 violations at 30% of its first pass) and was stopped. The fixes
above went into the flow for run 5 instead.

Run 5: bus ports, SRAMs on a row, repair margins
-------------------------------------------------

Run 5 took all of the fixes above, from synthesis on, on eight threads:
stages to the tree in about 10 minutes, routing in 55 (six passes of
detailed routing, 0 violations), then GDS, final reports and views. The
SRAMs stand at y = 22.68 um, four rows above the middle. The branch rule of
the tree script moved three registers and the port registers stayed within
27.4 ps of the mean after the tree.

==========================  ==========  ==========  ==========
                            run 4       run 5       limit
==========================  ==========  ==========  ==========
setup WNS at SS, ps         +35.2       +19.6       0
hold WNS at FF, ps          -1.6        -4.2        0
pins over 320 ps slew (SS)  111         3           0
pins over 320 ps slew (FF)  86          80          0
port registers off mean     21.4        28.5        30
hold buffers                3,561       4,965
cells after routing         29,293      30,781
utilization                 52.0%       52.6%       52%
==========================  ==========  ==========  ==========

``signoff run signoff/simd_slice.toml --record`` gave SIGNOFF FAIL with 23
checks passed: gatesim (24 items), power (35.9 mW), ir (0.66% drop), drc,
lvs, equiv, bench, coverage and mutants among them, with the netlists now
carrying the RTL's ports. It wrote the partition's figures to
``runs/signoff.csv``. Four checks failed:

- routing: 8 shorts again, now of the rails at y = 22.68 and 22.95 um,
  along the lower edge of each SRAM. Moving the SRAMs onto a row boundary
  did not clear them, so the power grid leaves the two rails at the lower
  edge of a flipped SRAM in place whatever its position. The cause in the
  grid script is not found yet.
- slack: hold -4.2 ps at FF on one endpoint, ``scan_in[1]`` to the SI pin
  of ``u_rf_adapter.rf_wr_data[43]_reg``, whose clock leaf came out 30 ps
  later than its estimate.
- clocks: clock slew 67.1 ps at TT (limit 60 ps) at
  ``u_staging.flight_bank_reg``, still on a branch net; the tree script
  found no good leaf for it within 40 um.
- electrical: slew over 320 ps on 3 pins at SS and 80 at FF. The margins
  removed most of the misses at SS, but cost 1,400 hold buffers and 0.6% of
  utilization, and the fast corner's misses stayed.

The layout picture ``runs/simd_slice_routed.png`` is the final report's
picture of this run, reduced to 700 pixels with ImageMagick
(``convert final.png -resize 700x -colors 64``).

Run 6: ECO stage on the routed partition
----------------------------------------

The route stage now ends with ``routed.odb``, and a stage of its own,
``make slice-eco`` (``flow/common/eco.tcl``), mends what extraction of that
database shows before fill. ``make top-eco`` runs the same script on the
top. The stage works as follows:

- It extracts ``routed.odb`` in a separate session, because extraction
  rewrites the wires that it reads, and reads the SPEF into SS, TT and FF.
- Where the registers on a clock net see more than 60 ps of slew at TT, it
  gives the net's driver the smallest larger size that brings the net under
  the limit, and leaves the driver where no size does.
- It runs ``repair_design`` with 10% slew and capacitance margin, setup
  repair, and hold repair with 6 ps of margin. A changed net is timed from
  its global route, every other net from the extraction.
- Only new and resized cells are legalised, with every other cell locked.
  Every net whose pins or cells changed loses its wires and is routed again
  by ``global_route -end_incremental`` and ``detailed_route``. A net that
  stops detailed routing with DRT-1231 loses its wires as well, and the
  route is run again. Antennas are repaired as in the route stage.
- It fails when routing ends with DRC violations. Otherwise it fills, writes
  ``final.odb`` and ``final.def``, extracts again and writes the misses
  before and after, the cells added and resized and the DRC count to
  ``reports/eco_summary.txt``.

Run 6 is the partition rebuilt from the current flow. Its route stage took
67 minutes on eight threads and ended clean, and the ECO stage ran on a copy
of its ``routed.odb`` on six threads. Extraction showed the same kind of
hold miss as run 5, at both corners on one scan input endpoint, and slew
misses on seven nets::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_rf_adapter.rf_wr_data[431]_reg
                                  -3.4   slack (VIOLATED)
    _24978_/A2                            320.00  332.70  -12.70 (VIOLATED)

The clock pins stayed under the limit this time (50.1 ps at TT at
``u_staging.flight_bank_reg``), so no clock driver was resized. The repair
was small::

    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 8 hold buffers.
    cells added 15, removed 0, resized 0, moved 0; nets to route 30

Detailed routing stopped three minutes into its first pass on a scan enable
net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_staging.row_data\[67\]_reg/SE does not have access point
    DRT-1231 on u_staging.row_data\[67\]_reg/SE: wires of net1242 removed

The second attempt routed clean in six passes (320, 50, 39, 2, 2 and 0
violations), in 36 minutes after 5 minutes of pin access. The stage took 56
minutes in all, 8 of them lost to the stopped attempt, with a peak of
15.9 GB. Compared by DEF with the routed database, 32,443 of the 32,474
untouched nets kept their wires exactly. The router rerouted the other 31
on its own: the scan enable net, 24 clock nets (the root and gated-clock
trunks) and six signal nets beside the new buffers.

==============================  ==========  ==========  ==========
run 6, extracted                routed      after ECO   limit
==============================  ==========  ==========  ==========
setup WNS at SS, ps             +40.7       +40.4       0
hold WNS at SS, ps              -8.5        +16.4       0
hold WNS at FF, ps              -3.4        +6.2        0
pins over 320 ps slew, SS       54          0           0
pins over 320 ps slew, TT       36          0           0
pins over 320 ps slew, FF       56          0           0
clock pin slew at TT, ps        50.1        50.1        60
port registers off mean (SS)    27.1        25.0        30
DRC after routing               0           0           0
cells                           30,686      30,701
==============================  ==========  ==========  ==========

The ECO times both modes at once, with ``scan_en`` free. The final reports
on its result, one mode a session, gave:

=========  ===========  ===========  ===========  ===========  ==============
mode       setup SS     setup FF     hold SS      hold FF      slew, cap and
                                                               fanout misses
=========  ===========  ===========  ===========  ===========  ==============
func       +40.4        +162.0       +21.1        +8.0         0
shift      +4612.1      +4778.2      +35.1        +12.5        0
=========  ===========  ===========  ===========  ===========  ==============

GDS, the routed views and sign-off were not run on this database. The
clock driver sizing found nothing to do here. It has run only on the clock
tree database with global-route parasitics, where it took one leaf driver
from BUFx8 to BUFx10 and left two drivers whose wires were the cause.

Not checked
-----------

Setup and hold here are from estimates, not extracted parasitics. The SRAM
view is typical-only with a 10% derate, so the SRAM paths are estimates.
Clock slew at TT and the sign-off checks were not run on these databases.

Run 6: sign-off
---------------

Run 6 was rebuilt from the current flow, with the rows cut before the power
grid and the core sized with a growth of 1.26 (221.62 x 88.83 um). Its route
stage took 67 minutes on eight threads (global route overflow 0, 0 DRC,
51.6% utilization), and the ECO stage above made its final database. The
GDS, the final reports in both modes and the views followed with ``make
slice-views``.

The first ``signoff run`` failed only on the four pending rows of run 5:
every check under them passed, and sign-off asked for the rows to go::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row simd_slice:routing: remove the row

With the rows removed, the second run passed::

    SIGNOFF PASS simd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The M2 rail shorts of run 5 are gone, since the rails now follow the rows
that the taps stage cuts around the SRAMs. The project's checks on the
final database gave utilization 51.58% and SLVT 5.36% (pass), the scan
shift through all four chains intact (pass), port registers within 16.9 ps
of their mean (pass) and a clock insertion of 255.2 ps against the 150 ps
target (fail, pending). ``signoff run`` took 18 minutes on six threads.

==============================  ==========  ==========
sign-off figure                 run 5       run 6
==============================  ==========  ==========
setup slack, ns                 0.0196      0.0404
hold slack, ns                  -0.0042     0.0080
power, mW                       35.9        35.8
static IR drop                  0.66%       0.72%
cell area, um2                  3,871       3,866
core area, um2                  19,326      19,686
wire length, um                 326,222     327,706
checks failed                   4           0
==============================  ==========  ==========

The picture ``runs/simd_slice_routed.png`` is the final report's picture of
run 6, reduced to 700 pixels.

Run 8: rebuilt from a clean checkout, scan_en timed in shift
============================================================

The shift constraints of both levels had held ``scan_en`` at 1, and the
flow's own constraints set a false path on its setup, so its path from the
port to the scan enables and clock gate test enables was timed in no mode.
The shift constraints now leave it free with the 5 ns port budget. The
flow's constraints changed only in a comment, which still reruns every
stage, so the partition was rebuilt from an empty ``build/`` with
``make slice-views THREADS=8`` (synthesis to views in 54 minutes: route 26,
ECO stage 19). The database repeats run 6 exactly: 30,686 cells routed,
30,701 after the ECO stage, the same final figures in func, and views byte
for byte equal before and after the final reports were run again.

The shift report now ends on ``scan_en``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_rf_adapter.rf_wr_data[0]_reg
         5000.0 5264.9 ^ input external delay
              50.7    3.7 8069.7 ^ u_rf_adapter.rf_wr_data[0]_reg/SE (SDFHx1_ASAP7_75t_L)

The net reaches its 4,073 scan flops through 52 repair buffers in series,
2.8 ns from the port, because the flow does not time it. That leaves 2.1 ns
of the 5 ns budget at SS.

========================  ===========  ===========  ===========  ===========
shift mode, sign-off      setup SS     setup FF     hold SS      hold FF
========================  ===========  ===========  ===========  ===========
run 6, scan_en held at 1  +4.612 ns    +4.778 ns    +0.035 ns    +0.013 ns
run 8, scan_en free       +2.100 ns    +3.462 ns    +0.022 ns    +0.008 ns
========================  ===========  ===========  ===========  ===========

(run 6's row is its final report; its sign-off did not list the mode's
figures.) With ``scan_en`` free every register lies on a port path in shift,
so the clocks check holds all 4,073 to the shift window of 0.5 ns (the
worst is 29.9 ps from the mean at SS). Hold in shift is now the functional
hold, since the capture paths are timed at the same edges. The sign-off
run first failed only its record check (one exception fewer, 24,162 timed
endpoints against 20,080) and, run again with ``--record``, gave::

    SIGNOFF PASS simd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's views have no arc on ``scan_en``, since they are written
in the functional mode, so the top's sign-off times the net only to its own
loads.

Mirroring in a fixed order
--------------------------

The flow's detailed placement and tree stages now flip cells with
``mirror_cells`` (flow/common/mirror.tcl), which takes nets by length and
then by database id, in place of the tool's ``optimize_mirroring``, whose
order followed the heap (runs/context_engine_backend.rst, Mirroring in a
fixed order). ``make slice-views`` on the build of run 8 (eight threads,
1 h 18 min beside a second build) ran every stage from detailed placement
on again:

- Detailed placement wrote the same database as run 8, byte for byte: the
  tool's mirroring had given the same 9,938 flips.
- The tree stage's database differs from run 8's in the orientation of
  three cells (12,012 flips against the tool's 12,013); detailed
  placement in the route stage lays those cells again.
- The final DEF, GDS and all six views are those of run 8, byte for byte,
  and the ECO stage's figures are run 8's (setup +40.4 ps at SS, hold
  +6.2 ps at FF after the stage, 30,701 cells). The partition is still
  simd_slice_route_8, and its sign-off record stands.

A second build of the same commit into another folder, beside it, wrote
the same placed and tree stage databases and the same final DEF. Its route
stage gave the same log line for line and a DEF equal to the first's, but
the databases of the two routes differ in 24 bytes of internal order, so scripts/layout_record.py
holds each level to its placed and tree stage databases and its final DEF,
whose SHA-256 sums runs/layouts.sha256 records.

``make slice-signoff THREADS=3`` on the rebuilt database (27 minutes beside
the top's route)::

    SIGNOFF PASS simd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

its record check among the passes, against run 8's recorded figures.
