Palila-RDM plan
===============

Palila-RDM is the readout data merger of a hybrid pixel readout chip. On a tracker
module one chip in five drives the uplink, and this block merges the event streams
of the four neighbouring chips with the chip's own hits. Each neighbour stream
arrives on a source-synchronous DDR link, is deserialized and realigned in its own
clock domain, crosses into the 117.6 MHz core clock through an elastic buffer, is
parity-checked and is stored in a 1,024-word SRAM FIFO. A round-robin merger takes
one word per cycle from the four FIFO prefetch queues and the local hit bus while
the serializer has returned credits, and sends one 36-bit word per core cycle.

The block is one flat level, ``palila_rdm``, on IHP SG13G2, with eight
RM_IHPSG13_1P_512x32_c2_bm_bist macros. The behaviour at the ports and in the
configuration ring is specified in the interface document (Palila-RDM interface).

Data flow and rates
-------------------

.. list-table::
   :header-rows: 1

   * - Source
     - Rate
     - Note
   * - each port link
     - 12.5 M words/s
     - one 32-bit word per four 50 MHz cycles
   * - hit bus
     - up to 50 M words/s
     - valid/ready, back-pressured through ``hit_ready``
   * - all sources
     - up to 100 M words/s
     - 
   * - merger
     - 117.6 M words/s
     - one word per core cycle

The merger therefore has 15% of spare capacity at the highest offered load. Its
round robin skips empty sources, so the hit bus gets every cycle that the ports
leave. While every source is backed up each source gets a fifth of the cycles,
23.5 M words/s, so a port backlog drains at 11 M words/s above its arrival rate.

Credits limit the merger to one word every d + 3 cycles per credit, where d is the
serializer's return delay. With 10 credits one word per cycle needs d of at most 7,
which is the serializer's contract.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - DDR capture
     - ``link_capture``
     - ``pN_clk``, both edges
     - samples frame and six lanes on both edges into one 14-bit beat pair per cycle
   * - deserializer
     - ``link_deserializer``
     - ``pN_clk``
     - aligns on the frame strobe, assembles the 48 lane bits of a word, flags a discarded partial word
   * - lane remap
     - ``lane_remap``
     - ``pN_clk``
     - replaces one of lanes 0 to 4 with the spare lane, per the port's lane map
   * - elastic buffer
     - ``elastic_buffer``
     - ``pN_clk`` to ``clk``
     - Gray-pointer asynchronous FIFO, ``EB_DEPTH`` entries of 41 bits
   * - parity check
     - ``parity_check``
     - ``clk``
     - eight nibble parities, per-lane and framing error counters
   * - event FIFO
     - ``event_fifo``
     - ``clk``
     - 1,024 x 32 FIFO in two 512 x 32 banks, bank scheduler, bank mux
   * - prefetch queue
     - ``prefetch_queue``
     - ``clk``
     - six-entry queue between the FIFO and the merger
   * - hit bus buffer
     - ``hit_buffer``
     - ``clk``
     - two-entry buffer with registered ``hit_ready``
   * - merger
     - ``merger``
     - ``clk``
     - round robin over five sources, credit register and count, output register
   * - configuration ring
     - ``config_ring``
     - ``cfg_clk``
     - ring, shadow registers, transfer loops into the port domains, counter snapshot
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - 
     - the kit's SRAM, sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer

The port units form ``port_slice``, which is instantiated four times.

Memories
--------

Each port FIFO is two RM_IHPSG13_1P_512x32_c2_bm_bist banks (416.64 x 191.34 um,
signal pins on the bottom edge on Metal2, Metal1 to Metal4 blocked, power pins on
Metal4). The bank is selected by the FIFO address's least significant bit, so a
read stream alternates banks. A read has priority over a write to the same bank
and the write waits one cycle, so reads never stall and a write waits at most one
cycle. A port writes at most one word per 9.4 core cycles, so the wait never
accumulates.

A read reaches the prefetch queue in four core cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 1
     - request registered (address, ``A_MEN``, ``A_REN``)
   * - 2
     - macro clocked, read
   * - 3
     - the bank's own data register captures ``A_DOUT`` at the macro pins
   * - 4
     - bank mux selects between the two data registers, word written into the queue

The budget of cycle 3 is the tight one. At the slow corner the macro's
clock-to-output is 6.45 ns in the kit's Liberty view. With 0.25 ns of uncertainty, the 5% derate on the
macro (0.32 ns) and the scan flop's setup of about 0.4 ns, 1.08 ns of the 8.5 ns
period remain for the wire from the pins to the data register and for clock skew.
The data register is therefore placed at the macro pins, and the bank mux follows
it. The macro's address and data-in hold time in the kit's view is about 0.9 ns at
the slow corner (0.33 ns at fast), which the flow pads with delay cells. In the
release build (run 012) this read path is the worst of the design at +0.675 ns.

The queue holds six entries: four for reads in flight and two more because its
space signal is registered. One port can therefore stream one word per cycle.

The usable macro set is derived from the installed kit with every 512x64 shape
removed, and synthesis and the flow link only against that set, so an instance of
the withdrawn macro fails to link.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
   * - ``clk``
     - chip clock tree
     - 8.5 ns
     - 40 ns
   * - ``p0_clk`` to ``p3_clk``
     - forwarded by each neighbour
     - 20 ns
     - 40 ns
   * - ``cfg_clk``
     - configuration ring
     - 50 ns
     - 40 ns

All clocks are mutually asynchronous and there are no generated clocks. The DDR
capture uses the falling edge of ``pN_clk`` through an inverter on the clock path,
since the kit has only rising-edge flops.

