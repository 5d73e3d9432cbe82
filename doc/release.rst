Palila-RDM releases
===================

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - Content
   * - 1.0
     - e457658
     - run 012
     - first signed-off layout
   * - 1.1
     - d2fcb3b
     - run 015
     - metal and Activ fill, timing models with the constraints' driver
   * - 1.2
     - a60186f
     - run 017
     - ECO 1 on release 1.1: lane map 5 frames from the spare lane, odd output
       parity, ``out_data`` zero while idle
   * - 2.0
     - f4029a4
     - run 020
     - release 1.2's function in a new layout for lower power, a drop-in for
       release 1.2
   * - 3.0
     - 9e36998
     - runs 023 and 025
     - release 2.0's design in the next chip's 1,880 x 1,175 um slot, not a
       drop-in for release 2.0
   * - 3.1
     - 59271a3
     - runs 026 and 027
     - release 3.0 with 53 spare groups for metal-only fixes, a drop-in for
       release 3.0
   * - 3.2
     - b7ea1c7
     - runs 028 and 029
     - ECO 2 on release 3.1 in metal and vias only: 10 credits and
       ``out_credit`` registered before the count, for the next chip's
       serializer
   * - 3.3
     - a414f2b
     - runs 030 and 031
     - release 3.2's function with three repairs, in a new layout that drops in
       for release 3.2
   * - 3.4
     - 7c654c5
     - runs 033 and 034
     - release 3.3's function in a new layout with an antenna diode beside each
       SRAM input and each gate on an SRAM output, a drop-in for release 3.3

Each release is rebuilt by ``make signoff`` (with ``SIGNOFF_FLAGS=--release``) on a
checkout of its commit, with an empty build folder (release 3.4: with the layout
built in that folder at commit b661b9b, whose flow inputs are the same files). From release 2.0 on, the main
line holds release 1.2's function in its sources: the ECO's patched RTL, bench,
reference model and scan-shift bench are the files in ``rtl/``, ``tb/``, ``model/``
and ``tests/scan/``, and the ECO's patches, steps and second sign-off level are
found only in release 1.2's commit. From release 3.3 on, the sources hold release
3.2's function, and ECO 2's patches, targets and sign-off level stay in ``eco/`` and
``signoff/`` for commit b7ea1c7, outside the build.

Release 3.4
-----------

Release 3.4 of Palila-RDM is release 3.3's function in a new layout, built from
commit 7c654c5 (Palila-RDM plan, Release 3.4). The flow places an
``sg13g2_antennanp`` beside each SRAM input that no tie cell drives from beside it
and beside each gate that an SRAM output drives, except on the SRAMs' clock pins,
and keeps them through the repairs and the ECO stage. Release 3.3's layout passes
sign-off's antenna check, which sees the SRAMs only through their abstract; the
kit's antenna deck, run with a diffusion counting only from the layer that joins
it to the gate (``make check-antenna``), finds two SRAM address nets in it above the
limit of 200, at 242.7 and 230.5 from Metal3 (run 033). On release 3.4's GDS that
deck finds no gate above the tolerance of 220; one net, the input of a repair
buffer, is at 200.6.

The floorplan, power grid, pins and spare groups are release 3.3's. The LEF
abstract equals release 3.0's, ``clk``'s latency is within 0.02 ns of release
3.0's, and the scan chain file equals that of release 3.3's layout (1,435 flops
per port, 1,022, 1,022 and 1,023 on ``clk``, 456 on ``cfg_clk``, in the same
order), so release 3.4 replaces release 3.3 at the chip top. Every mask changes.

A fresh clone of commit b661b9b, whose flow inputs are those of commit 7c654c5,
built the layout with its build folder on an empty cache folder and eight threads;
moved to commit 7c654c5, it ran ``make signoff SIGNOFF_FLAGS=--release``, which
found every stage's inputs unchanged (run 034). Its databases and DEF are byte for
byte those of run 033's layout, on which the record was written, and sign-off gave
SIGNOFF PASS under the release bars with 30 checks passed, the record among them.
Every project check passed in the release build's folder, the strict antenna deck
among them.

