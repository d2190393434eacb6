Register ring node and reset scheme
===================================

The engine is one node of the daisy-chained register ring. The node
(``engine_ring_node``) runs on ``ring_clk`` and sits in the west column
next to the ring pins. It forwards packets meant for other nodes, answers
the two ring-side registers in its own clock domain, and reaches the three
core-side registers through a four-phase request and acknowledge handshake
to ``core_clk``. The two clocks are asynchronous (10 ns and 909 ps).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Description
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - ring
     - ring clock and its synchronous active-low reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - core
     - core clock and the top's distributed reset (``top_rst_n``)
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - in
     - ring
     - packet from the upstream node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - ring
     - packet to the downstream node, driven by flops
   * - ``ring_node_id[7:0]``
     - in
     - static
     - this node's id
   * - ``engine_ready``, ``slice_busy[3:0]``, ``collector_busy``, ``lds_busy``, ``table_error[3:0]``, ``trap_count[31:0]``
     - in
     - core
     - status sources of STATUS and TRAP_COUNT
   * - ``table_error_clear[3:0]``
     - out
     - core
     - one-cycle pulse for each bit written 1 to ERROR_CLEAR

Packets and forwarding
----------------------

A packet is ``valid``, ``write``, ``addr[15:0]`` and ``data[31:0]``. The
upper address byte names the node and the lower byte the register index.
Every ring pin has its own flop next to it. A packet on ``ring_in`` is
taken into the input flops at the end of its cycle. Below, cycle n is the
ring cycle in which the packet sits in the input flops. It is handled at the
edge that ends cycle n, and its result is on ``ring_out`` in cycle n+1, so a
packet passes a node in two ring cycles.

- A packet for another node is forwarded unchanged in cycle n+1. Forwarding
  always wins the output slot.
- A packet for this node is consumed. Its slot in cycle n+1 is free, so a
  ring-side register (index below 0x10) is answered in that slot.
- A core-side access (index 0x10 and above) is answered in the first cycle
  after the acknowledge has been seen in which no packet is forwarded. On an
  idle ring this is cycle n+5.

A response repeats the access's write flag and address. Its data is the
read value for a read, the written data for a write, or the error code
``32'hDEAD_C0DE`` when the core side was in reset. The ring master sends at
most one access to a node until its response has come back. A second
core-side access that arrives while one is still pending breaks that rule.
It is consumed without a response, and the held access is not disturbed.

The decode between the input flops and the output flops is an address
compare and a small data select, so nothing but a buffer lies between a
ring pin and its flop.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Side
     - Access
     - Content
   * - 0x00
     - NODE_ID
     - ring
     - RO
     - ``{16'h0000, 8'h01, ring_node_id}``
   * - 0x01
     - SCRATCH
     - ring
     - RW
     - 32 bits, 0 after ring reset
   * - 0x10
     - STATUS
     - core
     - RO
     - bit 0 ``engine_ready``, bits 7:4 ``slice_busy[3:0]``, bit 8
       ``collector_busy``, bit 9 ``lds_busy``, bits 19:16
       ``table_error[3:0]``, other bits 0
   * - 0x11
     - ERROR_CLEAR
     - core
     - W1C
     - writing 1 to bit i pulses ``table_error_clear[i]`` for one core
       cycle, reads 0
   * - 0x12
     - TRAP_COUNT
     - core
     - RO
     - ``trap_count``, traps completed since core reset
   * - other
     -
     - by index
     -
     - read 0, writes ignored

Writes to read-only registers are ignored and still answered with the
written data. Indices 0x02 to 0x0F are answered on the ring side and the
rest through the handshake, so only the latter can return the error code.

Core-side handshake
-------------------

The handshake uses these flops.

.. list-table::
   :header-rows: 1

   * - Flop
     - Domain
     - Reset
     - Role
   * - ``core_pending``
     - ring
     - ring
     - a core-side access has been taken and not yet answered
   * - ``hold_index``, ``hold_write``, ``hold_data``
     - ring
     - none
     - the access, read by the core side
   * - ``request``
     - ring
     - ring
     - four-phase request
   * - ``u_request_sync`` (2 flops)
     - core
     - none
     - ``request_sync``
   * - ``acknowledge``
     - core
     - none
     - ``request_sync`` delayed by one core cycle
   * - ``core_holding``
     - core
     - see below
     - the response data, read by the ring side
   * - ``u_acknowledge_sync`` (2 flops)
     - ring
     - none
     - ``acknowledge_sync``

The hold registers and the holding register cross without a synchronizer.
They are loaded before the control that qualifies them is raised and stay
still until it falls, so they are sampled only while they are stable. The
two synchronizers have no reset, because a reset of either clock domain must
not hide a level that the other domain is still driving.

A core-side read, access in ring cycle n:

.. list-table::
   :header-rows: 1

   * - Ring edge
     - Ring side
     - Core side
   * - end of n
     - hold registers load, ``core_pending`` rises
     -
   * - end of n+1
     - ``request`` rises (``acknowledge_sync`` is low)
     - two or three core edges later ``request_sync`` is high. In that
       cycle ``request_sync`` is high and ``acknowledge`` low (accept): the
       holding register loads the read value and ``acknowledge`` rises
   * - end of n+2, n+3
     - ``acknowledge`` passes the synchronizer
     -
   * - end of n+4
     - ``acknowledge_sync`` is high, ``ring_out`` is loaded from the
       holding register if no packet is forwarded, ``request`` and
       ``core_pending`` fall
     - holding register still
   * - n+5
     - response on ``ring_out``
     - ``request_sync`` falls, then ``acknowledge``
   * - end of n+6
     - ``acknowledge_sync`` falls, the handshake is idle
     -

