Partition placement, first runs
===============================

These runs took ``simd_slice`` from synthesis to detailed placement with the
project's flow (``make slice-report``) and judged it at SS with ideal
clocks, 5% OCV and the 27 ps setup uncertainty. Each run rebuilt the
partition from its RTL of the time. The RTL moved between runs 3 and 4 (the
return table went from 64 to 48 entries and the adapter started to register
its rotation), so that step is not a like-for-like comparison.

Run 1: free placement
---------------------

Timing closed with margin, and global routing found no overflow::

    wns max 0.00
    rf_wr_mask[3] (output)     272.00  206.85   65.15 (MET)
    M2   334950  131874  39.37%   0 /  0 /  0
    Total 1852098 530832 28.66%   0 /  0 /  0

The layout picture showed the cause of a fault that timing did not. Timing
driven placement pulled the port flops toward the middle of the block, and
the flops of the pins at either end of the edges stood up to 40 um from
their pins, where the specification wants 10 um.

Run 2: port flops fixed at their pins
-------------------------------------

Global placement now starts with every flop that captures an input or drives
an output packed into the rows nearest its pin and fixed there. The flops
are released before legalization. Slack fell to 12.3 ps, and the two worst
paths showed two new causes:

- ``rf_wr_valid`` was driven by ``u_sequencer.restore_credit_reg``, 80 um
  away on the north side. Synthesis had merged the adapter's ``rf_wr_valid``
  register into the sequencer's ``restore_credit``, which has the same
  input, so one flop served pins on opposite edges.
- ``rf_wr_mask[11]`` and a few other pins at the east end of the edge got
  no fixed flop, because the packing skipped a row when a flop would have
  overrun its end.

Run 3: own flops for output ports
---------------------------------

Synthesis now sets ``keep`` on every register that drives an output port
before its first optimization, so equal registers at different pins stay
apart (one flop more, 4,328 in all). Slack came back to 45.7 ps. The worst
path was ``rf_wr_mask[11]``, whose flop was still 80 um from its pin.

Run 4: packing clamped to the row end
-------------------------------------

The packing now moves a flop back from the row end instead of skipping the
row. On the RTL of the time the worst path was the adapter's registered
rotation, fanned out to 512 write muxes::

    u_rf_adapter.captured_rotation[1]_reg/QN   6   12.3  159.4  121.8
    place2840/Y (BUFx10_ASAP7_75t_L)          84   71.8   85.2   80.0
    u_staging.write_data[224]_reg/D                                      98.2 slack (MET)

Every flop that a port path starts or ends on stands within 10 um of its pin,
except the last flop of scan chain 1 (37 um from ``scan_out[1]``), which the
chain ordering picks.

.. image:: simd_slice_placed.png

Figures
-------

=====  ======  =======  ======  ======  ========  =====  ======
run    cells   WNS ps   TNS ps  hold    overflow  util   SLVT
=====  ======  =======  ======  ======  ========  =====  ======
1      27,647  65.1     0       11.2    0         53.3%  8.2%
2      27,657  12.3     0       11.9    0         53.3%  8.2%
3      27,720  45.7     0       11.9    0         53.4%  7.8%
4      25,048  98.2     0       11.9    0         53.4%  6.1%
=====  ======  =======  ======  ======  ========  =====  ======

Hold is at SS with ideal clocks and means little before the tree.

Not checked
-----------

Clock tree, routing and DRC were not run. Hold at FF was not judged. The
SRAM timing comes from its typical view with a 10% derate, so the SRAM paths
are estimates. The scan chain ends are not yet chosen near their pins.