Each clock gets its own tree from OpenROAD's builder, with leaves of at most 8
sinks (the kit's fanout limit) and sg13g2_buf_4 and sg13g2_buf_8 buffers. The
builder balances the 45 gated branches of ``clk`` only coarsely and hangs single
sinks above the leaves, which left 0.72 ns between the earliest and latest ``clk``
flop at slow (run 010). The tree stage therefore delays, at slow, every branch and every
group of sinks that is early on the latest sink by 0.15 ns or more with one
buffer at its root, pass after pass, which brings the spread to about 0.17 ns at
the tree stage and 0.28 ns after routing (runs 011 and 012). The SRAMs keep their own branch, padded by the builder, and count
towards the latest sink, since delaying the flops towards the SRAMs' clock eases
the SRAM read path. The figures of the release build are in the integration
notes.

Every crossing is a two-flop synchronizer on a Gray-coded pointer, a toggle
request or acknowledgement, or a level reset, or it is data held stable by such a
handshake (elastic-buffer entries, the configuration hold register, the counter
snapshot). Nothing crosses bit by bit. In the constraints every path between
clocks is bounded by ``set_max_delay`` of one core period (8.5 ns) with the hold
check cut, which keeps each crossing's skew below one period of its fastest clock.

The modes are ``func`` and ``shift``. In ``shift`` ``test_mode`` and ``scan_en``
are 1 and every clock runs at 25 MHz. There are eight chains, one for each port
domain, three for the core domain and one for the ring domain. In each port chain
the falling-edge capture flops come first, so every chain shifts one bit per cycle
without lockup latches. Clock gates are sg13g2_slgcp_1 with their test enable on
``scan_en``. With ``test_mode`` at 1 each internal reset follows its pin.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Falling-edge flops at the head
   * - 0 to 3
     - ``p0_clk`` to ``p3_clk``
     - 1,435 each
     - 7 each (frame and six lanes)
   * - 4 and 5
     - ``clk``
     - 1,022 each
     - 
   * - 6
     - ``clk``
     - 1,023
     - 
   * - 7
     - ``cfg_clk``
     - 456
     - 

The lengths are those of the stitched placement at ``EB_DEPTH`` 32 (9,263 scan
flops). The stitch stage writes each chain's ordered flop list, and the scan shift
simulation checks every chain against it.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through
a ``reset_sync`` in its domain. A reset from another domain reaches a register
only through a synchronizer of the register's own domain, in assertion as well as
release. An elastic buffer is reset when either of its domains is. Its write side
clears its Gray pointer only once the read side has acknowledged that it is in
reset, and neither side leaves reset before both have. The port reset acts at a
``pN_clk`` edge on the registers that control buffer writes (the deserializer's
pair count, ``word_done`` and ``word_error``, and the buffer's write hold), so a
write is either complete or absent.

The registers that carry only write data have no reset: the capture flops, the
deserializer's pair slots, the lane remap's map register and the buffer's
storage. They need none. A port reset clears the pair count, so no word is
written before its own four pairs have loaded all four slots, and unknown slots
can reach only a framing-error entry (bit 40 set). The parity check never uses
the data bits of such an entry, since it loads ``out_data`` and the parity errors
only from an entry with bit 40 clear and counts the framing error from bit 40
alone. The four-state simulation starts from
unknown state with every link input held at 0, so it shows the control outputs
known after reset but writes no entry, and a framing-error entry with unknown
data is not simulated.

The minimum reset length of 400 ns covers, at the functional frequencies, the
slowest handshake that a reset must clear:

.. list-table::
   :header-rows: 1

   * - Handshake
     - Time
   * - elastic buffer: reset synchronizer in the other domain, acknowledgement back
     - 3 clk + 3 pN_clk cycles, 86 ns
   * - snapshot acknowledgement seen low by the ring after a core reset
     - none, the core reset clears the ring's synchronizer of it at once
   * - configuration loop: request and acknowledgement round
     - about 5 cfg_clk cycles, 250 ns

Latency
-------

A port word takes about 3 ``pN_clk`` cycles from its last beat to the elastic
buffer (60 ns), 2 to 3 core cycles through the pointer synchronizer, and about 14
core cycles through the parity check, the FIFO write, the four-cycle read, the
queue, the merger and the output register (120 ns), about 210 ns in all. The
interface states L = 400 ns, which leaves margin for the synchronizer phase and a
write wait. A hit word takes 2 cycles through the buffer and the merger, against
L = 8 cycles.

Size
----

The parameter that moves area most is ``EB_DEPTH``, the elastic buffer depth per
port, planned at 24 and accepted from 16 to 32. The pointers run through 2 x
``EB_DEPTH`` Gray codes taken from the middle of a six-bit reflected Gray code,
which close with a one-bit change for any depth in that range. Full and empty are
judged from decoded indices, since the power-of-two full pattern does not hold for
other depths.

The plan estimated about 7,000 flip-flops, 4,000 of them in the elastic buffers
(4 x 24 x 41 = 3,936), and about 28,000 cells in all. The count is the
synthesized netlist's logic cells, without buffers, ties and macros. The first
synthesis gave:

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Logic cells
     - Flip-flops
   * - 24
     - 20,558
     - 7,824
   * - 32
     - 23,155
     - 9,136

The estimate was high, so the depth nearest 28,000 cells within the accepted
range is 32, and the design is built with ``EB_DEPTH`` = 32. Each port's elastic
buffer then holds 32 words of 41 bits.

Floorplan
---------

The die is a 1.6:1 rectangle with the long side south. Up to RTL freeze the core
was sized so that the standard cells of the netlist entering the floorplan, with
scan flops in place, together with the macros fill 53% of it. Since the freeze the
die and core are fixed figures in the floorplan settings (``flow/outline.tcl``),
since the chip top reserves the outline and the pin positions; the floorplan stage
prints the utilization that the netlist gives inside them, and the locked goal on
``die_area_um2`` holds the die. The eight macros cover 8 x 79,720 um2 =
0.638 mm2.

The macros stand in two rows, all in R0 with their pins facing south:

* the upper row is flush with the north core edge and holds ports 1 and 2;
* a channel of about 130 um below the upper row holds the FIFO controllers and
  data registers of ports 1 and 2;
* the lower row stands directly below the channel, with port 0's two banks flush
  with the west core edge and port 3's with the east, leaving a centre gap.

The south band under the lower row holds the link front-ends above their pins, the
elastic buffers and parity checks beside them, the FIFO controllers of ports 0 and
3 at their banks' pins, the four prefetch queues, and the hit bus buffer, merger
and output register centred above the hit bus and output pins. Ports 1 and 2 reach
the channel through the centre gap. The configuration ring sits along the west
edge.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at ``EB_DEPTH`` = 32, with 22,178 logic cells in the
synthesized netlist (commit d3f1661, run 002). The netlist entering the floorplan, with
all 9,244 flops replaced by scan flops, has 775,527 um2 of standard cells, and
the macros 637,759 um2. At 53% the core must hold 2,666,800 um2, which with the
20 um ring margin on each side gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,123.04 x 1,326.78 um, 2,816,807 um2, 1.600:1
   * - core
     - 2,082.72 x 1,281.42 um, 2,668,839 um2
   * - utilization at the floorplan
     - 52.96%
   * - upper row, lower row (lower edge of the macros)
     - y = 1,112.76 um and y = 791.42 um from the die origin
   * - channel between the rows
     - 130 um
   * - centre gap of the lower row
     - 375.8 um

The lower row's pin edge lies at 60% of the core height, against the plan's
estimate of 58%, because the core came out taller than the estimate of 1,225 um.

Pins
~~~~

The south edge carries, from west to east, port 0, port 1, the hit bus, ``clk``
and ``rst_n``, the output bus, port 2 and port 3, 110 pins. Within a link group the
forwarded clock sits between its lanes. The west edge carries the configuration
ring and the test ports, 25 pins. The pin-order files of the flow give the exact
order and are its only source.

Power grid
----------

The grid has Metal1 rails, Metal5 straps across the macros' Metal4 power pins, and
TopMetal1 straps and ring. The block's supply pins are its TopMetal1 straps, which
the chip joins from TopMetal2. The block leaves TopMetal2 empty, so the kit's
TopMetal2 spacing rule (TM2.bR) is met by construction. Signal routing uses Metal1
to TopMetal1. Static IR drop is at most 3% on each rail, fed at the TopMetal1 pins.

Fill
----

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip's fill
cannot enter the block, and the block meets the kit's density rules by itself on
every layer it owns. Before fill the routed layout has 32.3% Activ, 27.2% Metal1,
13.9 to 17.2% on Metal2 to Metal5 and 7.0% TopMetal1, against global minimums of
35%, 35% and 25%. GatPoly (22.4% against 15%) needs no fill.

Metal fill is added by ``density_fill`` in the final stage, with the shapes and
spacings of ``flow/density_fill.json``. The kit allows fill squares and bars of 1
to 5 um (10 um on TopMetal1), 0.42 um from each other and from drawn metal (3 um
on TopMetal1). The spacings to drawn metal are set above those minimums to limit
the capacitance that fill adds to signal nets, and only as wide as each layer's
global minimum allows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Space to drawn metal
     - Space between fill
   * - Metal1 to Metal3
     - 5 x 5, 5 x 2, 5 x 1, 2 x 1, 1 x 1
     - 0.6 um
     - 0.6 um (0.45 um on Metal2)
   * - Metal4
     - 5 x 5, 5 x 2, 2 x 1
     - 1.2 um
     - 0.8 um
   * - Metal5
     - 5 x 5, 5 x 2, 2 x 1
     - 1.5 um
     - 1.2 um
   * - TopMetal1
     - 10 x 10, 5 x 5
     - 4.0 um
     - 3.0 um

Every fill shape stays 1 um inside the die edge (3 um on TopMetal1). The SRAMs'
obstructions keep fill off their Metal1 to Metal4, and nothing is drawn on
TopMetal2. Metal1 needs the narrow bars, which fit between the rails of the rows
of filler cells. The fill is part of the database and of the DEF, and the GDS
carries it in the top cell.

Activ fill cannot come from the database, so it is drawn into the GDS alone
(``scripts/fill_activ.py``), only where no cell lies (the die margin and the
halos round the SRAMs), 1.1 um from every cell outline
and 1 um from the die edge, as squares of 4.8, 2.0 and 1.2 um, 0.6 um apart. That
area is only just enough for the 35% minimum (35.9% with fill).

Sign-off's extraction does not see fill: the extraction of the filled database is
identical to that of the database without fill, and sign-off's slack figures did
not change when the fill went in. ``make fill-timing`` therefore extracts a copy of
the database in which every fill shape is a wire of VSS and times the worst path
of each group with it. Grounded fill adds at least the capacitance that floating
fill adds, so these figures are an estimate on the pessimistic side.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - port lanes and frame
     - ``pN_clk``, each edge, at the pin
     - 1.0 min, 4.5 max
     - 
   * - hit bus
     - ``clk``
     - 3.4
     - 3.4 (``hit_ready``)
   * - output bus
     - ``clk``
     - 3.8 (``out_credit``)
     - 3.8
   * - configuration ring
     - ``cfg_clk``
     - 20
     - 20
   * - scan data
     - chain clock
     - 25% of the period
     - 25% of the period

Setup is timed at the slow corner (1.08 V, 125 C) and hold at slow and fast, with
5% OCV and an uncertainty of 0.25 ns for setup and 0.05 ns for hold on every
clock. Drivers are sg13g2_buf_4 and every output is loaded with 20 fF.

The lane budgets are held against the forwarded clock's edge at its pin, because
clock and data arrive together at the pins and the port clock's insertion delay is
inside the block. Each lane is captured half a forwarded cycle after its launch,
so it has 10 - 4.5 = 5.5 ns for setup plus the insertion delay, and 1.0 ns of hold
minus the insertion delay, which delay cells on the lanes make up.

ECO 1
-----

Release 1.2 changes two functions of release 1.1 as an engineering change order
on its signed-off layout: lane map 5 takes the frame strobe from the spare lane,
and the output parity becomes odd, so that the idle word of zeros is not a valid
word (Palila-RDM interface, Framing and Output word). Release 1.1's RTL, bench,
model, constraints and flow scripts stay as they are, and ``make`` still rebuilds
its database exactly. The change lives in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``, ``bench.patch``
     - the RTL change, and the bench and reference-model change, which
       ``make eco-src`` applies to a copy in ``build/eco1/src``
   * - ``design.json``
     - the design description of the patched copy, read by sign-off
   * - ``eco1.mk``
     - the ECO's targets, included by the Makefile
   * - ``strip.tcl`` to ``final.tcl``
     - one script for each layout step, each saving its own database

The patched RTL is synthesised alone with release 1.1's settings (``make
eco-synth``). That netlist is the reference for equivalence only: it is not laid
out, because a new synthesis renames or remaps about half of the cells (11,257
of 23,574 differ in name or type from release 1.1's netlist) and would undo the
placement and routing. The layout steps work on release 1.1's final database:

#. ``strip``: the density fill and the filler cells are removed, since the new
   wires are not known until they are routed.
#. ``edit``: the edit list. For each port an and3 and a nor2b decode map copy 5
   with the loaded flag, and a mux2 in front of the frame register's functional
   loads selects the spare lane's even-beat register. For each of the five
   sources an inverter on one XOR of its parity tree inverts that source's parity
   term. Registers are found by their RTL names, and the parity XORs by their
   support in the cone of ``out_data[35]``. Gates that the edits leave unloaded
   are swept. That is 17 cells and 17 nets, and 29 existing nets change pins.
#. ``place``: the new cells start at the middle of the cells they connect to and
   are legalized with every other cell locked.
#. ``route``: the wires of the 46 nets go, and incremental global and detailed
   routing connect them again.
#. ``hold``: release 1.1's hold slack at each endpoint is compared with the
   routed ECO's, and a delay cell goes only in front of an endpoint that fails,
   or is below 0.05 ns and was reduced by the ECO.
#. ``final``: antenna repair, filler cells and the density fill as in release
   1.1's final stage, then extraction, and the GDS with its Activ fill.

The frame multiplexer works in the port clock's 20 ns, and the parity inverter
lengthens a path of ``clk`` that is not among its worst, so the ECO keeps release
1.1's timing margins. Its sign-off configuration, ``signoff/palila_rdm_eco1.toml``,
holds the same limits, a ``[frozen]`` table against release 1.1's database (ports,
pins and their order, outline, clock trees, and the placement of every existing
cell) and goals on the cells added, removed and moved and on the nets rerouted,
set from the edit list before the steps ran. In the release build (run 017) the
ECO added the 17 cells and two antenna diodes, removed and moved none, needed no
hold delay cell, and rerouted 457 nets for the 46 it had to route.

Release 2.0
-----------

Release 2.0 is a new layout of the block with release 1.2's function, pins,
outline and ``clk`` latency, built to meet the specification's power budget on the
``workload`` run: 6.0 mW in the clock trees and 19.0 mW in all, at the typical
corner. Each change below names the figure of release 1.2's layout that it
reduces.

Elastic buffer write data
~~~~~~~~~~~~~~~~~~~~~~~~~

Each elastic buffer entry has its own clock gate and is written once in 128 port
cycles, but in release 1.2 its D pins followed the deserializer's 48-bit shift
register ``history`` through the lane remap in every port cycle. Sign-off's
per-instance power of release 1.2's layout gives 5.24 mW in the 5,248 entry flops,
0.66 mW in the 384 instances named after ``history``, and more in the write bus's
fanout buffers. Those 384 instances are the 192 ``history`` flops (48 per port)
and the 192 tie cells on their reset pins.

The breakdown does not separate the entries' D-pin energy from the rest of their
power. At about 20 fJ per D transition of sg13g2_sdfrbpq_1 with its clock
stopped, random data on the 5,120 data D pins would account for about 2.6 mW of
the 5.24 mW, so the saving is not converted into mW here. It is measured by the
release 2.0 build's breakdown against the budget.

The deserializer now assembles the word in four pair slots of 12 bits in place of
``history``. Each slot loads once per word, by the pair count ``position`` that
framing already keeps:

.. list-table::
   :header-rows: 1

   * - Slot
     - Loads on the pair
   * - 0
     - whose frame is 1
   * - 1 to 3
     - whose ``position`` equals the slot number and whose frame is 0

The frame here is the single term that also drives ``position``, ``word_done`` and
``word_error``: the even-beat sample of ``pN_frame``, or of the spare lane while
the configuration copy is loaded and holds map 5. The odd-beat frame sample is
not read.

No slot loads while no word is in progress. A word is complete only after a
framed pair and three unframed pairs in consecutive cycles, and each of these
loads its own slot, so every accepted word is written with exactly the four pairs,
in the same lane order, that ``history`` gave. The write stays in the cycle after
the last pair reaches the deserializer, so the latency from the pins to the merger
is unchanged. When words follow each other without an idle slot, slot 0 of the
next word loads at the edge that writes the entry, and the entry takes the slot's
old value, as it did from ``history``, which also shifted at that edge. The slots
are 48 flops per port, as ``history`` was, so each port domain keeps 1,431 flops
and its scan chain keeps its length. They load through an enable and have no
clock gate. A gate on each slot would leave the flop count as it is and cut the
slots' own clock power by about three quarters while words stream. It has not
been evaluated.

The other form considered forces the write data to a constant outside the write
cycle. The slots were chosen for these reasons:

* Each bit of the write bus changes at most once per word. While every word is
  written, a bit changes only where two consecutive words differ, and one of them
  then holds a 1, so for any data the slots make no more transitions than the
  forcing form, which makes two for every written 1. For random data that is
  about a quarter of release 1.2's transitions, against half for the forcing
  form.
* The slots themselves change once per word where ``history`` shifted in every
  cycle, which the forcing form would keep. The lane remap is quiet as well,
  unless the forcing gate is placed before it.
* No gate is added between the slots and the entries.

A different slot loads in each port cycle, so up to a quarter of the bus bits
still change in every cycle. A forcing gate at the root of the write bus would
quiet the bus's fanout buffers as well as the slots do. The forcing form does
better while pairs arrive that are never written: on a disabled port, or on a
link that sends a frame in every pair, the slots keep loading while forced data
stays still.

The special cases are these:

* A frame strobe in pairs 1 to 3 ends the word and loads slot 0 with the new
  pair. The word_error entry written for the ended word holds stale slots, but its
  data bits are never used: the parity check loads ``out_data`` and the parity
  errors only for an entry without bit 40 set, and counts the framing error alone.
* A frame strobe in every pair loads slot 0 in every pair and writes a word_error
  entry for every pair after the first, as before.
* A change of the lane map to or from 5 changes the frame source. The slots follow
  the same frame and ``position`` as ``word_done`` and ``word_error``, so the
  framing outcome is that of release 1.2.
* A port reset clears ``position``, so the next word loads all four slots before
  it can be written. The slots need no reset, and their unknown state after power-up
  can reach only a word_error entry.
* The slots load whether or not the port accepts words, because a word is accepted
  by the enable and load state at its last pair. Slots gated by the enable would
  give a port enabled in mid-word a word with stale pairs. The same holds for the
  loaded flag and the core reset. The slot enables read neither the port enable
  nor the core reset, and the loaded flag only where it selects the frame source
  under map 5, in the frame term that also drives ``word_done`` and
  ``word_error``. A core reset holds the elastic buffer's write side, after the
  deserializer, so the slots keep loading through it.

Nothing changes at the ports or in the counters, so the interface specification
is unchanged. All twelve testbench runs give the same output as with release 1.2's
RTL. ``make deserializer-proof`` shows by k-induction that, from a port reset and
with the slots at any starting value, the write enable and bit 40 are those of
release 1.2 in every cycle, and the data are those of release 1.2 in every entry
without bit 40.

Synthesis of the change gives the following, against the same synthesis of
release 1.2's RTL. Logic cells are counted as by sign-off (buffers, ties and
macros aside), and a cell belongs to a port domain when every flop that it feeds
is clocked from that port's clock.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Flops
     - Logic cells per port domain
     - Flops per port domain
   * - release 1.2's RTL
     - 22,161
     - 9,244
     - 1,760 to 1,763
     - 1,431
   * - pair slots
     - 22,628
     - 9,244
     - 1,864 to 1,868
     - 1,431

