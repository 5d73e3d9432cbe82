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
       enable during a credit stall with words queued
   * - ``overflow``
     - FIFO overflow on every port at differing pointer positions
   * - ``ring``
     - every ring field both ways, updates one ``cfg_clk`` cycle apart, capture
       and update together, a ring reset after an even number of updates, the
       snapshot status (capture right after an update, 8 cycles after, repeated,
       across a core reset), resets with a non-default configuration
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle after it,
       a core reset with credits outstanding, port resets with dead lanes
       remapped and a port disabled, a phase in test mode
   * - ``reset_random`` (seeds 1 to 4)
     - every reset at its minimum length of 400 ns, alone and together, at
       random moments of random traffic, with clock periods within 0.5%
   * - ``sweep_link``
     - port and core resets swept across consecutive core cycles of a word's
       transfer through the elastic buffer, resets with words in the FIFO, the
       elastic buffer filled to 32 words with ``clk`` stopped at eight pointer
       positions
   * - ``sweep_ring``
     - resets swept across the ``cfg_clk`` cycles of a configuration transfer and
       a counter snapshot
   * - ``saturate`` (extra bench)
     - every counter of every port driven to 65,535 and held there

The extra bench counts for coverage and mutants but is not repeated on netlists,
because it simulates 7.2 ms.

Unit benches in ``tests/unit`` check the event FIFO and prefetch queue (streaming,
write waits, overflow, the four-cycle read), the merger (credits, round robin,
cap), the elastic buffer at every depth from 16 to 32 (pointer sequence, fill
level for every pointer pair, a fill to exactly ``EB_DEPTH`` with ``clk``
stopped) and the configuration ring's transfer and snapshot loops. The Murphi
models are described in Palila-RDM model checking.

Mutants
-------

The mutants check was run on three draws after the survivors of the first draw
were answered (commit eb1624f, RTL of commit d3f1661).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - seed 1
     - 30 of 30
     - 20 of 20
   * - seed 2
     - 28 of 30
     - 19 of 20
   * - seed 3
     - 29 of 30
     - 15 of 20

Line and branch coverage were 100% in each of these runs.

The survivors that remain change nothing that the specification lets a test see
at the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason no port-level test reaches it
   * - elastic buffer full flag stuck at 0 (seed 2 mutant 99, seed 3 mutant 97)
     - it matters only for a 33rd word sent while ``clk`` is stopped, which the
       specification forbids
   * - ring-to-port transfer handshake (seed 2 mutants 3 and 27)
     - the copy still takes whole, held shadow values within 1 us, and only the
       handshake's timing changes
   * - ``rd_space`` loses its reset (seed 3 mutant 22)
     - the register takes ``out_pop`` = 0 at the first ``clk`` edge of a reset,
       and every reset lasts 400 ns with the clocks running
   * - parity stage ready taken from the FIFO (seed 3 mutant 93)
     - it costs one cycle on a bank conflict, well within the latency L
   * - shadow reset retimed in test mode (seed 3 mutant 99)
     - it delays by two edges when the shadow first accepts an update after a
       reset in test mode, which the specification leaves undefined
   * - configuration-loaded flag stuck at 1 (seed 3 mutant 101)
     - it changes only the acceptance window after a port reset, which the
       specification leaves open
   * - deserializer position reset to 2 (seed 3 mutant 103)
     - the resulting word or error falls inside the three-edge window after a
       port reset in which words are ignored

Known limits
------------

* ``scan_out`` is not checked by the functional bench. The scan shift simulation
  checks every chain.
* The round-robin order between sources is not checked word by word, since the
  bench cannot see which sources have a word ready.
* Counter saturation is checked only by the extra bench, not on netlists.
