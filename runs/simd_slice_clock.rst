Partition clock insertion
=========================

The clock boundary check (``make check-clock-slice``) measures the
partition's insertion as the mean clock arrival at its 4,073 flops at SS,
with the ``BUFx2_ASAP7_75t_R`` that the partition's constraints put on
``core_clk``. The routed partition of simd_slice_route_6 reads 243.6 ps
against the 150 ps target, 196.9 ps without the driving cell. These runs
took the same placed database (``placed.odb`` of simd_slice_route_6)
through the tree stage only, with placement parasitics, and were judged
by the check itself on each ``cts.odb``. The figure without the driving
cell is the same measure with no driver on ``core_clk``.

Cause
-----

The flow's tree stage, run again on the placed database as
simd_slice_cts_7, reads 253.7 ps at the tree. The clock path of a read
data register at the far west end of the south row shows where it goes::

    clkbuf_0_core_clk                     BUFx16f @110,46     43.4
    clkbuf_1_0__f_core_clk                BUFx16f @112,26     83.2
    u_rf_adapter.u_read_data_gate.u_icg   ICGx2   @112,3     112.2
    clkbuf_0_u_rf_adapter.read_data_clk   BUFx16f @109,3     135.3
    clkbuf_1_0_0_u_rf_adapter...          BUFx12f @74,3      165.2
    clkbuf_2_0__f_u_rf_adapter...         BUFx16f @57,3      189.0
    clkbuf_leaf_0_u_rf_adapter...         BUFx8   @22,3      223.5
    u_rf_adapter.read_data[3]_reg                            262.1

- The builder's root stands at the middle of the registers, 45 um below
  the clock pin, and the BUFx2 on the port drives that wire: 43.4 ps
  before the first buffer. With the roots under the pin the same driver
  takes 8.6 ps for one root buffer and 15.7 ps for the two that the
  builder makes, since the driver is charged for its load.
- Each clock gate (ICGx2) drives only the root buffer that the builder
  puts below it, so the gate and that buffer are two stages of 23 and
  30 ps where one would do.
- The rest is distance. The nine gated groups each span the partition's
  whole 222 um width, and the register file rows (1,054 flops, 512 of
  them port registers) lie along the south edge, 87 um from the pin. A
  buffer stage at 0.63 V takes 21 to 30 ps at light load and 30 to 40 ps
  with 20 to 60 um of clock wire (M5 estimate, 19.3 ohm and 0.17 fF per
  um), and the builder balances every group to the slowest, which is the
  south row.

Attempts
--------

``simd_slice_cts_8``: the gates resized to ICGx8DC, driving the first
level of their trees directly, and the roots on the port net moved under
the pin right after the tree was built. The domain balance step then
bypassed a delay buffer of the ungated tree, which put
``delaybuf_2_core_clk``, 28 um below the pin, back on the port net, and
the port's driver took 30.9 ps again: 234.1 ps.

``simd_slice_cts_9``: as cts_8, with the roots moved under the pin after
the balance and register moves: 212.2 ps. The ICGx8DC asks about 30 ps
more enable setup than the ICGx2 (85.0 against 50.9 ps on the restore
output gate), and setup at the tree fell from 49.4 to 41.5 ps on the
path ``restore_valid`` to that gate's enable. The register spread grew to
63.8 ps.

``simd_slice_cts_10``: as cts_9 with ICGx5, whose enable setup is that
of the ICGx2: 219.1 ps, setup 54.0 ps, spread 45.6 ps and 274 fewer hold
buffers. ``simd_slice_cts_11`` is the same tree from the stage script
with the cts_10 change written in, with the same figures.

Two trials replaced the builder and were measured on the tree alone,
before the SRAM branches, domain balance, register moves and repair, so
they have no run name:

- A tree built by hand for each gated group and the ungated registers
  (leaves of 16 to 32 flops within 16 um, levels of four, an ICGx8DC
  placed at the middle of its group, the root under the pin): 201.2 ps
  mean, with the groups near the pin at 160 to 169 ps and the south rows
  at 228 to 233 ps, port registers -41.2 to +32.4 ps from the mean.
- The builder below each gate and below ungated taps of 256 registers,
  with a hand-built root under the pin driving the gates and taps
  directly: 196.0 ps mean, the groups near the pin at 161 to 166 ps and
  the south rows at 228 to 229 ps, port registers -51.4 to +43.8 ps.

Both miss the 30 ps port register limit before any balancing. By our
estimate, padding the early groups up to within 30 ps of the south rows
brings the mean back to about 200 ps, so neither would beat cts_10 once
balanced, and neither was taken further.

