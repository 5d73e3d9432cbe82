Palila-RDM verification
=======================

The top-level testbench (``tb/palila_rdm_tb.sv``) and its reference model
(``model/palila_rdm_model.sv``) were written from the interface document
(Palila-RDM interface) and see only the block's ports. The sign-off command runs
every bench run on the RTL, on the synthesized netlist and on the final netlist,
and measures coverage and mutants with them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - every source saturated (figures ``sustained_mwps``, ``lost_words``,
       ``merge_bubbles``), ``hit_valid`` held high, credit stalls of about 2,000
       cycles released at six cycles per credit with every port and with port 0
       alone, the hit bus alone
   * - ``lanes``
     - single set bits at event bits 0, 7, 24 and 31 on every port, parity errors
       on every lane, every lane remap with its lane dead and copied to the spare
   * - ``framing``
     - frame strobes in pairs 1 to 3, a link that never completes a word, port
       enable during a credit stall with words queued, and from a core reset
       exactly 65,536 framing errors on every port, one more than the counter holds
   * - ``overflow``
     - FIFO overflow on every port at differing pointer positions
   * - ``ring``
     - every ring field both ways, updates one ``cfg_clk`` cycle apart, capture
       and update together, a ring reset after an even number of updates, the
       snapshot status (capture right after an update, 8 cycles after, repeated,
       across a core reset), resets with a non-default configuration
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle after it,
       each port reset alone with the next word's first pair at the second, third
       and fourth ``pN_clk`` edge, a core reset with credits outstanding, port
       resets with dead lanes remapped and a port disabled, the ring and every
       port reset together with lane maps that the ring reset takes away (ports
       released 600 ns before the ring), a phase in test mode with a shift and an
       update on the first two ``cfg_clk`` edges after the ring reset and the core
       and every port reset together while the ring runs
   * - ``reset_random`` (seeds 1 to 4)
     - every reset at its minimum length of 400 ns, alone and together, at
       random moments of random traffic, with clock periods within 0.5%
   * - ``sweep_link``
     - port and core resets swept across consecutive core cycles of a word's
       transfer through the elastic buffer, resets with words in the FIFO, the
       elastic buffer filled to 32 words with ``clk`` stopped at eight pointer
       positions, each followed by a word that ends 100 ns after ``clk`` runs again
   * - ``sweep_ring``
     - resets swept across the ``cfg_clk`` cycles of a configuration transfer and
       a counter snapshot
   * - ``saturate`` (extra bench)
     - every counter of every port driven to 65,535 and held there

In every run a port reset that ends while the core and the ring have been out of
reset for 1 us must let through every word from the fourth ``pN_clk`` edge on, and
after a port reset that overlapped a ring reset the bench accepts only settings
that the shadow held after the ring reset (Palila-RDM interface, sections
Configuration transfer and Resets).

The extra bench counts for coverage and mutants but is not repeated on netlists,
because it simulates 7.2 ms. It is also left out at a release. Only the parity
and overflow counters at their limit rest on it now.

Unit benches in ``tests/unit`` check the event FIFO and prefetch queue (streaming,
write waits, overflow, the four-cycle read), the merger (credits, round robin,
cap), the elastic buffer at every depth from 16 to 32 (pointer sequence, fill
level for every pointer pair, a fill to exactly ``EB_DEPTH`` with ``clk``
stopped) and the configuration ring's transfer and snapshot loops. ``make ci``
runs them all through ``make unit``, which fails when any bench fails or none is
found. The Murphi models are described in Palila-RDM model checking.

Mutants
-------

The mutants and coverage checks were run on three draws, on the working tree after
commit 5bcfb4a, whose bench and RTL are those of the release commit e457658 (RTL
unchanged since commit d3f1661):

.. code-block:: sh

   signoff run signoff/palila_rdm.toml --only coverage,mutants -j 3
   signoff run signoff/palila_rdm.toml --only coverage,mutants -j 3 --seed 2
   signoff run signoff/palila_rdm.toml --only coverage,mutants -j 3 --seed 3