The 101 to 108 cells more in each port domain are the slots' load multiplexers and
their decode of ``position``. The power and timing of the change are not measured
until the release 2.0 layout is built.

Clock gating
~~~~~~~~~~~~

In release 1.2 the ungated ``clk`` tree drives 1,238 flops, and the breakdown of
release 1.2's layout lists those whose Q changes in at most an eighth of the
workload's cycles. Each of them costs about 4.7 uW in its clock pin alone, plus
its share of the ungated tree. The registers below are therefore clocked through
a ``clock_gate`` each, with the register's own load condition as the enable and
``scan_en`` as the test enable. There is one gate per independently loaded
register, in every port:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Gates
     - Enable
     - Release 1.2 breakdown (clock pins, share of cycles in which Q changes)
   * - ``u_parity_check.parity_count``
     - 256
     - 16, one per lane
     - ``parity_error`` of either nibble of the lane
     - 1.273 mW (252 flops), never
   * - ``u_elastic_buffer.read_select``, ``read_index``, ``read_code``
     - 128, 24, 20
     - 4
     - ``read_hold`` or ``load``
     - 0.628, 0.093 and 0.077 mW, at most 0.6%, 10% and 5%
   * - ``u_parity_check.out_data``
     - 128
     - 4
     - ``take_word``
     - 0.495 mW, 4.2% on average, at most 5.5%
   * - ``u_event_fifo.overflow_count``
     - 64
     - 4
     - ``accept`` and ``fifo_full``
     - 0.323 mW, never
   * - ``u_parity_check.framing_count``
     - 64
     - 4
     - ``framing_error``
     - 0.308 mW (61 flops), never
   * - ``u_event_fifo.request_address0``, ``request_address1``
     - 72
     - 8, one per bank
     - ``read_here`` or ``write_here`` of the bank
     - 0.278 mW, at most 12%
   * - ``u_event_fifo.read_pointer``
     - 44
     - 4
     - ``read_issue``
     - 0.176 mW, at most 10%
   * - ``u_event_fifo.write_pointer``
     - 44
     - 4
     - ``write_issue``
     - 0.174 mW, at most 10%
   * - ``u_event_fifo.written_pointer``
     - 44
     - 4
     - ``request_write`` of either bank
     - 0.174 mW, at most 10%