Checks of release 3.4
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS (run 034); figures as recorded by run 033: setup +1.052 ns, hold +0.042 ns
       at fast, 10.97 mW on the workload run and 4.11 mW in the clock trees,
       clock-pin slew 109 ps at typical, static drop 0.12%
   * - strict antenna deck (``make check-antenna``)
     - no gate above 220; one net at 200.6 from Metal3 stands (runs 033 and 034)
   * - floorplan, LEF, clock latency and SRAM clock
     - release 3.3's floorplan, straps and spare groups; the abstract equal to
       release 3.0's; ``clk`` +0.002 ns at slow and +0.016 ns at fast against
       release 3.0; bank data registers 0.573 ns behind the SRAMs at slow
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - 1,435 flops in each port chain, 1,022, 1,022 and 1,023 on ``clk``, 456 on
       ``cfg_clk``, each shifting its exact length; the four-state simulations of
       the RTL and both netlists passed; no 512x64 name anywhere
   * - fill, timing with fill, density
     - fill placement passed and its bad database refused; worst setup +0.120 ns
       (the core reset's recovery path into a port's write pointer, 0.93 ns less
       than without the fill) and worst hold +0.050 ns with the fill tied to
       ground; every owned layer at least one point above its
       minimum with the fill (``make density``, run 033)
   * - hand-off views
     - 26 views; at each corner all 592 functional and 598 shift arcs within the
       tolerance (``make check-views`` on run 033's folder, whose layout is this
       one)

Release 3.3
-----------

Release 3.3 of Palila-RDM is release 3.2's function with three repairs, built from
commit a414f2b (Palila-RDM plan, Release 3.3):

* a word in progress is dropped, uncounted, in the first beat pair read from a
  new frame source, so no word is built from pairs framed by two sources; release
  3.2 delivered words made of idle lane content after a port reset or a change of
  the map to 5 on a link whose frame pin had failed at 1 (Palila-RDM interface,
  Framing and Resets);
* a core reset drops a snapshot acknowledgement that the ring has already sampled
  and keeps the request open, so the status bit is 0 within 4 ``cfg_clk`` cycles
  and the core takes a snapshot of the cleared counters after the reset; release
  3.2 kept status 1 and the counts from before the reset (Counter snapshot);
* the configuration loop runs through a port reset, so a value written while the
  port is held is in its copy at the release; release 3.2 decoded the first words
  after the release with the old lane map or lost them (Configuration transfer).

