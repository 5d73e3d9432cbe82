Run 003: clock tree buffers
===========================

The first clock tree stage ran on the placement of commit 1c1cbb3, before the
scan chains were stitched, with the buffer list ``sg13g2_buf_2`` to
``sg13g2_buf_16``, leaf clusters of 8 sinks and a buffer every 100 um. The tree
builder took ``sg13g2_buf_16`` as root, sink and characterization buffer and
used it for every buffer::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    Total number of Buffers Inserted: 3154.
    Cells used:
      sg13g2_buf_16: 3271

At 45.4 um2 each, that is about 148,000 um2, a sixth of the standard-cell area,
for leaves that drive 8 flops each. Timing closed after repair, so the cost was
area and clock power only.

The tree now takes ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_16``
at the roots and ``sg13g2_buf_4`` as the sink buffer. The second run was made on
the same netlist after the chains had been stitched, which adds scan wiring but
no flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - buf_2 to buf_16
     - buf_4 and buf_8
   * - buffers (buf_16 / buf_8 / buf_4)
     - 3,271 / 0 / 0
     - 755 / 2,104 / 423
   * - cell area after the tree, um2
     - 960,255
     - 900,770
   * - utilization after the tree
     - 59.5%
     - 57.3%
   * - setup WNS at slow after repair
     - +0.163 ns
     - +0.111 ns
   * - hold WNS after repair (slow, fast)
     - +0.030, +0.030 ns
     - +0.035, +0.030 ns
   * - cell area after repair, um2
     - 972,633
     - 913,763

Figures are from estimated placement parasitics with propagated clocks. Clock
slew and skew were not measured in these runs.