A release counts the design's own bench alone. The sign-off command does not take
``--release`` together with ``--only`` ("a release runs every check: drop
--only"), so the own-bench figures are those that the mutants check prints as
"by the design's own bench alone". The previous figures are from the bench of
commit eb1624f.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, own bench (bar 26 of 30)
     - All modules, with extra bench
     - Control logic, own bench (bar 14 of 20)
     - Control logic, with extra bench
     - Own bench before (all, control)
   * - seed 1
     - 29 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
     - 28 and 20
   * - seed 2
     - 28 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 27 and 18
   * - seed 3
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - 29 and 15

Line and branch coverage by the own bench alone were 100% in each draw (branches
99.2% before). The check set aside and redrew mutants 13, 15 and 18 of seed 2 and
27 of seed 3, each of which changes only a RAM's idle pins or reads that no output
uses.

These mutants survived the previous bench or fell only to the extra bench, and
the own bench now kills them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Killing run
     - What fails
   * - configuration-loaded flag of port 0 stuck at 1 (seed 3, 101)
     - ``resets``
     - after the ring and port resets together, port 0 takes words with its old
       lane map 2 before the ring has run again, and they differ from the words
       sent
   * - deserializer position reset to 2 (seed 3, 103)
     - ``resets``
     - in test mode, with the ring running, the core and port 1 reset together
       and the deserializer counts idle pairs as a word, which is delivered
       although it was never sent
   * - shadow reset retimed in test mode (seed 3, 99)
     - ``resets``
     - the update on the second ``cfg_clk`` edge after the ring reset is lost, so
       port 3 keeps lane map 7 and the readback shows the defaults
   * - acknowledge stuck at 1 in the copy load of port 1 (seed 2, 3)
     - ``reset_random`` (all seeds), ``resets``, ``ring``, ``sweep_link``,
       ``sweep_ring``
     - after a port reset the copy is loaded only after a further round of the
       loop, and words from the fourth ``pN_clk`` edge are lost
   * - framing counter bit 9 of port 2 stuck at 0 (seed 2, 109)
     - ``framing``
     - the counter reads 0 after 65,536 framing errors
   * - framing counter limit of port 2 (seed 1, 21)
     - ``framing``
     - the counter reads 65,531 after 65,536 framing errors

The remaining survivors, and the two mutants that only the extra bench kills:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - parity counter limit of port 2 (seed 1, 5), killed by ``saturate``
     - A lane counter passes its limit after 32,768 words with two errors each,
       2.6 ms of link time. A framing run with that phase took 18.7 s on the RTL
       against 4.8 s without it, and every run is repeated on both netlists from
       four starts, so the phase stays in the extra bench.
   * - overflow counter limit of port 0 (seed 2, 22), killed by ``saturate``
     - It shows only after 65,533 dropped words on one port, 5.3 ms of link
       time, which is the extra bench's main phase.
   * - request of the port 0 transfer loop set to 1 instead of held (seed 2, 27)
     - The request then drops for one ``cfg_clk`` cycle at a time and the loop
       runs without waiting for the acknowledgement. The copy still loads only
       the hold register, which loads only the shadow, and a 50 ns low is seen
       by the 20 ns port clock, so each copy follows an update well within 1 us.
       While the port is in reset the request stays at 1, as in the design, so
       the copy is loaded on the same edge after the reset. Only the moment of a
       change within the 1 us moves, which the interface document leaves open
       (section Configuration transfer). The hold register can now change while
       a port loads it, a hazard in silicon that a zero-delay simulation cannot
       show.
   * - elastic buffer full flag stuck at 0 (seed 2, 99 and seed 3, 97)
     - The flag matters only for a write while the writer counts 32 entries. With
       ``clk`` running the core frees an entry at least every second cycle, and
       the writer sees it two ``pN_clk`` edges later. With ``clk`` stopped, the
       interface document (section Elastic buffer) allows at most 32 words and
       framing errors from 100 ns before the stop until 100 ns after the restart.
       The write-side assertion of the elastic buffer fails on any write against
       a full buffer. Tried on this tree, a 33rd word ending 20 to 40 ns after
       the restart was still taken, and one ending within 20 ns of it failed the
       assertion.
   * - ``rd_space`` of the port 0 prefetch queue never reset (seed 3, 22)
     - The register takes ``out_pop`` at every ``clk`` edge, and ``out_pop`` is 0
       throughout a core reset because the queue's ``out_valid`` is cleared by it.
       Every reset lasts at least 400 ns with the clocks running (section
       Resets), so the register is 0 when the reset ends, as with its reset.
   * - parity stage of port 2 ready only when the FIFO is (seed 3, 93)
     - The stage then waits in a FIFO write wait even with its output register
       empty. A write wait lasts one cycle after a bank conflict. When entries
       queue in the elastic buffer the output register is full in such a cycle
       and the design waits as well, so the delay is one ``clk`` cycle for a word
       that arrives alone and never adds up. The interface document bounds the
       port latency by L (400 ns) and leaves the order between sources free
       within the round robin (section Output bus and credits), so one 8.5 ns
       cycle cannot be told apart at the ports.

Project checks
--------------

Beyond the sign-off command, the project checks what the requirements add. Each
check was seen to fail on the bad inputs kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it holds
     - Bad inputs
   * - floorplan, pins and TopMetal2
     - ``make check-floorplan`` (placed), ``check-floorplan-final``
     - the release 3.1 floorplan in ``flow/reference/floorplan_r31.txt``:
       release 3.0's lines typed from the plan's figures, and the Metal5 straps
       of each bank and the spare cells and groups, written from the databases
       by ``scripts/floorplan_reference_r31.tcl``. Die, core and bank origins
       must match exactly, the floorplan netlist's utilization within a point
       without the spare cells, and every TopMetal1 strap must sit on its grid
       and be a supply pin. Every Metal5 strap over a bank must have the
       reference's place and extent from the bank's origin. Every spare cell
       must have its master, place, orientation and fixed status, no spare
       output may be on a net except a tie cell's on its own group's inputs,
       and no row site may lie more than 120 um from a group centre. The check
       also holds the channel, halos, centre-gap blockage, the ring, pin sides
       and order, scan flops, routing layers and an empty TopMetal2.
     - ``tests/cases/floorplan_bad``, ``tests/cases/floorplan`` (a moved bank,
       moved TopMetal1 and Metal5 straps, a short and a long Metal5 strap, a
       missing or moved spare group, an extra spare cell, spare outputs on
       nets, a missing, unread or short reference)
   * - no 512x64 macro
     - ``make check-macros``, ``check-macros-final``
     - no 512x64 name in netlist, DEF and GDS, and an instance of it fails to link
     - ``tests/cases/macro_512x64``
   * - scan chains
     - ``make check-chains`` (stitched placement, in CI), ``check-chains-final``
     - eight chains walked from ``scan_out`` back to ``scan_in`` through the
       scan-data pins, each within one clock domain, the falling-edge capture
       flops at the head of each port chain, the lengths of the plan, every scan
       flop on exactly one chain, the chain list equal to the walk, and every
       spare flop listed by name and off the chains
     - ``tests/cases/chains_bad`` (17 faulty copies of the stitched database,
       one with a spare flop stitched into chain 4)
   * - spare clock leaves
     - ``make check-spare-leaves`` (final), ``check-spare-leaves-cases``
     - two spare flops in every group, each with its clock pin on its group's
       ``spare_gNN_low3`` tie and a ``spare_leaf`` property naming a driver
       that still exists and drives a clock net. A leaf keeps one free place
       below the tree's fanout of eight for each spare flop that left it. The
       check prints each flop's leaf with its sinks, the places reserved and
       the distinct leaves.
     - ``tests/cases/spare_leaves``: a flop without its property, a leaf
       filled to eight sinks, a flop clocked from its leaf again, a group with
       one flop, a missing and a truncated database
   * - base layers after a metal-only change
     - ``make check-base-layers``, ``check-base-layers-cases``
     - two copies of the final database, one with the metal fill redrawn from a
       shifted start and one with a via added to a signal wire, streamed and
       filled as the GDS recipe does; every layer below Metal1, the Activ and
       GatPoly fill and the outline must equal the final GDS's by XOR, while
       the metal or its fill differs
     - ``tests/cases/base_layers``: an Activ fill shape moved, a cell moved, the
       reference against itself (no change shown) and a missing GDS
   * - scan shift
     - ``make scan-shift``
     - a pattern shifted through every chain of the final netlist
     - ``tests/cases/scan_shift``
   * - four-state reset
     - ``make four-state``
     - RTL, synthesized netlist and final netlist (every cell of the final
       database, spare, fill and antenna cells included) from all-X state
       through each reset, then link traffic on every port with framing-error
       entries of unknown data: outputs known, words in order, counters read
       back exactly
     - ``tests/cases/four_state`` (``make check-sim-cases``): the ring's reset
       taken out, parity errors counted from framing-error entries, port 1's
       data lanes unknown, an unclocked spare flop driving the ``hit_ready``
       register's net in the final database
   * - hand-off views
     - ``make check-views``
     - each timing model against flat timing within a tolerance summed from
       stated sources, the LEF abstract (blockages, no TopMetal2, the comment
       that leaves TopMetal2 to the chip) and the pin-order files against the
       final DEF, the GDS's cells and layers
     - ``tests/cases/views`` (``make check-views-cases``); it also refused the
       models of commit 7e08e38, one setup arc 12.1 ps optimistic at typ (run 024)
   * - timing models against another release
     - ``make compare-models``
     - every arc of the twelve timing models (pin, related pin, timing type,
       sense and table kind) in the models of both releases, with the same
       table index, and the largest difference in each model and in each pin
       group's setup, hold, clock-to-output and clock insertion arcs. A
       difference fails only where a limit is given (``MODELS_LIMIT``, ns).
     - ``tests/cases/compare_models`` (``make compare-models-cases``): an arc
       missing, a truncated model, an unread table, a table on another index,
       a missing model and a difference over the limit
   * - fill placement
     - ``make check-fill-final``
     - metal fill on Metal1 to TopMetal1 only, inside the die, none on Metal1 to
       Metal4 over an SRAM
     - ``tests/cases/fill`` (``make check-fill-cases``)
   * - timing with fill
     - ``make fill-timing``
     - the worst setup path at slow and hold path at fast of each group, with the
       fill tied to ground in an extraction of its own, positive in every group
     - ``tests/cases/fill_timing`` (in ``make test-checks``): a negative group, an
       unread line, a missing group, a missing report
   * - deserializer equivalence
     - ``make deserializer-proof``
     - the pair slots against release 1.2's shift register, each through the lane
       remap, by k-induction (SBY, smtbmc with z3, depth 8) from a port reset: the
       same write enable and bit 40 in every cycle, and the same data in every
       entry without bit 40
     - ``tests/cases/deserializer_proof`` (``make deserializer-proof-cases``): slot
       2 loaded at position 1, a depth too short to decide, no ``sby``, no design

The deserializer proof leaves every input of the two deserializers free in every
cycle (beat pairs, accept, loaded flag, lane map and port reset), and the slots
and ``history`` start at any value. Frames in the odd beat, map changes to and
from 5, port enables and resets at any pair are therefore inside it. The proof and
its cases take about a second each and run in CI.

``make test-checks`` runs the bad inputs of the first three checks and of the
flow's own guards in CI. The scan shift cases take about two and a half minutes
each and the four-state cases a few seconds (``make check-sim-cases``, 6.5 to 8
minutes in all), and the view cases need a finished layout (``make check-views-cases``),
so they run outside CI. On the release layout every one of them failed as it should, for instance::

    FAIL 117090.0 ns: scan chain 0: 727 of 1495 bits differ, the output is the input delayed by 1430 cycles, the chain list says 1431
    FAIL 17.7 ns: in reset: hit_ready 0, out_valid 0, cfg_out x, scan_out 00000000

Release 1.2 (ECO 1)
-------------------

Release 1.2's bench and reference model are release 1.1's with the patch
``eco/bench.patch``, which ``make eco-src`` applies to a copy. It was written from
the interface document as edited for release 1.2. The model's output word carries
odd parity, and a monitor holds ``out_data`` at zero in every idle cycle and in a
core reset from its first ``clk`` edge, in every run. Every remap phase writes 7
for no remap, and the ``ring`` run, which writes map 5, sends the frame on the pin
and on the spare lane. Sign-off allows twelve runs, so each new test follows an
existing one in the same run, from all resets low:

.. list-table::
   :header-rows: 1

   * - Run
     - What the new test covers
   * - ``lanes,spare_rate``
     - map 5 on every port at full rate with 5% bit errors and the hit bus, the
       frame on the spare lane and the pin stuck at 0 and then at 1, with a core
       reset; every word delivered, no framing error, exact parity counts; then
       map 6 with the frame on the pin and random spare data
   * - ``sweep_ring,map_change``
     - 16 updates from 7 to 5 and back, each landing at a different point of
       port 0's word, with the pin stuck at 0 and at 1; the scoreboard follows
       every pair at which an update can take effect and accepts exactly one of
       those outcomes; then updates between (disabled, 7) and (enabled, 5) with
       the framing counters read after each, which catches a frame source that
       lags one cycle
   * - ``resets,spare_reset``
     - port resets with map 5 and random spare data until the first word, which
       starts at edge 4, 5 or 6 with the pin stuck at 0 and at 1 (lost at edge 4
       with the pin at 0, delivered otherwise); ring and port resets together with
       map 5 left in the copies, which must read the pin until the ring loads 7

On the patched RTL the twelve runs pass, with 100% of lines (336) and branches
(133), 30 of 30 mutants (29 by the bench alone, the counter limit by the extra
bench) and 20 of 20 control mutants on the first draw; seeds 2 and 3 gave 29 and
19, and 29 and 18, as release 1.1's bench did. Every run fails on release 1.1's RTL
(output parity), and ``spare_rate``, ``map_change`` and ``spare_reset`` fail with
lost words on release 1.1's RTL with only the new parity. A copy of the RTL whose
frame ignores the loaded flag fails ``spare_reset`` on every port at edge 4 with
the pin at 0. The idle check cannot fail on release 1.1, which already drives
zeros; it failed on two edited mergers, one holding ``out_data`` while idle and one
holding it in reset.

``spare_reset`` first failed on the patched RTL: the word at the fourth edge was
lost, and later a framing error at the fifth edge went uncounted. Both are release
1.1's reset behaviour under the new frame source, and the specification now states
the first and leaves the second open. Known weaknesses of the new tests:

* The bench cannot see at which pair a copy change took effect, so coverage of
  the four pair positions rests on the sweep of update times.
* In ``map_change`` the framing count is checked as a total over the 16 changes.
* Framing errors in the first 1 us after a port reset may be counted or not, as in
  release 1.1's bench, which is looser than the specification for map 5.
* With two updates less than 1 us apart the scoreboard falls back to release
  1.1's rule.

The ECO's scan shift simulation uses release 1.1's scan bench with odd output
parity (``eco/scan_shift.patch``); release 1.1's bench refused the ECO netlist's
words (15 errors) while every chain shifted.

Release 2.0
-----------

From release 2.0 on, the bench, the reference model and the scan-shift bench in
``tb/``, ``model/`` and ``tests/scan/`` are release 1.2's patched files, byte for
byte, and ``design.json`` lists release 1.2's twelve runs. The bench and model are
locked for release 2.0, so no test was added to them. Release 2.0 changes the RTL
in two ways, each judged by the locked bench, the unit benches, equivalence,
gate-level simulation and the project's checks:

* The deserializer's pair slots (Palila-RDM plan, Elastic buffer write data). All
  twelve runs gave the same logs as before the change, apart from run times.
  ``make deserializer-proof`` proves by k-induction (depth 8, smtbmc with z3) that
  from a port reset the write enable, bit 40 and the data of every entry without
  bit 40 equal those of release 1.2's shift register, and its bad-input cases
  (a slot loaded at the wrong position, a depth too short to decide, no ``sby``, no
  design) each fail.
* The clock gating of 888 ``clk`` flops behind 52 gates (Palila-RDM plan, Clock
  gating). All twelve runs gave the same logs as before the change.

The mutants and coverage checks were run on the gated RTL with three draws
(``--only coverage,mutants -j 4``, seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, own bench (bar 26 of 30)
     - Control logic, own bench (bar 14 of 20)
     - Lines and branches, own bench
   * - seed 1
     - 29 of 30
     - 20 of 20
     - 100%, 99.3%
   * - seed 2
     - 29 of 30
     - 19 of 20
     -
   * - seed 3
     - 28 of 30
     - 18 of 20
     -

Seed 1's one survivor by the own bench is the parity counter's saturation limit,
which only the extra bench ``saturate`` reaches, as before. Seeds 2 and 3 add
survivors that are listed under Mutants above, and one new one: in seed 3, mutant
15 leaves ``read_code`` out of the clear while the elastic buffer's read side is
held. The pointer then runs one step ahead only until the first read, which moves
nothing but the full flag, so the top-level bench cannot see it. The elastic
buffer's unit bench catches a copy of that mutant made by hand ("not full after 32
words"), but sign-off does not run the unit benches.

In release 2.0's release build (run 020), sign-off's own draw gave 100% of lines
and 99.3% of branches and 29 of 30 and 20 of 20 mutants by the own bench, with the
parity counter's saturation constant the one survivor, and the twelve runs passed
on the RTL and on the final netlist (gate-level simulation).

The merger's unit bench still expected the even output parity of release 1.1, and
failed every word on release 1.2's RTL. It now expects the odd parity that the
interface gives, and ``make unit`` passes.

Release 3.0
-----------

The four-state simulation (``tests/reset/four_state_tb.sv``) starts the RTL and
the synthesized netlist from unknown state, resets every domain together for
400 ns and then carries traffic on all four links. The words are sent as DDR beat
pairs with the frame strobe and nibble parity of the interface document (section
Port links), lane map 7 is left as the ring's default, and the serializer returns
each credit two cycles after its word. The traffic has two phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Ports 0 to 2
     - Port 3
   * - after the reset of every domain, from 1.1 us after it ends
     - a framing error one pair long, so that the entry holds slots 1 to 3 never
       loaded, then eight words
     - idle
   * - each port reset alone for 400 ns, with the first pair at the fourth
       ``pN_clk`` edge after it ends
     - a framing error three pairs long, then eight words
     - the same, with slot 3 still never loaded

The bench fails on any of these:

.. list-table::
   :header-rows: 1

   * - Output
     - What is required
   * - ``hit_ready``, ``out_valid``, ``cfg_out``, ``scan_out``
     - known from the first ``clk`` edge of the reset on, 0 during it, and
       ``hit_ready`` up 3 to 8 ``clk`` edges after it
   * - ``out_data``
     - known in every cycle and all zeros while ``out_valid`` is 0; every word
       with odd parity, from the port that sent it and in the order sent, 56 words
       in all
   * - ring readback
     - an update, then a capture 12 ``cfg_clk`` cycles later shifted out in full:
       no unknown bit, status 1, default enables and lane maps, parity and overflow
       counters 0, framing counters equal to the errors sent (2 on ports 0 to 2, 1
       on port 3)

The framing counters show that every framing-error entry was taken, and the
parity counters and ``out_data`` that its unknown data went no further. The run
simulates 24.4 us, most of it the ring readback, and ``make four-state`` took 5 s
for both runs. Each bad input fails with its own line:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Simulated on
     - First line of its kind
   * - ``ring_unreset.patch``: the ring's reset taken out
     - RTL
     - ``FAIL 17.7 ns: in reset: hit_ready 0, out_valid 0, cfg_out x, scan_out 00000000``
   * - ``error_entry_parity.patch``: parity errors taken from every entry, bit 40
       or not
     - RTL
     - ``FAIL 24403.1 ns: port 0 lane 0 parity errors x``
   * - ``unknown_lanes.sv``: port 1's data lanes unknown in its words
     - synthesized netlist
     - ``FAIL 1751.7 ns: out_data Xxxxxxxxx with out_valid 1``

``make ci`` now runs the unit benches. From an empty build folder ``make unit``
took 3 min 42 s to 5 min 1 s in three runs, most of it the elastic buffer bench
at its 17 depths (206 s and 279 s in the two runs that timed each bench).
On a copy of the RTL with the seed 3 survivor of release 2.0 (``read_code``
loaded with the next code instead of 0 while ``read_hold`` is set), the elastic
buffer bench failed at every depth from 16 to 32, at 32 with "FAIL not full
after 32 words, level 31", and ``make unit`` on that copy at depth 24 exited
non-zero.

A different edit, in which ``read_code`` only keeps its value while ``read_hold``
is set, passed the bench as it stood, but it can be seen at the ports. A core
reset clears ``read_code`` in both versions. A port reset alone raises
``read_hold`` through ``write_request`` instead, and the edit leaves the last read
code on the crossing. When the hold ends the write side restarts at its first
index against that stale code. If the read side had taken exactly ``EB_DEPTH``
words, or that number plus a multiple of twice the depth, the write side sees a
full buffer and drops every word. No load can follow to correct the code, so the
port delivers no word until the next core reset. The bench now resets the port alone
after ``EB_DEPTH`` words have passed through and then sends four words. On a copy
of the RTL with the edit it failed at every depth from 16 to 32, at 24 with
"FAIL write side at level 24, full 1 after a port reset 24 words into the code",
followed by the buffer's own assertion that a word never meets a full buffer. The
seed 3 survivor still fails at every depth, and the real RTL passed all 17 depths
in 3 min 25 s.

Release 3.0's RTL is release 2.0's. Under the release bars (run 023) sign-off gave
100% line and 99.3% branch coverage with the design's own bench and caught 29 of
30 mutants and 20 of 20 control mutants with it. The survivor is the parity
counter's saturation constant (``rtl/parity_check.sv``, line 96), which only the
extra bench reaches; with the extra bench, as in the recording build's run
without the release bars, 30 of 30 are caught and both coverages are 100%.

Release 3.2
-----------

Release 3.2's bench, reference model and merger unit bench are release 3.1's with
the patches ``eco/bench.patch``, ``eco/model.patch`` and ``eco/unit.patch``, which
``make eco-src`` applies to a copy in ``build/eco2/src``; the sign-off level
``palila_rdm_eco2`` runs them on the patched RTL, its synthesis and the ECO's
final netlist. The serializer model holds up to 10 words and fails on an eleventh,
returns each credit 1 to 7 cycles after its word in random runs and exactly 7
cycles after it in the exact runs, and every cycle's checks use the release 3.2
rule (a credit usable two cycles after its return). The ``credits`` run, which
shares a bench run with ``resets,spare_reset`` since sign-off takes at most twelve,
expects exactly 10 words with no credit returned after a core reset, after a reset
with every credit outstanding, with a credit in the register, with a credit in
every reset cycle including the last and after spurious credits at the full count,
and exactly one word per cycle over 3,000 cycles with every credit returned after
7.

On the patched RTL the level's bench passed 20 of 20 items at 100.0 M words/s with
no lost word or bubble, coverage was 100% of lines and 99.3% of branches by the
own bench, and the mutants check caught 29 of 30 and 20 of 20 with it (run 028).
The patched bench on release 3.1's merger failed 7 of its 13 runs (for example
"after a core reset: 8 words sent on 10 credits", "2667 words in 3000 cycles with
every credit returned after 7 cycles"), and ``make eco-model`` passed its seven
runs, the two that must violate one word per cycle among them.

A credit held in r when a core reset begins, and one returned in the last reset
cycle, cannot be seen at the ports: the count's ceiling of 10 absorbs it, and the
core stays in reset for two more edges. A mutant that removed r's reset would
therefore survive the ``credits`` run.

Release 3.3
-----------

Release 3.3's bench and reference model are release 3.1's files with
``tb/palila_rdm_tb.patch`` and ``model/palila_rdm_model.patch``, which ``make src``
applies to copies in ``build/src``; the patches carry release 3.2's credit rules
and the repaired design's framing. The bench's receiver model drops the word in
progress, uncounted, in the first pair read from a new frame source, splits a
branch wherever either source may frame a pair, and allows at most one lost word
at a copy change in which the pin and the spare lane carry the same strobe. A word
begun at the fourth edge after a port reset under map 5 is expected to be lost.

Eight directed tests cover the repairs, each on every port:

.. list-table::
   :header-rows: 1

   * - Test
     - Input
     - Checked
   * - ``frame_source_reset``
     - map 5, ``pN_frame`` stuck at 1, idle spare lane, port resets alone
     - no word delivered, framing counters 0
   * - ``frame_source_load``
     - the same link, core and port resets together so that the copy loads
       through the loop
     - no word delivered
   * - ``frame_source_map``
     - map 7 with ``pN_frame`` stuck at 1, then map 5 written on an idle link
     - no word delivered
   * - ``snapshot_withdrawn``
     - overflow, parity and framing counters loaded (1,080 to 1,083 words sent
       on each port into a stalled FIFO, then parity and framing errors), a
       request, then a core reset after the first ``cfg_clk`` edge, with a
       capture at every edge; four resets, ending 27, 34, 1 and 49.5 ns after a
       ``cfg_clk`` edge
     - status 0 from the fourth edge after the fall until the new snapshot, then
       1, and 1 from the eighth edge after the rise on; the readout after the
       reset holds every counter at 0
   * - ``update_in_reset``
     - map 6 written while the port is held in reset, words from the first edges
       after the release
     - the first word from edges 4 to 8 delivered, decoded with map 6
   * - ``spare_update_in_reset``
     - map 5 written during the reset on a link with ``pN_frame`` stuck at 1 and
       the strobe on the spare lane
     - every word from the fifth edge delivered
   * - ``update_after_ring_reset``
     - an update after a ring reset while the port is still held in reset
     - the words after the release decoded with the update
   * - ``stale_spare_map``
     - map 5, spare-lane strobes in every pair with the pin idle, ring and port
       resets together, each port released 10 to 230 ns before the ring
     - no framing error counted and no word delivered

The first seven failed on release 3.2's RTL and passed on release 3.3's, each run
alone with seed 1, for example "source 0 delivered 864257a1, which it was not sent"
(``frame_source_reset``) and "snapshot status 1 at cfg_clk edge 4 after rst_n fell
with the request open" (``snapshot_withdrawn``). On release 3.2's RTL the whole
bench failed 5 of its 12 runs, ``spare_reset`` and ``map_change`` among the
failures, since they now expect the repaired framing. ``stale_spare_map`` was added
for a survivor of the mutants check, ``copy_current`` set without a load: on that
mutant it counted framing errors in 4 of 4 rounds, and it passes on the RTL. The
bench passes all 20 items on release 3.3's RTL.

``make deserializer-proof`` now gives the release 1.2 reference the same frame-source
rule and asserts that every complete word was framed by one source in all four of
its pairs; its cases refuse a deserializer without the rule, and, with the rule
taken out of the reference too, the one-source assertion alone.

On release 3.3's layout (run 030), coverage by the own bench was 100% of lines and
99.3% of branches, and the mutants check caught 29 of 30 and 20 of 20, the
survivor being the parity counter's saturation limit as in earlier releases.

After release 3.3
-----------------

The bench of the main line differs from release 3.3's in ``snapshot_withdrawn``
alone; the design is release 3.3's.

* In release 3.3 the test loaded only the parity and framing counters, so its
  readout of zeros after the reset said nothing of the overflow counters: on a
  scratch copy of the RTL whose overflow counters kept their value through a core
  reset, the whole bench of release 3.3 passed its 20 items. The test now sends
  1,080 to 1,083 words into a stalled FIFO on each port first, and on that copy it
  fails ("readback 3 us after a core reset 57.0 ns after the request: port 0
  overflow words 50, expected 0 to 0; ...").
* It checks the status bound after a core reset: the status must be 1 from the
  eighth ``cfg_clk`` edge after ``rst_n`` rises, at two more phases of the rise
  (1 ns after and 0.5 ns before an edge) beside the two that it had (Known limits
  below gives what was measured).

The run of ``ring``, ``snapshot_withdrawn`` and ``stale_spare_map`` now simulates
1 ms (4.9 s under Verilator), and the bench passes all 20 items. Sign-off's
gate-level simulation with this bench (``--only gatesim``, on run 030's folder,
whose layout is release 3.3's) passed all 24 items, the synthesized and final
netlists from each of its four starts; the longer run took 9.2 s on the final
netlist.

Known limits
------------

* The snapshot status bound after a core reset (8 ``cfg_clk`` cycles from the end
  of the reset) is checked by ``snapshot_withdrawn`` at four phases of the
  reset's end against ``cfg_clk`` only. On release 3.3's RTL the status was 1
  from the fifth edge after the rise at the first three resets and from the
  sixth at the fourth (seed 1, read with a temporary print in a scratch copy of
  the bench); by the RTL it is at most 7: 2 to 3 edges of the acknowledgement's
  reset synchronizer, then the 2 edges of its synchronizer. On a scratch copy of
  the RTL whose acknowledgement synchronizer was released three ``cfg_clk`` edges
  later, the status came at the eighth edge after the first three resets and at
  the ninth after the fourth, and the check failed there ("snapshot status 0 at
  cfg_clk edge 8 after rst_n rose with the request open"). A delay of two edges
  would pass.

* ``scan_out`` is not checked by the functional bench. The scan shift simulation
  checks every chain.
* The round-robin order between sources is not checked word by word, since the
  bench cannot see which sources have a word ready.
* Parity and overflow counters at their limit are checked only by the extra
  bench, not on netlists.
* In test mode the bench keeps the links idle around a port's reset release,
  since the interface leaves words in the first three edges undefined there. The framing run takes every framing counter past its
  limit.
