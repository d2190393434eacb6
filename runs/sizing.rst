======
Sizing
======

Return table depth
==================

The specification plans about 23,000 cells a partition and accepts a return
table of 32 to 96 entries, the parameter that moves the partition's size
most. We synthesized ``simd_slice`` with the project's synthesis
(``make slice-synth``, Yosys with the ABC speed script on the ASAP7 LVT,
RVT and SLVT libraries at the slow corner, 909 ps) at three depths and kept
the one nearest the plan.

=====  ======  =====
depth  cells   flops
=====  ======  =====
32     20,587  3,813
48     22,711  4,072
64     25,507  4,328
=====  ======  =====

The counts include the buffers and tie cells that synthesis leaves. Each
entry costs about 150 cells, most of them in the precomputed match of the
save pointer's next value against the entry and in the tag decode.

``RETURN_TABLE_DEPTH`` is set to 48. The tag ports stay 6 bits wide, so
tags 48 to 63 are out of range and set the sticky table error. The depth
bounds the loads outstanding per SIMD at 48, not the save rate.

The first RTL count, before the flow existed, used plain ``synth`` and a
single ABC pass on the LVT library alone: 21,349 cells at 64 entries and
22,874 at 96. It is not comparable with the figures above and was not used.

Top size
========

The specification first planned the top's own logic at 17,000 cells and
7,000 flops. We synthesized the frozen RTL (commit d1f0801) with the
project's synthesis, ``make top-synth`` on commit 36d4a6c, whose RTL and
``flow/synth.tcl`` are those of the freeze. This is the netlist that the
size check of ``make ci`` reads. Counted as the size check counts it, with
buffers, tie cells, the four partitions and the five SRAM macros left out,
the top holds 36,963 cells and 12,870 flops. With its 2,537 buffers and one
tie cell the netlist has 39,501 cells.

::

    SIZE context_engine (build/context_engine/synth.v)
      logic cells                       36963
      total cells                       39501
      buffers                            2537
      tie cells                             1
      flops                             12870
      clock gates                          65

The flat netlist does not say which unit a gate came from, so we ran the
same steps again with every unit and every skid buffer kept as a module of
its own (``make top-units``, ``scripts/unit_sizes.tcl``, same commit), and
``scripts/size_check.py --units`` counted each instance. Logic is not
optimized across those boundaries, so this run counts 37,484 cells and
12,966 flops, 1.4% and 0.7% more than the flat netlist. The 96 extra flops
are registers that the flat netlist merges or removes, because across a
boundary their inputs are equal or constant or their outputs unread: byte
enables in the spare entry of the ``mem_wr`` skid buffer, each of which
repeats a word mask bit (56), the constant word masks of the partition and
LDS streams in the arbiter (20), unread bits of the LDS read queue's two
head registers (12) and the unread head selects of trap control's two
flush queues (8). The last column gives each unit's flops in the flat
netlist, found by register name, and is exact.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - unit (instance)
     - cells
     - flops
     - flops, flat
   * - trap control (``u_trap_control``)
     - 3,391
     - 969
     - 961
   * - in trap control: the ``trap_*`` skid buffer
     - 488
     - 191
     - 191
   * - in trap control: four order and flush queues
     - 444
     - 76
     - 68
   * - notifications (``u_notify``)
     - 143
     - 67
     - 67
   * - address generation (``u_address``)
     - 2,874
     - 454
     - 454
   * - in address generation: the ``mem_rd`` skid buffer
     - 243
     - 93
     - 93
   * - write arbiter (``u_write_arbiter``)
     - 7,978
     - 2,838
     - 2,762
   * - in the arbiter: the ``mem_wr`` skid buffer
     - 3,128
     - 1,247
     - 1,191
   * - in the arbiter: six holding registers of 256 bits
     - not counted apart
     - 1,536
     - 1,536
   * - restore distributor (``u_restore_distributor``)
     - 2,669
     - 1,040
     - 1,040
   * - scalar and state collector (``u_state_collector``)
     - 3,506
     - 1,315
     - 1,315
   * - in the collector: four port skid buffers
     - 932
     - 356
     - 356
   * - LDS staging (``u_lds_staging``)
     - 4,930
     - 1,693
     - 1,681
   * - in the LDS staging: the read queue (``u_queue``)
     - 2,735
     - 1,078
     - 1,066
   * - in the LDS staging: the ``lds_rd`` skid buffer
     - 73
     - 25
     - 25
   * - four slice ports (``g_port[0..3].u_port``)
     - 10,804
     - 4,232
     - 4,232
   * - in the slice ports: four save skid buffers
     - 5,212
     - 2,068
     - 2,068
   * - in the slice ports: four restore skid buffers
     - 5,192
     - 2,060
     - 2,060
   * - in the slice ports: command registers and pulse flops
     - 400
     - 104
     - 104
   * - ring node (``u_ring_node``)
     - 893
     - 216
     - 216
   * - reset (``u_reset``)
     - 17
     - 8
     - 8
   * - partition and LDS relays and their clock gates, in the top itself
     - 279
     - 134
     - 134
   * - total, units kept apart (``make top-units``)
     - 37,484
     - 12,966
     - 12,870
   * - flat netlist (``make top-synth``)
     - 36,963
     - 12,870
     - 12,870