ECO 2's change (10 credits and the credit register) is in the sources, and the
testbench and reference model are release 3.1's files with the patches that
``make src`` applies. The repairs add 18 flops in five clock domains, so the
release is a new layout by release 3.1's flow, floorplan, power grid and spare
groups, with the tree stage changed to leave the balancing of ``clk`` to the
project's step. Every mask changes. The LEF abstract equals release 3.0's (and
so release 3.2's), the chains hold 1,435 flops per port, 1,022, 1,022 and 1,023 on
``clk`` and 456 on ``cfg_clk``, and ``clk``'s latency is within 0.1 ns of release
3.0's, so release 3.3 replaces release 3.2 at the chip top with a new scan
pattern set. It needs the next chip's serializer, as release 3.2 does.

A fresh checkout of commit a414f2b, with its build folder on an empty cache
folder and eight threads, ran ``make signoff SIGNOFF_FLAGS=--release`` (run 031).
Its databases and DEF are byte for byte those of run 030's second layout, on which
the record was written, and sign-off gave SIGNOFF PASS under the release bars with
30 checks passed, the record among them. ``make signoff`` exited 0 in 4,503 s with
every project check passing in the release build's folder.

Checks of release 3.3
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS (run 031); figures as recorded by run 030: setup +1.249 ns,
       hold +0.033 ns at fast, 10.97 mW on the workload run and 4.11 mW in the
       clock trees, clock-pin slew 113 ps at typical, static drop 0.12%
   * - floorplan, LEF, clock latency and SRAM clock
     - release 3.1's floorplan, straps and spare groups; the abstract equal to
       release 3.0's; ``clk`` -0.012 ns at slow and +0.010 ns at fast against
       release 3.0; bank data registers 0.572 ns behind the SRAMs at slow
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - 1,435 flops in each port chain, 1,022, 1,022 and 1,023 on ``clk``, 456 on
       ``cfg_clk``, each shifting its exact length; the four-state simulations of
       the RTL and both netlists passed; no 512x64 name anywhere
   * - fill, timing with fill, density
     - fill placement passed and its bad database refused; worst setup +0.413 ns
       and worst hold +0.048 ns with the fill tied to ground; every owned layer at
       least one point above its minimum
   * - hand-off views (``make check-views``, ``make check-views-cases``, on run
       030's folder, whose layout is this one, and by the same scripts on the
       release build's folder in run 032)
     - 26 views; at each corner all 592 functional and 598 shift arcs within the
       tolerance; every edited view refused (8 of 8); density PASS on the
       release build's GDS

Release 3.2
-----------

Release 3.2 of Palila-RDM is ECO 2 on release 3.1, built from commit b7ea1c7. It
changes the credit flow for the next chip's serializer, which has a ten-word
input buffer and returns each credit within 7 cycles: the count is 10 in place of
8, and ``out_credit`` is captured in a register r before the count sees it
(Palila-RDM interface, Credit count). Release 3.2 needs that serializer, and would
overrun release 3.1's eight-word one.

The change is made on release 3.1's final database in metal and vias only
(Palila-RDM plan, ECO 2 (release 3.2)):

* release 3.1's RTL, bench, reference model, constraints and flow scripts are
  unchanged, and ``make`` rebuilds release 3.1's layout; the merger, bench,
  reference model, credit-link model and unit bench changes are patches in
  ``eco/``;
* the edit list reconnects ten cells, five of them spare cells of group 43, on 15
  nets: the register on the ungated ``clk`` leaf that release 3.1 reserved for
  it and on ``clk`` chain 4, two inverters that make ``credit_count[1]`` reset to
  1, and a NOR2 and a NAND2 for the ceiling of 10; no cell is added, removed,
  moved or resized;
* those nets are routed alone, on Metal1 to Metal4, in a scratch database in
  which every other net is held as special wiring, and spliced back; the metal
  fill is drawn again on Metal1 to Metal4 only, and the Activ fill comes from the
  base layers as before.

The masks that change are Metal1 to Metal4 and Via1 to Via3, with their fill. The
LEF abstract, the pins and the supplies are release 3.1's, and ``clk``'s latency
is within 0.02 ns of release 3.1's. Chain 4 holds 1,023 flops.

A fresh checkout of commit b7ea1c7, with its build folder on an empty cache
folder and eight threads, ran ``make signoff SIGNOFF_FLAGS=--release`` (run 029)
in 6,867 s: SIGNOFF PASS for release 3.1 (``palila_rdm``, 30 checks, its layout
byte for byte run 027's) and for release 3.2 (``palila_rdm_eco2``, 31 checks, the
frozen table, the goals and the record among them), and every project check of
both levels passed. The hand-off views of release 3.2 are written from the ECO's
database (``make eco-views``), with its own chain list.

Checks of release 3.2
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm_eco2.toml --release`` (from ``make
       signoff``)
     - SIGNOFF PASS: 31 checks passed; frozen 12 of 12 (ports, pins, pin order,
       outline, placement, clock tree, base layers, Metal5, Via4, TopVia1,
       TopMetal1), goals 12 of 12 (no cell added, removed, moved or resized,
       16 nets rerouted, ``power_mw`` 11.53, ``clock_power_mw`` 4.70), record 18
       of 18, clock-pin slew 115.97 ps at typical
   * - floorplan with the edit's spares, register's leaf, LEF
       (``eco-check-floorplan``, ``eco-check-spare-leaves``, ``eco-check-lef``)
     - release 3.1's floorplan and spare groups, the five spare cells of the
       edit connected and no other spare output on a net; the register on its
       reserved leaf, from ``clk`` through 15 buffers and no clock gate; the
       abstract equal to release 3.1's
   * - clock latency and SRAM clock
     - ``clk`` +0.019 ns at slow and +0.006 ns at fast against release 3.1; bank
       data registers 0.490 ns behind the SRAMs at slow
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - chain 4 at 1,023 with the register at place 958, the other chains at
       release 3.1's lengths, each shifting its exact length; the four-state
       simulations of the patched RTL, its synthesis and the final netlist
       passed; no 512x64 name anywhere
   * - fill, timing with fill, density, masks
     - fill placement passed and its bad database refused; every group positive
       with the fill tied to ground; every owned layer at least one point above
       its minimum; 11 GDS layers differ from release 3.1's, on the Metal1 to
       Metal4 and Via1 to Via3 masks
   * - hand-off views (``make eco-check-views``, ``make eco-check-views-cases``)
     - 26 views; at each corner all 592 functional and 597 shift arcs within the
       tolerance (largest difference 1.4 ps); every edited view refused (8 of 8)

Release 3.1
-----------

Release 3.1 of Palila-RDM is release 3.0 with spare cells, built from commit
59271a3. The RTL, the function, the constraints, the scan chains, the outline,
the pins, the banks, the power grid and the fill rules are release 3.0's
(Palila-RDM plan, Release 3.1):

* 53 groups of fourteen spare gates and flops, three antenna diodes and four tie
  cells each, 1,113 cells and 16,829 um2, lie on a grid that leaves no row site
  more than 120 um from a group's centre; the flow creates and fixes them at the
  end of global placement;
* every spare flop was a sink of its domain's tree when the tree was built and
  moved to a tie before routing, so that a leaf beside its group keeps a free
  place, with its reset and ``scan_en`` already connected;
* the Activ fill is drawn from the cells, banks and outline only, no longer
  round the via instances of the routing, so that a change in metal and vias
  leaves every base layer as it was.

Release 3.1 replaces release 3.0 at the chip top: its LEF abstract equals release
3.0's below the first line and ``clk``'s mean latency is within 0.1 ns of release
3.0's at slow and fast. Its timing models are its own and differ from release
3.0's by up to 0.98 ns on one arc (doc/integration.rst). On the workload run at
typical it takes 11.52 mW, 4.70 mW of it in the clock trees, against the bars of
12.0 and 4.8 mW, and its clock-pin slew at typical is 116 ps against 135 ps.

A fresh checkout of commit 59271a3, with its build folder on an empty cache
folder and eight threads, ran ``make signoff SIGNOFF_FLAGS=--release`` (run 027):
SIGNOFF PASS with 30 checks passed, the record among them, and every project check
of ``make signoff`` passing. Its final database and DEF are byte for byte those
of the recording build of commit c24ff7d (run 026), which wrote the record and on
which the kit's extra DRC rules passed.

Checks of release 3.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS: 30 checks passed, record 18 of 18, goals 7 of 7 (die
       2,209,000 um2, ``power_mw`` 11.52, ``clock_power_mw`` 4.70), clock-pin slew
       115.97 ps at typical
   * - floorplan, spares and LEF (``check-floorplan-final``,
       ``check-spare-leaves``, ``check-lef``)
     - release 3.0's die, core, banks, straps and pins, every bank's Metal5
       straps and the 53 spare groups as ``flow/reference/floorplan_r31.txt``,
       no spare output on a net, every site within 119.20 um of a group; every
       spare flop's leaf with room for it; the abstract equal to release 3.0's
   * - clock latency and SRAM clock (``check-clock-latency``,
       ``check-sram-clock``)
     - ``clk`` -0.018 ns at slow and -0.005 ns at fast against release 3.0;
       bank data registers 0.490 ns behind the SRAMs at slow
   * - fill, base layers, timing with fill, density
     - fill placement passed and its bad database refused; every base layer and
       its fill unchanged after a redrawn metal fill and an added via; every
       group positive with the fill tied to ground (+0.295 ns setup, at the
       clock-gate enables, +0.035 ns hold); every owned layer at least one point
       above its minimum (Metal2 38.43%, the least above it), every window within limits,
       TopMetal2 0%
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - eight chains of release 3.0's lengths with the 106 spare flops off them,
       each shifting its exact length; the four-state simulations of RTL,
       synthesized and final netlist passed; no 512x64 name anywhere
   * - hand-off views (``make check-views``, ``make check-views-cases``)
     - 26 views; at each corner all 592 functional and 597 shift arcs within the
       tolerance (largest difference 1.5 ps); every edited view refused (8 of 8)

Release 3.0
-----------

Release 3.0 of Palila-RDM is release 2.0's design in the next tracker chip's slot
of 1,880 x 1,175 um, built from commit 9e36998. The RTL, the function, the clocks,
modes and constraints, the scan structure, the pin order files, the pin sides
and layers and the supply pin scheme are release 2.0's. The floorplan, power
grid, placement, clock trees, routing and fill are new (Palila-RDM plan, Release
3.0):

* the core is 3,832 sites by 298 rows, and release 2.0's two rows of banks stand
  in it with a 132.5 um centre gap, kept after trial global routes (run 022);
* the TopMetal1 straps, which are the supply pins, are at twice release 2.0's
  pitch, 151.2 um;
* the tree stage no longer makes ``clk``'s latency up to release 1.2's, sizes the
  leaves for 0.16 ns of slew at slow and raises any clock buffer whose sinks see
  more;
* the fill on Metal1 to Metal3 takes the kit's smallest spacing and shapes of 1 to
  5 um in eight sizes, and Metal4 and Metal5 come closer to drawn metal, so that
  every layer that the block owns lies a point or more above its minimum;
* the ECO stage holds setup to 0.9 ns, for the capacitance of the closer fill,
  which sign-off's extraction does not see.

The slot replaces the 53% starting-utilization rule for this release: the
netlist fills 68.24% of the core at the floorplan and 72.07% after routing. On
the workload run at typical, release 3.0 takes 11.36 mW (release 2.0: 11.12),
4.53 mW of it in the clock trees (4.35), against the bars of 12.0 and 4.8 mW, and
its clock-pin slew at typical is 117 ps (145 ps) against 135 ps. It is not a
drop-in for release 2.0, which keeps its views and is rebuilt from commit
f4029a4.

A fresh checkout of commit 9e36998, with its build folder on an empty cache
folder and eight threads, ran ``make signoff SIGNOFF_FLAGS=--release`` (run 025):
SIGNOFF PASS with 30 checks passed, the record among them, and every project check
of ``make signoff`` passing; the views written after it pass every view check.
Its fill, ECO and final databases are byte for byte those of the recording build
that wrote the record (run 023).

Commit 7e08e38 built the same layout (run 023), but one check of its hand-off
views failed: its timing models gave one select arc of the kit's mux the delays
of the mux's arc without a condition, which made the setup of ``cfg_capture`` to
``cfg_clk`` 12.1 ps (typ) and 6.9 ps (fast) optimistic. Commit 9e36998 writes
every arc of such a pin pair with its own delays (run 024), and names release
3.0 in its place.

Checks of release 3.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS: 30 checks passed, record 18 of 18, goals 7 of 7 (die
       2,209,000 um2, ``power_mw`` 11.36, ``clock_power_mw`` 4.53), clock-pin slew
       116.83 ps at typical
   * - floorplan and LEF (``check-floorplan-final``, ``check-lef``)
     - die, core, banks, straps, the centre gap's short VDD strap and pin sides
       and order as ``flow/reference/floorplan_r30.txt``; the abstract's pins with
       release 2.0's names, directions, layers, sides and order, in the slot
   * - SRAM clock (``check-sram-clock``)
     - bank data registers 0.467 ns behind the SRAMs at slow
   * - fill, timing with fill, density
     - fill placement passed and its bad database refused; every group positive
       with the fill tied to ground (+0.191 ns setup, at the clock-gate enables,
       +0.034 ns hold); every owned layer at least
       one point above its minimum (Activ 37.29%, the lowest), every window within
       limits, TopMetal2 0%
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - eight chains of release 2.0's lengths, each shifting its exact length; the
       four-state simulations of RTL and netlist, with link traffic on every
       port, passed; no 512x64 name anywhere
   * - hand-off views (``make check-views``, ``make check-views-cases``)
     - 26 views; at each corner all 592 functional and 597 shift arcs within the
       tolerance (largest difference 1.4 ps); LEF, pin orders and GDS as the final
       layout; every edited view refused (8 of 8)

Release 2.0
-----------

Release 2.0 of Palila-RDM is release 1.2's function and port timing in a new
layout, built from commit f4029a4. It is a drop-in for release 1.2 at the chip
top: the outline, pins and their order, supply pins, power grid, bank places and
orientations and the LEF abstract are release 1.2's, and ``clk``'s mean latency to
its registers and SRAMs is within 0.1 ns of release 1.2's at slow and fast.
Nothing changes at the ports, in the configuration ring or in the counters. Inside
the block:

* the deserializer assembles each word in four pair slots that load once per word,
  so that the elastic buffer entries' inputs change once per word and not in every
  port cycle;
* 888 ``clk`` registers that load in few cycles (the parity and framing counters,
  the parity stage's output data, the event FIFO's overflow counter, addresses and
  pointers, and the elastic buffer's read side) are behind 52 clock gates;
* the clock trees are built small, with leaves sized to their load, no dummy loads
  and no padding on the SRAM branches, and ``clk``'s latency is made up at the root.

On the workload run at typical, release 2.0 takes 11.12 mW (release 1.2: 26.43),
4.35 mW of it in the clock trees (10.71), against the specification's bars of
19.0 and 6.0 mW (run 020).

A fresh checkout of commit f4029a4, with its build folder on an empty cache
folder and eight threads, ran ``make signoff SIGNOFF_FLAGS=--release`` (run 020):
SIGNOFF PASS with 30 checks passed, the record among them, and every project check
of ``make signoff`` passing. Its routed, ECO and final databases are byte for byte
those of the recording build that wrote the record. Release 2.0 is signed off.

Checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS: 30 checks passed, record 18 of 18, goals 7 of 7
       (``power_mw`` 11.12, ``clock_power_mw`` 4.35)
   * - drop-in (``check-floorplan-final``, ``check-lef``, ``check-clock-latency``)
     - outline, pins, supply pins, banks and straps as release 1.2's; LEF abstract
       equal to release 1.2's; ``clk``'s mean latency 2.567 ns at slow and 1.034
       ns at fast (release 1.2: 2.619 and 1.101 ns); bank data registers 0.445 ns
       behind the SRAMs at slow
   * - fill, timing with fill, density
     - fill placement passed and its bad database refused; every group positive
       with the fill tied to ground (+0.568 ns setup, +0.025 ns hold); every layer
       that the block owns within the kit's global and window limits (Activ
       35.34%, Metal2 35.45%, the lowest two), TopMetal2 0%
   * - scan chains, scan shift, four-state reset, 512x64 exclusion
     - eight chains of release 1.2's lengths, each shifting its exact length; the
       four-state simulations of RTL and netlist passed; no 512x64 name anywhere
   * - hand-off views (``make check-views``, ``make check-views-cases``)
     - 26 views; 592 functional and 597 shift arcs per corner within the tolerance
       (largest difference 1.5 ps at slow); LEF, pin orders and GDS as the final
       layout; every edited view refused

The views are the files listed below, written by ``make views`` into
``build/views``.


Release 1.2
-----------

Release 1.2 of Palila-RDM is ECO 1 on release 1.1, built from commit a60186f in
one piece, from a fresh checkout with an empty build folder (run 017). It changes
two functions: lane map 5 takes a port's frame strobe from its spare lane, and the
output parity is odd, with ``out_data`` all zeros while ``out_valid`` is 0
(Palila-RDM interface). The change is made in the ECO form: release 1.1's RTL,
bench, model, constraints and flow scripts are unchanged and still rebuild its
database exactly, the RTL, bench and model changes are patches in ``eco/``, and
six layout steps edit release 1.1's final database (Palila-RDM plan, ECO 1).

``make signoff SIGNOFF_FLAGS=--release`` built both levels and gave SIGNOFF PASS
at each: ``palila_rdm`` (release 1.1, 30 checks) and ``palila_rdm_eco1`` (release
1.2, 31 checks, with ``frozen`` against release 1.1's database and the ECO's
goals). Every project check passed on both databases, and every view of both
passed ``make check-views`` and ``make eco-check-views``. Release 1.2 is signed
off. The kit's density rules are left to the chip's run, as for release 1.1.

On a checkout of release 1.2's commit, its views are written by ``make eco-views`` into ``build/eco1/views``,
with the files listed below; its LEF abstract equals release 1.1's.

Checks of release 1.2
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm_eco1.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS: 31 checks passed, among them ``frozen`` (ports, pins, pin
       order, outline, clock trees, placement: no change), ``equiv`` against the
       patched RTL synthesised alone, ``rtl`` against the patched sources, and
       ``goals`` (17 cells added, 0 removed, 0 moved, 457 nets rerouted, against
       37, 0, 0 and 760); record 18 of 18
   * - project checks (``eco-check-floorplan``, ``eco-check-macros``,
       ``eco-check-chains``, ``eco-check-fill``, ``eco-check-fill-cases``,
       ``eco-fill-timing``, ``eco-scan-shift``, ``eco-four-state``)
     - all passed on the ECO's database, netlist and patched sources
   * - hand-off views (``make eco-check-views``, ``make eco-check-views-cases``)
     - 26 views; 592 functional and 597 shift arcs per corner within the
       tolerance (largest difference 1.5 ps at slow); the LEF abstract equal to
       release 1.1's; every edited view refused
   * - density (``make eco-density``)
     - every layer that the block owns within the kit's global and window limits
       (Activ 35.87%, Metal2 35.28%, the lowest two); TopMetal2 at 0%, left with
       TM2.c to the chip's run

Release 1.1
-----------

Release 1.1 differs from release 1.2 at the ports in three ways. Its deserializer
always reads the frame strobe from ``pN_frame``, and lane maps 5 and 6 act as 7.
Bit 35 of ``out_data`` is the even parity (XOR) of bits 34 to 0, and ``out_data`` is
undefined while ``out_valid`` is 0.

Release 1.1 of Palila-RDM is the layout built from commit d2fcb3b in one piece,
from a fresh checkout with an empty build folder (run 015). It carries metal and
Activ fill on the layers the block owns, and timing models that keep the
constraints' driver at every input. That build gave SIGNOFF PASS under the
release bars, with all 30 sign-off checks passing in the modes ``func`` and
``shift`` at the slow, typical and fast corners, and every project check of ``make
signoff`` and ``make check-views`` passing. Release 1.1 is signed off.

The kit's density rules are not part of the block's sign-off. They are judged by
the chip's run on the assembled GDS, which alone sees TopMetal2, left to the chip,
and the windows that straddle the block's edge. ``make density`` measures the
block's own layers (run 015, and the integration notes, Fill and density).

Views
-----

``make views`` writes the views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``palila_rdm.gds``
     - layout, top cell ``palila_rdm``, with the kit's cells, eight
       RM_IHPSG13_1P_512x32_c2_bm_bist references, and metal and Activ fill in the
       top cell
   * - ``palila_rdm.lef``
     - abstract: outline, pins, TopMetal1 supply pins, Metal1 to TopMetal1 blocked,
       TopMetal2 left to the chip for fill and straps
   * - ``palila_rdm_slow.lib``, ``palila_rdm_typ.lib``, ``palila_rdm_fast.lib``
     - timing models of the functional mode, late delays
   * - ``palila_rdm_slow_min.lib``, ``palila_rdm_typ_min.lib``, ``palila_rdm_fast_min.lib``
     - the same with early clock-to-output delays, for hold
   * - ``palila_rdm_slow_shift.lib``, ``palila_rdm_typ_shift.lib``, ``palila_rdm_fast_shift.lib``
     - timing models of scan shift, late delays
   * - ``palila_rdm_slow_shift_min.lib``, ``palila_rdm_typ_shift_min.lib``, ``palila_rdm_fast_shift_min.lib``
     - timing models of scan shift, early clock-to-output delays
   * - ``palila_rdm.v``
     - final netlist
   * - ``palila_rdm_slow.spef``, ``palila_rdm_typ.spef``, ``palila_rdm_fast.spef``
     - parasitics at maximum, typical and minimum RC
   * - ``palila_rdm_func.sdc``, ``palila_rdm_shift.sdc``
     - the block's constraints in each mode
   * - ``palila_rdm_pins_links.txt``, ``palila_rdm_pins_hit_bus.txt``,
       ``palila_rdm_pins_output_bus.txt``
     - the pad ring's order of the port links, the hit processor's order of the
       hit bus and the serializer's bit order of the output bus
   * - ``palila_rdm_pins_south.txt``, ``palila_rdm_pins_west.txt``
     - the full pin order of each edge
   * - ``palila_rdm_scan_chains.txt``
     - the flops of each scan chain in shift order

How to use them is given in the integration notes (Palila-RDM integration notes).

Checks of release 1.1
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS: 30 checks passed, record 18 of 18; ``signoff/pending`` is
       empty
   * - density (``make density``)
     - every layer that the block owns within the kit's global and window limits;
       TopMetal2 at 0%, left with TM2.c to the chip's run
   * - floorplan, pins and TopMetal2 (``check-floorplan-final``)
     - all passed
   * - fill placement (``check-fill-final``, ``check-fill-cases``)
     - fill on Metal1 to TopMetal1 only, inside the die, none over the SRAMs'
       Metal1 to Metal4; the bad database refused
   * - timing with fill (``fill-timing``)
     - every group positive with the fill tied to ground
   * - 512x64 exclusion (``check-macros-final``, ``test-checks``)
     - no 512x64 name in netlist, DEF and GDS; a 512x64 instance fails to link
   * - scan chains (``check-chains-final``)
     - eight chains, 1,431 x 4, 1,022 x 3 and 454 flops, each in one domain
   * - scan shift (``scan-shift``)
     - every chain shifts its exact length on the final netlist
   * - four-state reset (``four-state``)
     - on the RTL and the synthesized netlist, from an all-X start, the control
       outputs are known and low in reset and stay idle after it, and
       ``hit_ready`` rises at the fourth ``clk`` edge
   * - hand-off views (``make check-views``)
     - 26 views; 592 functional and 597 shift arcs per corner within the
       tolerance summed from stated sources (2.9 ps at slow); LEF, pin orders and
       GDS as the final layout
   * - view checks on bad inputs (``make check-views-cases``)
     - every edited view refused
   * - record (sign-off ``record``)
     - the 18 figures within 2% of the committed record, written by run 014 on the
       same layout

Open and unchecked
------------------

The open and unchecked items are listed in the README (Closed, open and
unchecked). The figures of this release are in run 015 and the integration
notes; the fill and its trials are in run 013, and the clock and path reports in
run 014, on the same layout.