The accept takes at most three core cycles (2.7 ns), so it always falls
inside ring cycle n+2 and the idle-ring latency is exactly five ring cycles.
While the ring is busy the response waits with ``request`` high, and the
holding register stays still for as long as that takes.

A new request is raised only while ``acknowledge_sync`` is low, so the
acknowledge of the previous access can never be taken for the next one.
The next access may arrive in cycle n+6. It waits in ``core_pending`` with
its hold registers loaded until ``acknowledge_sync`` is low.

A write goes the same way. At the accept the holding register loads the
written data. A write of ERROR_CLEAR also drives ``hold_data[3:0]`` onto
``table_error_clear`` for the following core cycle.

Core reset alone
----------------

The core side runs the same handshake in reset. ``acknowledge`` follows
``request_sync`` whatever the reset, and an accept in reset loads the error
code into the holding register and writes nothing. While in reset the
holding register is cleared only in cycles in which ``request_sync`` is low.
``table_error_clear`` is held at 0. The ring side is not affected, so
forwarding and the ring-side registers keep working.

.. list-table::
   :header-rows: 1

   * - Phase when the core reset asserts
     - Result
   * - idle, or access pending on the ring side
     - the access is answered with the error code
   * - ``request`` high, not yet accepted
     - the accept falls in reset, the access is answered with the error
       code and no register is written
   * - accepted, ``acknowledge`` high
     - the holding register keeps the value taken before the reset, and
       the access is answered with it (a write has taken effect)
   * - response sent, ``request`` low
     - ``acknowledge`` falls as usual, then the holding register clears
   * - acknowledge falling
     - no effect on the handshake

When the reset is released the next accept answers normally. Whether an
access is answered normally or with the error code is decided at the core
edge of its accept, and a write takes effect exactly when it is answered
normally.

Ring reset alone
----------------

A ring reset clears ``ring_out_valid``, ``core_pending``, ``request`` and
SCRATCH. Packets that arrive during it are dropped, and a packet on
``ring_in`` in the first cycle after it is handled normally. An access that
is pending when the reset asserts gets no response. The core side needs no
signal. It sees ``request`` fall and lowers ``acknowledge``, so the
handshake returns to idle on both sides.

.. list-table::
   :header-rows: 1

   * - Phase when the ring reset asserts
     - Result
   * - access pending, ``request`` low
     - the access is dropped, nothing reaches the core side
   * - ``request`` high, ``acknowledge_sync`` low
     - the core side has accepted it (a write takes effect), then sees
       ``request`` fall and lowers ``acknowledge``
   * - acknowledged, response waiting for a slot
     - the response is dropped, ``acknowledge`` falls
   * - response sent, acknowledge still high
     - no effect, ``acknowledge`` falls as usual

After the reset an access to a core-side register waits in ``core_pending``
until ``acknowledge_sync`` is low. The acknowledge synchronizer is not
reset, so it still shows an acknowledge that belongs to the aborted access.

The ring reset may drop ``request`` at once only because a request is high
for at least one ring cycle (10 ns) and the core side takes it within three
core cycles (2.7 ns). The core side has therefore accepted every request
raised before the reset, and has seen it fall, before the ring side can
load the hold registers of the next access. This holds while the ring
period is longer than three core periods plus the hold data's crossing
delay. A core clock slower than about a third of the ring clock would need
the handshake to be finished rather than dropped.

Reset scheme
------------

``core_rst_n`` and ``ring_rst_n`` are synchronous and active low. The ring
reset is used directly by the ring side of the node. The core reset is
retimed and distributed by ``engine_reset``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Drives
   * - retiming
     - two, in series
     - the distribution stage
   * - distribution
     - one per destination
     - ``top_rst_n`` (every top unit, the ring node's core side) and
       ``slice_rst_n[3:0]`` (each partition's ``core_rst_n`` pin)
   * - ready
     - one
     - ``engine_ready``

A change of ``core_rst_n`` at the pins in cycle n reaches ``top_rst_n`` and
every ``slice_rst_n`` in cycle n+3, so the top and the four partitions
enter and leave reset on the same edge. The partitions use their pin as a
synchronous reset with no further flop. A distribution flop for each
destination keeps every reset net within one region, so no reset net
crosses the block in one cycle. These five flops have the same input, and
synthesis must keep them apart.

``engine_ready`` is the AND of the top's distribution flop and the last
retiming flop. It falls in the same cycle as the distribution flops and
rises one cycle after they release, that is in cycle n+4 for a release at
the pins in cycle n. Every unit is then out of reset.

``engine_notify`` delays ``engine_ready`` by one flop to line it up with
its west input flops. A notification is passed on exactly when
``engine_ready`` was high at the pins in the cycle it arrived, so anything
sent while ``engine_ready`` was low is ignored.