The sixteen skid buffers hold 15,268 of the 37,484 cells (41%) and 5,984
of the 12,870 flops (46%). The other wide stores are the arbiter's six
holding registers (1,536 flops), the LDS read queue (1,066), the
distributor's beat register and spare (1,040 in all) and the input and
word registers of the collector and the LDS staging. The first plan
counted each wide bus about once at the top. The RTL registers every
256-bit stream at both ends of its band crossing and each 512-bit memory
port in two entries, so about 11,000 of the 12,870 flops hold wide data.

Skid buffers and register slices
--------------------------------

Each skid buffer and register slice of the top is listed below with the
distance or the report that calls for it. Distances "in final_5" are
Manhattan distances between the centroids of the registers at the two ends
(a save skid's registers and the arbiter's holding registers of that
stream, for example) in the placed cells of context_engine_final_5. The
flops are those of the flat netlist, and the cells those of the run with
the units kept apart.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - stage
     - flops
     - cells
     - what needs it
   * - save skid buffer, slice ports 0 and 3
     - 517 each
     - 1,303 each
     - The crossing from the slice to the arbiter, about 350 um (port 0) and 360 um (port 3) to the arbiter's holding registers in final_5. Port 0's save skid into the ``mem_wr`` skid buffer has been among the worst setup paths of every routed pass: -204.9 ps on the global routes of context_engine_route_7, -54.0 ps routed and extracted in context_engine_route_10, and -24.1 ps after the ECO stage of context_engine_eco_11 (runs/context_engine_backend.rst). The crossing alone takes the whole cycle, while the partition's north pins have 455 ps outside with a flop at most 60 um away (specification, Port budgets). The data, and the ready that comes back, therefore need a flop stage beside the partition. Port 3 has no report of its own.
   * - save skid buffer, slice ports 1 and 2
     - 517 each
     - 1,303 each
     - The crossing is about 120 um (port 1) and 130 um (port 2) in final_5, twice the 60 um that the partition's north budgets assume. No report shows a path that would fail without them.
   * - restore skid buffer, slice port 0
     - 515
     - 1,298
     - The restore bus, which runs about 500 um to each side of the distributor (Top units and pipelines, Restore distributor). Port 0's restore skid lies about 510 um from the distributor's registers in final_5. The distributor's beat registers into port 0's restore skid were the worst setup path of context_engine_route_10 (-56.9 ps, routed and extracted), and a beat register into a restore skid is still the worst of context_engine_final_5 (-37.8 ps).
   * - restore skid buffer, slice ports 1 and 3
     - 515 each
     - 1,298 each
     - About 290 um from the distributor's registers in final_5, on the same bus nets as port 0. No report of their own.
   * - restore skid buffer, slice port 2
     - 515
     - 1,298
     - No report or distance. It lies about 60 um from the distributor's registers in final_5, within the 60 um that the partition's budgets assume. It is there because the partition is hardened once, with the same north budgets in all four places.
   * - command register and pulse flops, each slice port
     - 26 each
     - 100 each
     - Trap control stands in the west column, about 40, 260, 490 and 720 um from the command registers of ports 0 to 3 in final_5. Trap control's ``cmd_valid[0]`` into port 0's command registers failed by 272.1 ps in context_engine_place_8, and ``cmd_valid[3]`` drove loads 700 um east in context_engine_place_12 and 13 (runs/context_engine_place.rst). The pulse flops (``done_valid``, ``restore_credit``, ``table_error``, ``table_error_clear``) have no report of their own. Their far ends are trap control, the ring node and address generation, up to about 720 um away.
   * - partition relay, in the top itself
     - 56
     - in the top's 279
     - Trap control to address generation, about 500 um. The start address, an addition on the trap base strung across that distance, failed by 583.3 ps in context_engine_place_9.
   * - LDS relay, in the top itself
     - 78
     - in the top's 279
     - Trap control to the LDS staging, about 900 um. ``engine_ready`` crossing in one cycle failed by 394.0 ps in context_engine_place_6, and in context_engine_place_8 the LDS start into the address adder failed by 288.4 ps and the LDS staging's ``word_ready`` into the distributor's beat select by 240.8 ps.
   * - notification retiming stage (``u_notify``)
     - 34 of 67
     - 143 in all
     - The west pins to partition 3's pins, about 1.04 mm, against the partition's 455 ps input budget. From the retiming flop it is about 600 um and 300 ps (est.; specification, Port budgets). No run report shows a one-stage path. The only notification path in the records (context_engine_place_6, a 4,160 ps slew at the pin) was a net that repair had not buffered.
   * - ``trap_*`` skid buffer (``u_trap_control.u_trap_skid``)
     - 191
     - 488
     - No report or distance. It stands at the west pins because the specification registers every valid and ready port in a two-entry skid buffer. Its input paths are the top's worst input setup misses (context_engine_final_3, -56.7 ps), which end in it, and no report shows a path that it cuts.
   * - ``mem_wr`` skid buffer (``u_write_arbiter.u_write_skid``)
     - 1,191
     - 3,128
     - No report or distance. The arbiter stands under the memory channel pins, and only the port rule calls for the skid buffer. It is the largest single stage of the top.
   * - ``mem_rd`` skid buffer (``u_address.u_read_skid``)
     - 93
     - 243
     - No report or distance. The port rule.
   * - ``sgpr_rd``, ``state_rd``, ``sgpr_wr`` and ``state_wr`` skid buffers (collector)
     - 29, 21, 157, 149
     - 83, 63, 403, 383
     - No report or distance. The port rule. The worst input path of context_engine_cts_9, ``state_wr_ready`` into the state write skid's clock gate enable, ends in one of them.
   * - ``lds_rd`` skid buffer (``u_lds_staging.u_read_skid``)
     - 25
     - 73
     - No report or distance. The port rule.

