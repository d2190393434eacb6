=================
Floorplan figures
=================

The flow sizes both levels from the design itself. The partition core follows from the cell area that synthesis measures, and the top outline follows from the placed partition. This note gives the rules that the floorplan scripts apply and the figures that they gave on the current RTL. The plan behind them is in the specification, section Floorplan.

Partition
=========

The core holds the cells, taps and macros at 52% utilization once routed. Its width is 2.5 times its height, with the long edge south, and never less than the macro row. Cell area is counted after synthesis with every flop already swapped for its scan twin, and grown by 1.26 for what taps, repair, the clock tree and hold buffers add. The routed run simd_slice_route_5 measured 1.24 on a core sized with 1.20, which ended at 52.56%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - cells after synthesis (22,711 cells, 4,072 of them scan flops)
     - 3,167 um2
   * - the same grown by 1.26
     - 3,990 um2
   * - 4 x ``fakeram7_64x256``
     - 6,224 um2
   * - core at 52%
     - 19,643 um2
   * - width at 2.5 to 1, which binds (the macro row needs 217.0 um)
     - 221.6 um
   * - core, rounded up to sites and rows
     - 221.62 x 88.83 um
   * - die, with a 1.08 um margin (four rows) on every side
     - 223.78 x 90.99 um

Top
===

The outline follows from the placed partition's abstract, here the partition core of 221.62 x 88.83 um. Every band is a whole number of 0.27 um rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - width, west to east
     - um
   * - west column
     - 30
   * - 4 partitions and 5 placement-blocked channels, 4 x 223.78 + 5 x 5
     - 920.11
   * - east column: two LDS pairs of 16.72 + 10 + 16.72, back to back, and 18.1 um of LDS logic
     - 105
   * - core
     - 1,055.11

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - height, south to north
     - um
   * - register file buffer strip, 15 rows
     - 4.05
   * - partition
     - 90.99
   * - placement-blocked channel under the band, 18 rows
     - 4.86
   * - north band, 333 rows
     - 89.91
   * - core
     - 189.81

The die adds the same 1.08 um margin as the partition. No channel between hard objects is wider than 10 um: the partition channels are 5 um and the LDS pin channels 10 um.

The north band's height is set by the global routes of the measured logic, not by the 1,270 nets across its worst cut alone (specification, Floorplan). With 40 um the top's global route overflowed by 745,294, with 60 um by 52,638, and with 90 um and a placement density of 0.35 it had no overflow (run context_engine_place_16).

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