The 888 flops and 52 gates are summed over the four ports. ``read_code`` has 20
flops because synthesis merges its top bit with that of ``read_index``. The
breakdown names 881 of the flops, with 4.00 mW in their clock pins. The saving is
smaller, because a gated flop's clock pin still toggles in the cycles in which it
loads and the gates and their subtrees draw power of their own. It is measured by
the release 2.0 build's breakdown against the budget.

Under the gated clock each register loads its next value without a hold
multiplexer, so a wrong enable shows as wrong data, counts or pointers at the
ports. Three enables need a word:

* A parity counter's gate opens on an error in either nibble of its lane, and the
  counter then adds one, or two when both nibbles failed. An increment of zero
  would hide a wrong enable. The counters and ``overflow_count`` still saturate,
  so an enabled counter at 65,535 keeps its value. ``framing_count`` adds one.
* ``written_pointer`` follows ``write_pointer`` one cycle late. ``write_pointer``
  moves exactly when a write is issued, which sets ``request_write`` of one bank
  in the next cycle, so that register opens the gate, and in every other cycle the
  two pointers are already equal.
* A macro reads its address only with ``A_MEN``, so each bank's address register
  loads only in a cycle that registers a request to that bank. Between requests
  it keeps the last address where release 1.2 loaded a don't-care value, so an
  enable that is stuck at 1 cannot be seen at the ports.

The counters and the pointers of the event FIFO and the elastic buffer keep their
asynchronous reset, which acts while their gate is closed. ``out_data`` and the request addresses have no
reset, as before.

A register behind a gate is clocked about 0.4 ns later at slow, and its gate's
enable must meet setup at a clock pin that is earlier than the registers'. No new
gate is therefore on the merge and grant stage, the SRAM read path or the DDR
capture. Traced through port 0 of the synthesized netlist, the enables start only
at registers of the parity check, of the event FIFO's scheduler and request
registers, and of the elastic buffer's read side with its write pointer
synchronizer. The gated registers reach only those units, the event FIFO's write
data registers, the counter snapshot of the configuration ring, the read pointer
synchronizers in the port clock and the macros' address pins. None reaches the
merger, the prefetch queues, the bank data registers or the capture flops.

The request addresses are the cycle 1 registers of the four-cycle read and drive
the macros' address pins, as the gated write data registers already drive their
data pins. That path is not the tight one, and the later launch adds to the hold
margin at pins that the flow pads with delay cells. The timing of the enables and
of the address pins was estimated with OpenSTA on the synthesized netlist at slow,
with ideal clocks and no wires, so the gated branches' delay still comes off
these figures in the layout:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack (ns)
     - Worst start
   * - enable of a bank address gate
     - 6.12
     - ``read_pointer``
   * - enable of the elastic buffer's read gate
     - 6.35
     - ``write_code`` synchronizer
   * - enable of the elastic buffer's output gate (release 1.2)
     - 6.38
     - ``write_code`` synchronizer
   * - macro address pins
     - 8.46
     - ``request_address0``

In run 012 the macro input with the least hold margin had 5.3 ns of setup slack
after its padding.

A gate adds no flop, so the flops per clock domain and the scan chains stay as
they were, and every gate's test enable is on ``scan_en``. Synthesis before and
after the change, with logic cells counted as by sign-off:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Flops
     - ``clk`` flops (ungated)
     - Flops per port domain
     - ``cfg_clk`` flops
     - Clock gates (on ``clk``)
   * - pair slots
     - 22,628
     - 9,244
     - 3,066 (1,238)
     - 1,431
     - 454
     - 174 (45)
   * - clock gating
     - 22,307
     - 9,244
     - 3,066 (350)
     - 1,431
     - 454
     - 226 (97)

The netlist has 52 more gates and 321 fewer logic cells, among them 128 fewer
sg13g2_mux2_1, as the hold multiplexers are gone. All twelve testbench runs give
the same output as before the change, and the elastic buffer, event FIFO and
merger unit benches and the four-state simulations of the RTL and of the
synthesized netlist pass. The timing and power of the gates are not
measured until the release 2.0 layout is built.

Clock trees
~~~~~~~~~~~

Release 1.2's tree stage asked the tree builder for buf_16 roots and buf_4 and buf_8
elsewhere, with trunks buffered every 100 um, and padded early branches afterwards.
The breakdown of the baseline (run 018) puts 8.18 mW in the ungated ``clk`` tree:
3.69 mW in 220 root and trunk buffers, 2.11 mW in 220 buf_4 leaves, 1.14 mW in 57
buf_16 that the builder chained on the SRAMs' own branches, 0.75 mW in 125
balancing buffers and 0.39 mW in 182 dummy loads. Each port's ungated tree has 32
buf_16 leaves for its 119 flops and 32 gates.