The arbiter's six stream ready flops are not a skid buffer, but they are
the far end of the same crossings. They were added for the LDS stream's
ready, whose round trip of about 1 mm failed by 1,368 ps in run 3 of
runs/context_engine_place.rst.

The eight skid buffers at the top's ports (4,864 cells and 1,856 flops)
and port 2's restore skid have no distance or report behind them in the
records. The port skids rest on the port rule alone. They are in the
frozen RTL, and the plan below counts them.

Plan from the frozen RTL
------------------------

We plan the top's own logic at 37,000 cells and 12,900 flops, the flat
netlist's figures rounded, in the specification's table of levels. The
size check holds the flat netlist to 1.5 times the plan, 55,500 cells,
as it holds the partition, and the top's row in the pending list is gone.

On commit 03dc636 we gave the check a plan that is too small through its
``--plan`` option, run as a CI step so that the pending list applies. It
failed, and with no pending row the step fails the run::

    $ python3 scripts/run_checks.py size_check_context_engine \
        "python3 scripts/size_check.py build/context_engine/synth.v --top context_engine --plan 24000"
      planned cells                     24000
      limit (1.5 x plan)                36000
    SIZE FAIL: logic cells 36963 > 36000; total cells 39501 > 36000
    FAIL  size_check_context_engine (4 s), exit 1
    0 passed, 1 failed

The two CI steps of the top's size, with the commands of ``make ci``, then
passed on the same commit::

    PASS  synth_context_engine (32 s)
      planned cells                     37000
      limit (1.5 x plan)                55500
      logic cells                       36963
      total cells                       39501
    SIZE PASS
    PASS  size_check_context_engine (5 s)
    2 passed, 0 failed

=================  ===========  ===========
top's own logic    first plan   frozen RTL
=================  ===========  ===========
planned cells      17,000       37,000
est. flops         7,000        12,900
check limit        25,500       55,500
measured cells     36,963       36,963
size check         fails        passes
=================  ===========  ===========

We did not place the netlist with the units kept apart. It only shares out
the count. The size check holds cells, and no check holds the flops, which
the specification gives as an estimate.
