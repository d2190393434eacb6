Top clock insertion
===================

The top's registers see ``core_clk`` 712 ps after the port at SS
(context_engine_final_3, extracted). Under the 5% OCV with no common path
between an input delay's reference register and its capture register,
about 10% of that insertion comes off every input port's window, and the
same terms at FF ask for most of the top's 12,205 hold buffers
(context_engine_backend.rst, input port windows). We traced where the
insertion comes from and tried three ways of shortening it at the tree
stage. None shortened it enough to be worth its cost, so the flow keeps the
tree of context_engine_cts_10, and the class stays open.

Where the insertion goes
------------------------

The slowest register path of context_engine_final_5 at SS, from the port to
a restore distributor register, extracted::

       12.0   12.0 ^ core_clk (in)
       29.1   41.1 ^ clkbuf_trunk_root/Y (BUFx16f_ASAP7_75t_L)
       27.1   68.2 ^ clkbuf_trunk_head/Y (BUFx16f_ASAP7_75t_L)
       35.5  103.7 ^ clkbuf_trunk_0/Y (BUFx16f_ASAP7_75t_L)
       55.1  158.8 ^ clkbuf_trunk_1_0_1/Y (BUFx16f_ASAP7_75t_L)
       51.5  210.4 ^ clkbuf_trunk_1_0_2/Y (BUFx16f_ASAP7_75t_L)
       65.9  276.2 ^ clkbuf_trunk_1_0/Y (BUFx16f_ASAP7_75t_L)
       43.8  320.1 ^ clkbuf_trunk_2_1_1/Y (BUFx16f_ASAP7_75t_L)
       49.4  369.5 ^ clkbuf_trunk_2_1/Y (BUFx16f_ASAP7_75t_L)
       50.0  419.4 ^ clkbuf_trunk_3_3/Y (BUFx16f_ASAP7_75t_L)
       61.5  480.9 ^ clkbuf_trunk_group_3_1_103_0/Y (BUFx4_ASAP7_75t_L)
       ...
       21.7  550.6 ^ u_restore_distributor.u_low_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
       ...
       32.8  766.6 ^ clkbuf_leaf_28_u_restore_distributor.low_clk/Y (BUFx8_ASAP7_75t_L)

- The trunk runs 462 um from its centre node to a tile column's node in six
  stages (one level of 264 um with two repeaters, one of 132 um with one,
  one of 66 um) and takes 316 ps, about 68 ps per 100 um at SS. Most of
  each stage is the BUFx16f's own delay into 24 to 44 fF. The wires lie
  on M6 with short M7 jogs.
- From a column's node to a load's clock pin (a tap, a clock gate or an
  SRAM) takes another 60 to 110 ps. The node drives up to 14 group buffers
  across its 132 x 90 um tile.
