Return table depth
==================

The specification plans about 23,000 cells a partition and accepts a return
table of 32 to 96 entries, the parameter that moves the partition's size
most. We synthesized ``simd_slice`` with the project's synthesis
(``make slice-synth``, Yosys with the ABC speed script on the ASAP7 LVT,
RVT and SLVT libraries at the slow corner, 909 ps) at three depths and kept
the one nearest the plan.

=====  =====  ======
depth  cells  flops
=====  =====  ======
32     20,587  3,813
48     22,711  4,072
64     25,507  4,328
=====  =====  ======

The counts include the buffers and tie cells that synthesis leaves. Each
entry costs about 150 cells, most of them in the precomputed match of the
save pointer's next value against the entry and in the tag decode.

``RETURN_TABLE_DEPTH`` is set to 48. The tag ports stay 6 bits wide, so
tags 48 to 63 are out of range and set the sticky table error. The depth
bounds the loads outstanding per SIMD at 48, not the save rate.

The first RTL count, before the flow existed, used plain ``synth`` and a
single ABC pass on the LVT library alone: 21,349 cells at 64 entries and
22,874 at 96. It is not comparable with the figures above and was not used.