On the tree alone, BUFx12f and BUFx16f as the builder's only buffers
lost 10.5 ps against cts_8's tree (223.8 against 213.3 ps), because the
ungated tree then took more delay buffers.

The tree of cts_11
------------------

With the gates resized to ICGx5 and driving their trees directly, and the
roots on the port net moved under the pin after the balance and register
moves, the read data register above reads::

    clkbuf_0_core_clk                     BUFx16f @111,89     15.7
    clkbuf_1_0__f_core_clk                BUFx16f @112,26     53.4
    u_rf_adapter.u_read_data_gate.u_icg   ICGx5   @112,3      85.9
    clkbuf_1_0_0_u_rf_adapter...          BUFx12f @74,3      130.8
    clkbuf_2_0__f_u_rf_adapter...         BUFx16f @57,3      159.0
    clkbuf_leaf_0_u_rf_adapter...         BUFx8   @22,3      193.8
    u_rf_adapter.read_data[3]_reg                            232.4

==============================  ========  ========  ========  ========
tree stage at SS                cts_7     cts_8     cts_9     cts_11
==============================  ========  ========  ========  ========
insertion, check, ps            253.7     234.1     212.2     219.1
without the driving cell, ps    199.2     187.1     186.6     193.4
port registers off mean, ps     -8.2      -7.5      -7.4      -7.8
                                +16.6     +17.8     +17.9     +19.3
register spread, ps             39.7      80.3      63.8      45.6
setup WNS, ps                   49.4      42.7      41.5      54.0
hold WNS at SS, ps              11.5      17.2      15.0      14.7
hold WNS at FF, ps              4.3       4.2       2.7       2.7
hold buffers                    3,665     3,611     3,666     3,391
cell area, um2                  3,758     3,758     3,762     3,739
==============================  ========  ========  ========  ========

The stage's own summary (``cts_summary.txt``) reads the mean 8 to 10 ps
higher than the check in every run (228.5 against 219.1 ps for cts_11).
The table gives the check's figures.

The partition's flow keeps the tree of simd_slice_route_6. The cts_11
tree takes 34.6 ps off the insertion at the tree stage by the check and
still misses the target, a new partition release restarts the top from
its floorplan and the second stepping's layout ECO from its base, and the
trial has not been routed or run through `signoff`'s equivalence with the
ICGx5 in place of the ICGx2 that the RTL instantiates. It is the first
change for the next release of the partition.

Why 150 ps is not reached
-------------------------

Every tree that was tried brings the south register file rows to their
registers no sooner than 228 ps at SS on average. In cts_11 the clock
reaches their gates at 86 ps (16 ps of it in the port's driver) and
takes 147 ps more across the 222 um rows. The best gate-to-register time
of any trial was 127 ps, in a hand-built tree. Their 512 read data
registers are port registers, so the mean cannot go below about 198 ps
(228 less 30) whatever the other groups do. Reaching 150 ps would take
the south rows to about 180 ps, two buffer stages fewer than any of these
trees, over the same distance. Copies of the gates per region would move
the gate into the fan-out, but the trials put the saving at one stage at
most by our estimate (a copy with an ICGx8DC's 5.75 fF clock pin loads
the branch that feeds it), and the copies were not built.

Not checked
-----------

These are tree-stage figures on placement parasitics. None of the trees
was routed or signed off, and the check in context at the top was not
run. ``signoff`` equivalence was not run, since only the gates' drive
strength changed (ICGx5 has the same clock gating function as the ICGx2
that the RTL instantiates). The hold WNS at FF stays below the 6 ps that
hold repair aims for, as it did before (2.7 ps against 4.3 ps).

Routed trial
------------

The cts_11 tree was then routed and taken through the ECO stage, GDS and
the final reports in a build folder of its own (simd_slice_route_7), with
six threads. By the clock boundary check the insertion is 216.4 ps against
243.6 ps for simd_slice_route_6, with the port registers -9.0 to +22.3 ps
from their mean.

==============================  ==================  ==================
final report, func              simd_slice_route_6  simd_slice_route_7
==============================  ==================  ==================
insertion, check, ps            243.6               216.4
setup WNS at SS, ps             40.4                34.1
hold WNS at SS, ps              21.1                24.6
hold WNS at FF, ps              8.0                 2.2
hold buffers                    4,916               5,087
cells                           30,701              30,869
==============================  ==================  ==================

Hold at FF ends 2.2 ps above zero, under the 6 ps that the partition keeps
for flat timing at the top, and `signoff` was not run on the trial, so its
equivalence with the ICGx5 was not checked either.

