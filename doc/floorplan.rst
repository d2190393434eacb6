=================
Floorplan figures
=================

The flow sizes both levels from the design itself. The partition core follows from the cell area that synthesis measures, and the top outline follows from the placed partition. This note gives the rules that the floorplan scripts apply and the figures that they gave on the current RTL. The plan behind them is in the specification, section Floorplan.

Partition
=========

The core holds the cells, taps and macros at 52% utilization. Its width is 2.5 times its height, with the long edge south, and never less than the macro row. Cell area is counted after synthesis with every flop already swapped for its scan twin, so scan costs no utilization later.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - cells after synthesis (22,711 cells, 4,072 of them scan flops)
     - 3,166 um2
   * - 4 x ``fakeram7_64x256``
     - 6,224 um2
   * - core at 52%
     - 18,058 um2
   * - width at 2.5 to 1
     - 212.5 um
   * - macro row: 4 x 33.25 + 2 x 12 + 60, which binds
     - 217.0 um
   * - core, rounded up to sites and rows
     - 217.03 x 83.43 um
   * - die, with a 1.08 um margin (four rows) on every side
     - 219.19 x 85.59 um

The macro row is 4.5 um wider than the area alone asks for, so the core is slightly flatter than 1:2.5 (1:2.6). Taps, port buffers and repair then take the placed utilization to 53.4%.

The macros stand in one row centred on the core. A-low and A-high are placed R180, B-low and B-high MX, so each pair faces across its 12 um pin channel with ``rd_out`` at the north end of the pin edge. A-low and B-high are flush with the west and east core edges, which leaves 60 um between the pairs for the return table and the sequencer. Rows are cut 2 um around each macro, so each channel has 8 um of rows.

The register file pins are spread evenly over the M5 tracks of the south edge that the M5 power straps leave free, and the stream, command and notification pins likewise over the north edge, with ``core_clk`` at the centre.

Top
===

The outline follows from the placed partition's abstract. Every band is a whole number of 0.27 um rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - width, west to east
     - um
   * - west column
     - 30
   * - 4 partitions and 5 placement-blocked channels, 4 x 219.19 + 5 x 5
     - 901.75
   * - east column: two LDS pairs of 16.72 + 10 + 16.72, back to back, and 18.1 um of LDS logic
     - 105
   * - core
     - 1,036.75

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - height, south to north
     - um
   * - register file buffer strip, 15 rows
     - 4.05
   * - partition
     - 85.59
   * - placement-blocked channel under the band, 18 rows
     - 4.86
   * - north band, 148 rows
     - 39.96
   * - core
     - 134.46

The die adds the same 1.08 um margin as the partition. No channel between hard objects is wider than 10 um: the partition channels are 5 um and the LDS pin channels 10 um.

The north band's height is set by the roughly 1,270 nets across its worst cut, just west of the arbiter. At about 34 usable horizontal tracks per um on M2, M4 and M6, they need 37 um, and the band has 40 um.

Partition port budgets
======================

Both ends of every north pin path are flopped. The top's register slice sits above the partition, at most 60 um from its pins, and the partition's port flops sit within 10 um of them. The outside share therefore holds the slice's clock to output or setup, up to 60 um of wire with one buffer, and the clock offset between the levels.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - outside share of a north pin path, at SS
     - ps
   * - slice flop clock to output (est.)
     - 70
   * - 60 um of M4 and one buffer (est.)
     - 30
   * - clock offset between the levels
     - 30
   * - need
     - 130
   * - budget, half of the 882 ps usable cycle, rounded to the west pins' figure
     - 455

That leaves 427 ps inside, where a pin buffer, 10 um of wire and a flop's setup need about 60 ps. The ``rf_`` pins keep the top's 590 ps plus 20 ps for the top's buffer strip, so their budget at the partition is 610 ps.