- Below the loads, most trees are 45 to 110 ps deep (median 93 ps at the
  tree stage). The clock gates whose registers spread 270 to 400 um (the
  restore distributor's three, the write arbiter's six hold gates and its
  write skid's two) have trees 170 to 220 ps deep.
- Every load is padded to the latest one. The latest is a deep clock gate
  fed at the end of the trunk, so the register mean is about
  420 + 60 + 220 ps.

Attempts
--------

Each attempt ran the tree stage on the placement of context_engine_cts_10
(context_engine_place_25) with four threads. The figures are the stage's
own, on placement estimates (clock nets on M5's resistance), at SS unless
marked FF.

.. list-table::
   :header-rows: 1
   :widths: 24 40 9 9 9 9 9 9

   * - run
     - change
     - mean ps
     - skew FF ps
     - port ps
     - setup ps
     - hold FF ps
     - hold buffers
   * - context_engine_cts_10
     - as committed
     - 688.0
     - 47.7
     - 29.9
     - -18.0
     - -22.0
     - 7,489
   * - context_engine_cts_11
     - one repeater on the first level, none below
     - 683.2
     - 46.7
     - 29.5
     - -16.1
     - -17.5
     - 6,995
   * - context_engine_cts_12
     - as cts_11 with BUFx24 trunk drivers and a double width and spacing rule on the trunk
     - 709.1
     - 39.1
     - 29.6
     - -4.1
     - -19.5
     - 7,194
   * - context_engine_cts_13
     - deep loads fed from the trunk's second and first levels (tree only)
     - 706.4
     - not run
     - not run
     - not run
     - not run
     - not run
   * - context_engine_cts_14
     - deep loads on a branch of their own from the root, trunk rule
     - 638.1
     - 78.7
     - 31.7
     - -10.4
     - -26.0
     - 8,590
   * - context_engine_cts_15
     - as cts_14 without the head buffer (tree only)
     - 651.4
     - not run
     - 23.6
     - not run
     - not run
     - not run

- Fewer, larger trunk drivers (cts_11, cts_12) leave the mean where it was,
  because the trunk was not what set it: the deep clock gates were. A
  stage driving a 132 um wire took 70 to 80 ps against 45 to 55 ps for
  88 um, so the trunk's time hardly changed either.
- Feeding the 11 deep loads from the trunk's upper levels (cts_13) put
  their long stubs on those levels and slowed every load below them. The
  mean rose.
- A branch of their own from the root (cts_14), like the partitions',
  brought the deep loads early, and the mean fell by 50 ps to 638 ps. The
  branch then needed 178 pad buffers on single loads (39 in cts_11) to
  bring those loads back to the target. Pads are BUFx4 into a few fF, whose
  delay shrinks more from SS to FF than the trunk's wire-loaded BUFx16f
  stages, so at FF the deep loads came early against the rest: the
  register spread at FF grew from 47.7 to 78.7 ps, the port registers from
  30.0 to 39.2 ps, and hold repair added 1,101 buffers. That gives back at FF
  more than the 5 ps that 50 ps of insertion is worth to an input
  window at SS. Without the head buffer (cts_15) the root carried the
  trunk's wire as well and the mean rose again.
- The committed flow with the cts_14 change gave the same tree to the
  picosecond when run again (a repeat on its own database), so the
  figures above repeat at four threads.

None of these was taken further than the tree stage. The detailed route,
the ECO stage and sign-off keep the tree of context_engine_cts_10.

What would shorten it
---------------------

The figures above bound what the present structure can give. Below the
median load the top needs about 420 ps of trunk, 60 to 110 ps to the
loads and 93 ps of tree, so about 600 ps at SS, unless:

- the deep clock gates are copied per region, so that no gate's registers
  spread more than about 130 um. Copies of the restore distributor's and
  write arbiter's gates were tried in the first pass and left their shared
  enables 400 um long, with setup at -236.4 ps (context_engine_cts_5), so
  their enables need a register stage or a copy of their logic near each
  gate. That is an RTL change.
- the trunk is timed on its routed layers. At the tree stage every clock
  net is estimated on M5, while the routed trunk lies on M6 and M7, whose
  resistance per um is 61% and 65% of M5's. With the trunk rule the
  routed trunk would be faster than the tree stage assumes. A run through
  global routing is needed to see it, and it was not made.

Wide leaves
-----------

The 16 clock pins over 60 ps at TT in context_engine_final_6 sit at the far
ends of leaf nets that the builder spread far beyond its 12 um cluster
diameter: 161 leaf nets of the tree stage spread over 30 um, up to 145 um
(clknet_leaf_10_u_restore_distributor.spare_clk, ten registers from x =
328 to 474 um on one BUFx10). The tree stage now cuts a leaf spread over
40 um into groups within 30 um, each with a copy of the leaf's driver fed
from the driver's input, ahead of the port register moves. On the
placement of cts_10 it made 175 copies, and the port register moves then
brought the port registers within 28.8 ps at SS and 28.2 ps at FF
(context_engine_cts_16, tree only when this was written). A first try
that cut every leaf over 30 um into groups within 20 um after the port
moves made 357 copies and left the port registers 41.0 ps off at SS. The
change is in the flow's tree stage, and context_engine_final_6 was built
before it, so the clock pin slew at TT is not yet measured on a routed
top with it.

Not run
-------

No attempt was routed, so the trunk rule was not judged on its routed
parasitics, and no attempt reached the ECO stage or `signoff`. The
partition's own insertion is recorded in runs/simd_slice_clock.rst.