The tree stage (``flow/scripts/cts.tcl`` with the procedures of
``flow/scripts/clock_balance.tcl``) now works as follows.

#. Each clock gate is placed at the centre of its sinks before the tree is built,
   so that the ungated tree ends at the gates and each gated subtree is short. With
   the gating above, 97 gates drive ``clk`` registers and the ungated tree serves
   350 flops.
#. The builder gets buf_4 for the tree and buf_8 for roots, clusters of at most
   eight sinks within 50 um, trunk buffers every 250 um and no dummy loads. The
   clock wire has 2.5 ohm and 0.145 fF per micron (the platform's clock RC). Driven
   by a buf_4 at the slow corner, 250 um of it and the next buffer's input stay
   within 0.2 ns of slew. At 400 um the builder left roots with 16 and 32 loads
   (trial record in run 019). A clock net that the builder leaves over the fanout
   limit of 8 is split by buffers over groups of eight loads.
#. The chains of delay buffers that the builder puts on each SRAM's own branch are
   taken out, so that the SRAMs clock ahead of the registers that read and write
   them. That helps the SRAM read path and the hold of the SRAM inputs, whose
   setup has several nanoseconds to spare.
#. Each leaf buffer is sized down to the smallest of buf_2, buf_4 and buf_8 that
   keeps the slew at its sinks within 0.2 ns at slow, which keeps the register
   clock pins well inside 150 ps at typical. Trunk buffers keep their size, since
   a smaller trunk buffer adds its delay to a whole branch (at buf_4 roots the
   latest ``clk`` sink came 0.8 ns later).
#. Early branches of ``clk`` and ``cfg_clk`` are delayed by buf_2 cells at the
   highest point of the tree where a whole branch is early, towards the latest
   tenth of the sinks, in steps of 0.2 ns. The SRAMs are left out of this.
#. Each bank's data registers are held to clock no earlier than its SRAM at slow,
   by buf_2 cells at the input of their gate, since the SRAM read path is the
   tightest of the block.
#. ``clk``'s mean latency to its registers and SRAMs is brought to release 1.2's at
   the root, which every internal path shares, by a buf_8 and delay cells ahead of
   it. At this stage, with placement parasitics, release 1.2's tree reads 2.684 ns
   at slow and 1.241 ns at fast, against 2.619 and 1.101 ns once routed and
   extracted, so those are the stage's targets. ``make check-clock-latency`` holds
   the final layout to within 0.1 ns of 2.619 and 1.101 ns. Release 2.0's ``make
   signoff`` ran it. From release 3.0 on it is run only for comparisons, and ``make
   signoff`` runs ``make check-sram-clock``, which holds the bank data registers'
   clock against the SRAMs' at slow.

The port clocks and ``cfg_clk`` get the same builder settings and leaf sizing.
Their trees are not padded, as in release 1.2, and ``cfg_clk`` is balanced with
``clk``'s procedure.

Release 3.0
-----------

Release 3.0 is release 2.0's design in the next tracker chip's slot for the block,
1,880 x 1,175 um (2,209,000 um2, 1.6:1, long side south), 21.6% less than release
2.0's die. The RTL, the function, ``EB_DEPTH`` = 32, the clocks, modes,
constraints and scan structure, the pin order files, the pin sides and layers
and the supply pin scheme are release 2.0's. The floorplan, power grid,
placement, clock trees, routing and fill are new. The block is a derivative, not a
drop-in for release 2.0, which keeps its own views and is rebuilt from its commit.

Size in the slot
~~~~~~~~~~~~~~~~

The core keeps release 1.0's west and south margins and is a whole number of sites
(0.48 um) and rows (3.78 um). The slot gives 3,832.67 sites by 298.85 rows at those
margins, so the core is 3,832 sites by 298 rows and the east and north margins,
which hold the ring, are a little wider.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.0
   * - die
     - 1,880.00 x 1,175.00 um, 2,209,000 um2
     - 2,123.04 x 1,326.78 um, 2,816,807 um2
   * - core
     - 1,839.36 x 1,126.44 um, 2,071,929 um2, 3,832 sites by 298 rows
     - 2,082.72 x 1,281.42 um, 2,668,839 um2
   * - margins west, south, east, north
     - 20.16, 22.68, 20.48, 25.88 um
     - 20.16, 22.68, 20.16, 22.68 um
   * - utilization at the floorplan
     - 68.24% (776,059 um2 of cells with scan flops, 637,759 um2 of macros)
     - 52.98%

The slot replaces the rule that sized the outline from 53% starting utilization,
for this derivative only. That rule set release 1.0's outline at RTL freeze and
releases 1.0 to 2.0 keep it. In the slot the same netlist fills 68% of the core,
and no accepted ``EB_DEPTH`` would bring it near 53% (depth 16 gives about 57%).
Each run record of release 3.0 gives the utilization that it measures.

Floorplan in the slot
~~~~~~~~~~~~~~~~~~~~~

Release 2.0's arrangement still fits, with less room on every side:

* the upper row (ports 1 and 2), two bank pairs of 853.44 um with a 20.16 um gap,
  is 1,727.04 um wide and leaves 112.32 um of the core's width, 56.16 um on each
  side;
* the lower row, port 0's pair flush west and port 3's flush east, leaves a centre
  gap of 132.48 um, 112.48 um between the halos;
* with the 130 um channel the lower row's pin edge lies at y = 636.44 um, 614 um
  above the core's south edge and 54.5% of the core height.

The centre gap is below 150 um, so the arrangement was kept only after a trial
global route showed the nets of ports 1 and 2 crossing the gap and the channel
without overflow (run 022). The trial, with release 2.0's netlist and tree stage,
gave the following at global route, beside release 2.0's release build (run 020):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slot, trial 1
     - Release 2.0
   * - overflow, any layer
     - 0
     - 0
   * - centre gap, Metal2 to TopMetal1 usage, mean and highest gcell
     - 48%, 74%
     - 46%, 61%
   * - channel, mean and highest gcell
     - 61%, 87%
     - 53%, 85%
   * - south band, mean and highest gcell
     - 61%, 93%
     - 57%, 94%
   * - cell density, south band and channel
     - 64.6%, 61.5%
     - 48.2%, 41.1%
   * - half-perimeter of the bank nets, ports 0 to 3
     - 9.6, 22.3, 20.9, 10.0 mm
     - 14.3, 22.0, 21.2, 16.6 mm
   * - setup at slow after placement, ``func`` and ``shift``
     - +0.846 ns, +1.470 ns
     - not measured at placement
   * - setup at slow at global route, after repair
     - +1.298 ns
     - +1.296 ns

The placer spreads the cells of ports 1 and 2 into the channel, so the south band
reaches 65% and not the 70% that it would hold with every cell, and no band
overflows. The shorter die brings the lower banks nearer their pins, which
shortens the bank nets of ports 0 and 3 by a third. Nothing in the trial argued
for a narrower channel or for moving the lower pairs, since each would trade the
channel's margin for the south band's, and both are below 90% on average.
Release 2.0's arrangement is therefore kept: every bank in R0 with its pins south,
the 10 um halos and the soft blockage over the centre gap. The congestion picture
of the kept floorplan is in run 022.

The pins keep their order files, sides and layers. Each lower-row port's group is
centred under its bank pair, and the other south groups (ports 1 and 2, the hit
bus, ``clk`` and ``rst_n``, and the output bus) form one cluster centred on the
south edge, below the centre gap through which ports 1 and 2 reach the channel.
The west groups are centred on the band below the lower row. The integration
notes give every pin's position.

Power grid in the slot
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 2.0's scheme: Metal1 rails, Metal5 straps at a 12 um pitch
over the banks' Metal4 supply pins, TopMetal1 straps that are the block's supply
pins and a ring on Metal5 and TopMetal1, with nothing on TopMetal2. The TopMetal1
pitch is set again for the slot. Release 2.0's grid at a 75.6 um pitch dropped
0.07% (0.8 mV) in sign-off, against the 3% limit. The drop along the Metal1 rails
between straps grows with the square of the pitch, so the IR limit alone would
allow several hundred microns. The routing demand is what changed: the south band
is a third denser, and every TopMetal1 strap takes a via stack through Metal2 to
Metal5 at each rail it crosses. At twice the pitch, 151.2 um, half of those stacks
go, and the trial global route found 1.6% more capacity and 26.9% against 27.3%
usage before repair (run 022, trial 2). The project's estimate of the static drop
(``make ir-estimate``, the tool's default activity, which is higher than the
workload's) rose from 0.18% to 0.28%. Every bank still has at least two straps of
each net across it, where its Metal5 straps join TopMetal1. The pitch is 151.2 um.
At this pitch the grid generator also draws one short VDD strap on TopMetal1 in the
lower row's centre gap, at x = 911.18 um from y = 623.07 to 843.57 um, between the
Metal5 grids of the banks on either side. It is part of the grid, and the floorplan
reference lists it beside the regular straps.

Clock trees in the slot
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's tree stage is kept with three changes. ``clk``'s latency is no longer
made up at the root to release 1.2's, since the chip is new, so the root's delay
cells go and the clock report, the timing models and the integration notes give
the derivative's own latency. Sign-off's clock-pin slew limit, 150 ps at typical,
is held with a margin to 135 ps, since release 2.0 reached 145 ps. Its worst
pin hung on a balancing buf_2 that drove a spread group of sinks, which the leaf
sizing had not seen, because the balancing buffers come after it. The leaves are
therefore sized to 0.16 ns of slew at slow in place of 0.2 ns, and after the
balancing every clock buffer whose sinks see more than 0.16 ns at slow, the
balancing buffers included, is raised a size at a time. The constraints set no
clock-path transition limit, so the limit is sign-off's at typical, and the run
record gives the clock-pin slew at slow and fast beside it. The SRAM clock stays
ahead of the bank data registers at slow (``make check-sram-clock``).

Fill in the slot
~~~~~~~~~~~~~~~~

The cells and banks keep their Activ and metal in the slot, and the 0.61 mm2 that
the die loses was filled area in release 2.0 (run 021 splits release 2.0's density
by cells, banks, fill and routing). Activ takes care of itself: the filler cells
carry Activ, and the Activ fill where no cell lies brings the slot to 37.3%. The
metal layers did not. With release 2.0's fill settings the first build of the slot
came to 29.9% on Metal2, 31.4% on Metal3, 33.8% on Metal4 and 33.2% on Metal5,
under the kit's 35% global minimum. The banks take 28.9% of the slot against 22.6%
of release 2.0's die and carry no fill on Metal1 to Metal4, and the routing
between the cells is a third denser, so the free area breaks into short strips
that fill shapes of 5, 2 and 1 um at 0.6 um spacing cover poorly.

The fill therefore takes the kit's smallest spacing on Metal1 to Metal3, 0.42 um
to drawn metal and to other fill, and shapes from 1 to 5 um in eight steps (1.0,
1.3, 1.6, 2.0, 2.5, 3, 4 and 5 um on each side), so that a strip of any width
takes a shape close to its own. Metal4 and Metal5 keep their three shapes and
come closer to drawn metal (0.8 and 1.2 um) and to other fill (0.5 and 0.6 um),
enough for a point of margin without pushing Metal5, which is open over the
banks, towards its 60% maximum. ``flow/density_fill.json`` holds the settings, and
``make density`` fails where a layer with fill is less than one point above its
global minimum (35% on Activ and Metal1 to Metal5, 25% on TopMetal1) or any 800 um
window lies outside the kit's limits. The densities of the release build are in
its run record. The fill lies closer to the signal wires than in release 2.0, so
it adds more capacitance, which only the project's grounded-fill extraction
(``make fill-timing``) sees. The ECO stage therefore holds setup to 0.9 ns on the
extraction without fill, where it held 0.05 ns before.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells. A logic fix found after the base
masks are made can then be made by changing metal and via masks only, where
release 3.0 would need a new base set. The RTL, the function, the constraints,
the scan chains, the outline, the pins, the banks, the power grid and the fill
rules are release 3.0's, and release 3.1 replaces release 3.0 at the chip top:
its abstract equals release 3.0's below the first line, and ``clk``'s mean
latency stays within 0.1 ns of release 3.0's at slow and at fast. The spare
cells are added by the flow after synthesis. They are not logic of the design,
so the size figure, the synthesized netlist and the floorplan check's
utilization record leave them out, and the floorplan check gives their share of
the core apart.

Spare groups
~~~~~~~~~~~~

Each group holds fourteen cells for the common small fixes of this design (an
enable, a decode, a select, a parity term, a state bit), three antenna diodes and
four tie cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - sg13g2_inv_2
     - 2
     - a polarity change, or the inverter of an AND or OR built from the NAND and
       NOR
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - an enable or a two-input decode, and with the inverters any two-input
       function
   * - sg13g2_a21oi_2, sg13g2_o21ai_1
     - 1 each
     - a qualified enable or a set and clear term in one cell
   * - sg13g2_mux2_2
     - 1
     - a select or a bypass, the form of most of the design's datapath choices
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
     - a parity term or a bit compare, as in the parity and framing logic
   * - sg13g2_buf_4
     - 1
     - drive for a net that a fix lengthens or loads
   * - sg13g2_sdfrbpq_1
     - 2
     - a state bit, the design's own scan flop with its reset; two so that one
       group holds a two-stage synchronizer
   * - sg13g2_antennanp
     - 3
     - antenna repair of the nets that a fix reroutes, unconnected until then
   * - sg13g2_tielo
     - 4
     - the group's inputs held low

The cells stand side by side in one row in that order, each tie cell ahead of
the cells whose inputs it holds, 84.0 um of row and 317.52 um2 a group. Every
gate input and the flops' D and SCD pins are tied low through the group's own
tie cells, since a floating input is unknown in simulation and draws current in
silicon. The kit's fanout limit of 8 holds on tie nets too, so the 28 inputs go
on four nets of 8, 8, 8 and 4 pins (``spare_gNN_low0`` to ``low3``), and the
fourth takes the flops' CLK pins as well once they leave the tree, which makes 6.
Gate outputs and flop outputs are left open. The gates, diodes and ties are
``dont_touch``, so that no repair removes or resizes them and no buffer goes on a
tie net. The spare flops are not, because that would keep the tree builder off
them.

A metal-only fix cannot add a diode, so each group carries three. The flow's own
antenna repair adds sg13g2_antennanp cells, which a fix in metal cannot do. A spare
input of 0.23 to 0.48 um2 of gate takes about 230 to 480 um of 0.2 um Metal2 or
Metal3 under the ratio of 200, and a fix that runs longer than that changes layer
near the gate or joins one of the group's diodes to the gate net.

Reserved places
~~~~~~~~~~~~~~~

A spare flop can only be used in metal if its clock, reset and scan enable reach
it without a new buffer, and the kit's fanout limit of 8 binds each of those
nets. The base layout reserves the places:

* Each spare flop is connected, when it is created, to the root of the clock
  that most flops within 120 um of its group use, so that the tree builder takes
  it as a sink of a leaf beside its group. At the start of the global route
  stage its CLK moves to the group's tie net, so that the leaf keeps a free place
  and the flop draws no clock power. The flop records the leaf's driver in the
  database (property ``spare_leaf``), and ``make check-spare-leaves`` gives each
  leaf with its remaining sinks. Where the ungated tree has no other sink within
  a cluster's diameter of a group, which is common near gated logic, the builder
  gives the spare flops a leaf of their own, and that leaf drives no sink in the
  base layout (17 of the 55 leaves in run 026, 34 uW in all).
* RESET_B is on the domain's reset: ``core_rst_n`` for ``clk``, and for a port
  clock, whose registers take their reset synchronously, the output of the port's
  reset synchronizer and test bypass (``g_port[n].u_port.port_reset_n``). SCE is
  on ``scan_en``. Both are static in functional mode, so they cost no power, and
  the flow buffers both nets with the spare pins on them.
* The spare flops stay off the scan chains, so the chains keep release 3.0's
  lengths. The chain check lists them by name with that reason. A state bit that a
  fix adds is therefore not scanned.

Grid
~~~~

The groups lie on a grid over the standard-cell area, so that no site is more
than 120 um from a group's centre. A point in a grid cell of pitches px and py is
at most half the diagonal from the cell's centre, so py may be at most
2 x sqrt(120^2 - (px/2)^2):

* ten columns at a tenth of the core width, px = 183.94 um, centred in each tenth,
  which allows py up to 154.2 um;
* rows in the south band below the lower row's halo, 603.76 um tall, whose number
  is the band height over 154 um rounded up: four rows at 150.94 um, 119.0 um from
  a grid cell's corner to its centre;
* one row along the middle of the channel, 110 um between the halos, one group in
  the lower row's centre gap (112.48 um wide between the halos) and one group in
  each strip beside the upper row (46.16 um wide between the core edge and the
  halo), folded over two rows, since the strip is narrower than a group.

That gives 53 groups, 1,113 cells and 16,829 um2, about 0.8 points of the core's
utilization and about 1.1 points in the south band. A grid point takes the free
row sites nearest to it, since the floorplan cuts the rows round the banks and
their halos. The floorplan reference records where each group lies, and the
floorplan check gives the largest distance from a site to a group's centre.

In the flow
~~~~~~~~~~~

``flow/scripts/spares.tcl`` creates the groups at the end of the global placement
stage, before the repair and legalization stages, finds the free row sites by
query, connects the ties, clocks, resets and scan enables, and sets every spare
cell FIXED. It also connects each spare cell's supply pins, since
``global_connect`` passes over ``dont_touch`` cells. The logic is legalized round the groups, and ``make ci``'s flow, which
ends at placement, already holds them. The scan stitch stage leaves the spare
flops out, and the global route stage moves their clocks to the ties.

A fix made in metal uses the group nearest to the changed logic. It opens the
spare's inputs from their tie net by removing the connection to each reused pin,
routes the new inputs and the output, and, for a state bit, joins the flop's CLK
to the leaf named by ``spare_leaf``, its D to the new logic and Q to its load. It
repairs antennas only with layer changes and the group's diodes, and is judged
under sign-off's ``[frozen]`` table with the base layers kept.

Fill and the base layers
~~~~~~~~~~~~~~~~~~~~~~~~

The base layers must come out the same after a metal-only change, so the Activ
and GatPoly fill come from base-layer shapes only:

.. list-table::
   :header-rows: 1

   * - Fill
     - Drawn by
     - From
   * - filler cells (their Activ, GatPoly and wells)
     - the fill stage, ``filler_placement``, before detailed routing
     - the placed cells and the rows
   * - Activ fill
     - ``scripts/fill_activ.py`` in the GDS
     - the cell outlines, the banks and the die outline
   * - Metal1 to TopMetal1 fill
     - the final stage, ``density_fill`` with ``flow/density_fill.json``
     - the drawn metal of each layer

A change in metal redraws the metal fill and leaves the base fill as it was.
``make check-base-layers`` shows this on the final layout: it redraws the metal
fill, streams the layout again and compares the base layers and their fill by
XOR.

Power grid
~~~~~~~~~~

The grid is release 3.0's. The grid generator trims each Metal5 strap over a bank
back to its outermost via. One VDD strap on each bank, 42 um above the bank's
origin, lies in the gap between the bank's VDD! and VDDARRAY! pins, so it meets
only the central VDD! pins and the TopMetal1 straps and is 304.60 um long, where
the other VDD straps are 408.12 um and the VSS straps 396.88 um. The cut ends
would carry no current, since no pin or via lies under them, so the cut is kept,
and the floorplan reference holds every bank's Metal5 straps to their lengths.

ECO 2 (release 3.2)
-------------------

Release 3.2 is release 3.1 with one change of function, made on release 3.1's
final database with its spare cells, so that only metal and via masks change. The
next chip's serializer has a ten-word input buffer and sends each credit from a
register at its own end of the channel, with no time left for logic behind the
block's pin. The block therefore counts 10 credits and captures ``out_credit`` in
a register r before the count sees it (Palila-RDM interface, Credit count).

Credit arithmetic
~~~~~~~~~~~~~~~~~

A credit returned in cycle t is in r in cycle t + 1, is spent in cycle t + 2 at
the earliest, and its word is on the bus in cycle t + 3. With a return delay of d
cycles each credit serves one word every d + 3 cycles, so one word per cycle
needs d + 3 <= C. With 10 credits d may be at most 7, which is the new
serializer's contract. Release 3.1's 8 credits with the register would allow a
delay of 5 only, and 10 credits with a delay of 8 leave one idle cycle in every
11. The credit-link model shows both limits (``make eco-model``). The grant loop
reads only C > 0 and is not changed, so merge capacity stays one word per core
cycle.

The ECO's form
~~~~~~~~~~~~~~

Release 3.1's RTL, bench, reference model, constraints and flow scripts stay as
they are, and ``make`` still rebuilds its database exactly. The change lives in
``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``, ``bench.patch``, ``model.patch``, ``credit_link.patch``,
       ``unit.patch``
     - the merger change, and the bench, reference model, credit-link model and
       merger unit bench for it, which ``make eco-src`` applies to a copy in
       ``build/eco2/src``
   * - ``design.json``
     - the design description of the patched copy, read by sign-off
   * - ``eco2.mk``, ``checks.mk``, ``views.mk``
     - the ECO's targets, included by the Makefile
   * - ``arrival.tcl``
     - the arrival report that chose the register's group and leaf
   * - ``edit.tcl``
     - the edit list, which ``reconnect.tcl`` applies
   * - ``route.py``, ``splice.py``, ``final.tcl``
     - the scratch route, the splice of its wiring, and the fill, extraction and
       netlist of the final step

The patched RTL is synthesised alone with release 3.1's settings (``make
eco-synth``). That netlist is the reference for equivalence and for the new
cone's function, and is not laid out.

Register and leaf
~~~~~~~~~~~~~~~~~

The register must be on the ungated ``clk`` tree, because a leaf behind a clock
gate would drop credits while the gate is closed. Hold binds on both sides of it
at fast. ``make eco-arrival`` reports, on release 3.1's final database and
extraction with the fast corner alone, the earliest arrival at every node of the
``out_credit`` path and, for each spare flop within 300 um of the credit logic,
the leaf that it left, the clock at that leaf and the leaf's path from ``clk``:

.. list-table::
   :header-rows: 1

   * - Node or leaf
     - Earliest arrival, fast (ns)
   * - ``input8830/X`` (the pin's buffer, at the south edge)
     - 1.007 (fall)
   * - ``_26441_/B1``, ``_26432_/A`` (the count's readers, 820 um north)
     - 1.039 (fall)
   * - the four count registers' D pins
     - 1.20 to 1.28, hold slack +0.249 to +0.291
   * - clock at the count registers
     - 0.951 to 0.962
   * - leaf ``clkbuf_leaf_32_clk_regs`` of group 43 (70 um from the logic, no sink)
     - 0.904
   * - leaf ``clkbuf_leaf_23_clk_regs`` of group 44 (122 um, 6 sinks)
     - 0.950

Every candidate leaf hangs from ``clk`` through buffers of the register tree
alone. The input path needs no added delay: release 3.1 drives ``out_credit``
820 um north from a sg13g2_buf_1 at the pin, and its far end is reached about
0.1 ns after the clock at the leaves, so a register at the far end takes the
existing wire as its hold delay and the count sees r's clock-to-output in place
of the pin. The register is therefore ``spare_g43_flop1``, the nearest spare
flop, on the empty leaf that it left, with D on the pin's buffer net and no
buffer between.

Edit list
~~~~~~~~~

``eco/edit.tcl`` reconnects ten cells, five of them spare cells of group 43, on
15 nets, five of them new. No cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - credit register r: CLK from its tie to ``clknet_leaf_32_clk_regs``, D on
       ``net8830``, Q on ``eco_credit_return``; RESET_B stays on the core reset
       and SCE on ``scan_en``
     - ``spare_g43_flop1``
   * - the count's two readers of ``out_credit`` read r
     - ``_26432_`` (inverter), ``_26441_`` (o21ai, input B1)
   * - ``credit_count[1]`` resets to 1: its flop holds the inverse, with an
       inverter before D and one after Q, which drives the bit's functional loads
     - ``spare_g43_inv0``, ``spare_g43_inv1``
   * - ceiling 10 in place of 8: ``_26441_`` gates the increment with the inverse
       of ``count[3]`` or A2, and A2 changes from ``count[2] | count[1] |
       count[0]`` (count != 8) to ``count[2] | count[0] | !count[1]`` (count != 10)
     - ``spare_g43_nor0``, ``spare_g43_nand0``
   * - the scan path behind ``credit_count[1]`` keeps the stored bit
     - ``hold13639``
   * - r joins ``clk`` chain 4 between
       ``g_port[1].u_port.u_prefetch_queue.g_slot[2].entry[17]`` and
       ``g_port[1].u_port.u_prefetch_queue.out_data[5]``, the pair beside group 43
       whose link it lengthens least (3.5 um)
     - ``spare_g43_flop1`` (SCD), ``out_data[5]`` (SCD)

Count bits 0, 2 and 3 and the rest of the cone are release 3.1's cells. Bit 3
already resets to 1 in release 3.1 and is held inverted by its flop, as synthesis
maps every register that resets to 1. Chain 4 grows from 1,022 to 1,023 flops,
and the ECO's chain list is ``build/eco2/pnr/7_final_chains.txt``, which the
views carry as ``palila_rdm_scan_chains.txt``.

Routing
~~~~~~~

The detailed router rips up and reroutes neighbours and clock trunks on a routed
database, whatever their wire type, so the edit nets are routed alone:

#. ``reconnect``: release 3.1's Metal1 to Metal4 fill is removed, the edit list is
   applied and the wiring of the 15 edit nets is taken off; the database and its
   DEF are written.
#. ``route``: a scratch database is read from that DEF, every other net's wiring
   becomes special wiring of its net (segments and vias from the database, the
   router's patches from the DEF), and global and detailed routing run on Metal1
   to Metal4 for the edit nets alone.
#. ``splice``: the edit nets' wiring is read from the scratch DEF and written into
   the edit database by the wire encoder. Every other net keeps its wiring as
   signed off.
#. ``final``: the antenna check, the Metal1 to Metal4 fill drawn again with
   ``flow/density_fill.json``'s rules for those layers, extraction at the three
   corners, and the GDS with its Activ fill from the base layers.

Antennas would be repaired only by layer changes and group 43's diodes. The check
found none on the routed edit nets, so the diodes stay unconnected.

Masks
~~~~~

Only Metal1 to Metal4 and Via1 to Via3 can change, with their fill. Sign-off's
``[frozen]`` table holds the base layers and Metal5, Via4, TopVia1 and TopMetal1
to release 3.1's, and ``make eco-mask-list`` lists every GDS layer that differs
from release 3.1's GDS with its changed area, as the mask list for the order.

Release 3.3
-----------

Release 3.3 is release 3.2's function with three repairs, in a new layout built by
the flow of release 3.1 from the same outline, pins, floorplan, power grid and
spare groups. ECO 2's change (10 credits and the credit register) is now in the
sources, and ``eco/`` keeps ECO 2's patches and scripts, which run at commit
b7ea1c7 and are not part of the build. The testbench and the reference model stay
release 3.1's files, and ``make src`` applies ``tb/palila_rdm_tb.patch`` and
``model/palila_rdm_model.patch`` to copies in ``build/src``, which ``design.json``
and sign-off read.

.. list-table::
   :header-rows: 1

   * - Repair
     - Module
     - Logic
   * - a word in progress is dropped, uncounted, in the first pair read from a new
       frame source (interface, Framing)
     - ``link_deserializer``
     - ``spare_framed``, the frame source of the cycle before, and a pair count
       taken as 0 in the cycle in which the source differs from it
   * - a core reset drops an acknowledgement that the ring has already sampled,
       and the request stays open (interface, Counter snapshot)
     - ``config_ring``
     - ``u_snapshot_ack_reset``, a ``reset_sync`` in ``cfg_clk`` fed by the core
       reset, clears ``u_snapshot_ack_sync`` together with the ring reset
   * - the transfer loop runs through a port reset, so an update written while the
       port is held reaches the copy before the release (interface, Configuration
       transfer)
     - ``config_ring``
     - ``ack`` has no port reset. ``copy_current`` is set by a load while
       ``ring_run_seen`` (the ring reset synchronized into ``pN_clk``) is 1 and
       cleared while it is 0, and the loaded flag rises at the first edge out of
       the port reset when it is set

The repairs add 18 flops: four in each port domain (``spare_framed``, the two
stages of ``u_ring_run_sync`` and ``copy_current``) and the two stages of
``u_snapshot_ack_reset`` in ``cfg_clk``, besides ECO 2's credit register in
``clk``. A metal edit on release 3.2 would have needed spare flops on leaves of
five clocks and on five chains, with about 30 gates across the four port slices
and the ring, so the release is a new layout instead. Its masks all change. The
ring reset reaches the port domains only through ``u_ring_run_sync``, and the
core reset reaches the ring domain only through ``u_snapshot_ack_reset``, as the
rule on resets from another domain asks.

The tree stage takes the tree builder's latency padding of ``clk`` out and leaves
its balancing to the project's step (``remove_latency_padding`` in
``flow/scripts/clock_balance.tcl``). The builder balances the gated subtrees and
the ungated tree against each other by whole delay buffers on its own estimate,
and in release 3.3's first layout it padded the ungated root with 11 buffers where
release 3.1's got 7, which made the ungated sinks the latest of the clock and put
``clk``'s mean latency 0.186 ns later than release 3.0's at slow. With the padding
taken out, release 3.3's latency is within 0.02 ns of release 3.0's at slow and
fast, the clock trees take 4.11 mW, and ``clk`` spreads over 0.40 ns at slow (run
030). The port clocks and ``cfg_clk`` keep the builder's padding.

Release 3.4
-----------

Release 3.4 is release 3.3's sources in a new layout by release 3.3's flow and
floorplan, with an antenna diode beside each SRAM input and beside each gate that
an SRAM output drives.

The kit's antenna rule is judged on the GDS, where a net's metal is summed up the
layers against the gates it reaches, the SRAMs' own metal and gates among them.
OpenROAD's ``check_antennas`` and ``repair_antennas`` see an SRAM only through its
abstract, and sign-off's ``antenna`` check passes release 3.3. The kit's deck
counts any diffusion on a net as protection from Metal1 up, so a net that reaches
its driver only through a higher layer passes it too. ``make check-antenna`` runs
the kit's deck on the final GDS with a diffusion counting only from the layer
that joins it to the gate (``scripts/check_antenna_strict.sh``); a ratio above the
limit of 200 stands up to 220, and above that the check fails. On release 3.3's
layout it fails on two SRAM address inputs, at 242.7 and 230.5 from Metal3, where
the SRAM's gates collect the route's Metal3 before the driver joins (run 033).

``flow/scripts/macro_diodes.tcl`` places the diodes and checks them:

* At detailed placement (``3_3_dpl``) an ``sg13g2_antennanp`` goes under each SRAM
  input, below the macro's halo, and at each gate on an SRAM output, while the
  rows beside the SRAMs' pins still have room; the tree and the repairs place
  around them. An input tied by a tie cell within reach gets none, since the tie
  cell's drain is a diffusion beside it. The SRAMs' clock pins get none, since
  the tree builder crashed on diodes on ``clk``; the strict deck judges those
  nets as it judges the rest.
* The repairs of the tree stage and of global route put delay cells in front of
  SRAM inputs and buffers behind SRAM outputs, which leaves a diode on a net
  without SRAM pins. At global route, and again after the ECO stage's delay
  cells, those diodes move to the new nets of the pins beside them, nearest pairs
  first, without moving a cell; a pin still without one gets a new diode.
* At those stages and at ``6_final`` the flow stops where an SRAM input or a gate
  on an SRAM output has no diode (a tied input: no tie cell or diode) within 60
  um. An SRAM input's gate is 0.2 um2 by its LEF, so each micron of minimum-width
  Metal2 or Metal3 adds about 1 to its ratio, and the SRAM's own metal takes up to
  82 of the 200: a route to a diode within 60 um, at up to one and a half times
  that length, stays under the limit before the diode joins.

Release 3.4 has 352 diodes at SRAM inputs and 256 at gates on SRAM outputs from
placement, 10 more at gates on SRAM outputs from global route and the ECO stage,
and the flow's own antenna repair besides. The strict deck finds no gate above
220 on its GDS; one net of a repair buffer, not an SRAM's, stands at 200.6 (run
033). The floorplan, power grid, pins and spare groups are release 3.3's.
