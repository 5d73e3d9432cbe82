Palila-RDM integration notes
============================

Palila-RDM is delivered as a hard block for the chip top. This document lists
what the chip team needs to place, power, clock and time it. Port behaviour is
in the interface document (Palila-RDM interface), and the floorplan and budgets
are derived in the plan (Palila-RDM plan).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout of the block, with the kit's cells and SRAMs as references
   * - LEF abstract
     - placement and routing at the chip top
   * - Liberty, one file per corner (slow, typical, fast)
     - timing model of the block for the chip top, each written in a session of its own
   * - Verilog netlist
     - gate-level simulation and equivalence at the chip top
   * - SPEF, per corner
     - flat timing of the chip with the block's parasitics
   * - SDC, ``func`` and ``shift``
     - the block's own constraints, which the chip constraints must match
   * - pin-order files
     - the order of the south and west pins, which the pad ring, the hit processor and the serializer follow

Floorplan and pins
------------------

The block is a 1.6:1 rectangle with its long side south. All port links, the hit
bus, ``clk``, ``rst_n`` and the output bus leave on the south edge, from west to
east port 0, port 1, hit bus, core clock and reset, output bus, port 2 and port 3.
The configuration ring and the test ports leave on the west edge. No pin is on the
north or east edge. The pin-order files are the only source of the exact order.

Supplies
--------

The supplies are VDD and VSS, joined at the block's TopMetal1 straps, which are
its supply pins. The block draws no shape on TopMetal2, which belongs to the chip,
so the chip's TopMetal2 grid may run over the whole block and join the straps with
vias. The kit's TopMetal2 spacing rule (TM2.bR) then concerns only the chip's own
TopMetal2 lines. The static IR drop inside the block is limited to 3% of the
supply on each rail, fed at the TopMetal1 straps. The chip's own drop down to the
straps comes on top of that.

Clocks and resets
-----------------

``clk`` comes from the chip clock tree and must be balanced against the
serializer and the hit processor, whose buses are timed against the mean arrival
of ``clk`` at the block's registers. The four port clocks are forwarded by the
neighbour chips with their data and must reach the pins with their lanes, because
the lane budgets are held against the clock's edge at the pin. ``cfg_clk`` is the
configuration ring's clock. All clocks are asynchronous to each other.

Each domain has its own active-low reset, which must stay low for at least
400 ns with every clock running. After scan shift every reset must be asserted
together.

Serializer
----------

The serializer is in the ``clk`` domain and is reset by ``rst_n``. It must return
the credit of each word it receives no later than 6 cycles after the word was on
``out_valid``, and holds up to 8 words. At that contract the block delivers one
word per cycle.

Scan
----

Eight chains, ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 3 in the port
domains, 4 to 6 in the core domain and 7 in the ring domain. They shift at
25 MHz with ``test_mode`` and ``scan_en`` at 1. The chain lengths are given with
the final netlist. In functional operation ``test_mode`` and ``scan_en`` are 0.
