===================
Context save engine
===================

The context save engine saves a wave's VGPRs, SGPRs, LDS allocation and hardware state to its trap buffer on a trap, and restores them. It is built in ASAP7 at 1.1 GHz as a top with four identical SIMD partitions.

- `Specification <specification.html>`_: levels, operation, trap buffer, resets, floorplan, clocking and throughput
- `Interface <interface.html>`_: every port, its cycle behaviour, the ring registers and the sender rules
- `Design review <design_review.html>`_: the review findings on the architecture plan and their fixes
- `Protocol models <models.html>`_: the Murphi models of the save path
- `Second stepping <eco_revision.html>`_: the ECO revision's early staging read-out, its save stall and save time
- `Integration notes <integration.html>`_: the hand-off views, outline and pins, clocks, resets, port budgets, power, SRAM views, revisions and known misses
