Design review
=============

The plan was reviewed against the requirements before design work started. Each
finding below was shown with a concrete failing case, and the plan and the
interface specification were corrected. Testbench runs are named by their
``+test=`` value. The two open items could not be settled from the plan alone
and are decided at the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With 8 credits each returned 8 cycles after its word, a credit serves one
       word every 10 cycles, which is 94.1 M words/s against 100 M offered. A core
       reset alone with 8 words in the serializer restored 8 credits and overran
       it, and late credits then lifted the count above 8.
     - high
     - The serializer must return each credit within 6 cycles (credits minus 2).
       The count saturates at its reset value. The serializer is reset by
       ``rst_n``, so outstanding credits are void on both sides.
     - ``workload`` with every credit returned at exactly 6 cycles, ``resets``
       (core reset alone with credits outstanding), the RTL assertion on the cap,
       ``make model`` (credit link)
   * - DR-2
     - A one-shot toggle transfer is back at 0 after two updates, so a ring reset
       restores the shadow without a transfer and port 0 keeps lane 3 remapped
       while readback says none. A core reset re-enabled a port that the ring had
       disabled. Two updates one ring cycle apart changed the shadow while a port
       loaded it (010 to 100 loaded as 000 or 110).
     - high
     - A request and acknowledge loop runs continuously, through port resets
       too, and copies a hold register that stays stable for the whole round, so
       every copy follows the shadow within one round after any update or reset.
     - ``ring`` (updates one ``cfg_clk`` cycle apart, ring reset after an even
       number of updates), ``ring`` and ``resets`` (core and port resets alone with a
       non-default configuration), each checked after the settle time
   * - DR-3
     - Inverter-clocked capture flops stitched after rising-edge flops take their
       predecessor's new value half a cycle later, so each such pair holds one bit
       and a flush leaves the chain up to 7 cycles early.
     - high
     - The falling-edge flops are stitched at the head of each port chain by the
       project's own script.
     - scan shift simulation of the final netlist (exact length of every chain, a
       pattern that sets every flop independently)
   * - DR-4
     - The testbench sees only the ports, where a word waiting at the merger is
       invisible and 15% idle output is normal at 100 of 117.6 M words/s. A
       prefetch queue one entry short streams 5 words in 6 cycles, and a
       sustained run that never backs up a FIFO still counts no bubble.
     - high
     - The specification gives the latency L and the cycle in which a returned
       credit can be spent. A bubble is an idle output cycle while the
       testbench's credit count is above zero and a word has been inside for
       longer than L. The runs add a phase with ``hit_valid`` held high and credit
       stalls of about 2,000 cycles released at 6 cycles per credit, with every
       port and with port 0 alone.
     - ``workload``, ``workload`` drain phases (every port, port 0 alone), goals
       ``bench_max_merge_bubbles`` and ``bench_max_lost_words`` at 0, ``make
       model`` (FIFO pipeline, a five-entry queue must fail)
   * - DR-5
     - Beat 0 launched at rising edge E is valid from E + 4.5 to E + 11 ns and is
       captured by the falling-edge flop at E + 10. Read as sampled at the first
       rising edge with the frame high, the frame appears one beat late, every
       lane byte shifts by one beat and nearly every nibble fails parity. A
       testbench written from the same text would agree with the wrong RTL.
     - medium
     - Beats are named by the edge that launches them, and a beat pair is a
       falling-edge sample with the rising-edge sample after it.
     - ``lanes`` (single set bits at event positions 0, 7, 24 and 31 on every
       port, from a transmitter model written from the specification)
   * - DR-6
     - An asynchronous port reset wired to the core side of the elastic buffer
       clears read-valid and pointer flops at any point of the core cycle while
       the parity check and FIFO write logic run on. The FIFO pointer can then
       advance without its write, and a word written 1,024 words earlier is sent.
     - medium
     - A reset from the other domain reaches each side only through that side's
       ``reset_sync``, in assertion and in release. The write side clears its
       pointer only after the read side has acknowledged.
     - ``sweep_link`` and ``resets`` (port reset alone in mid-traffic at several
       phases of the core clock, every word already in the FIFO delivered intact and in order)
   * - DR-7
     - The rule that ``EB_DEPTH`` must be even is false, because the middle
       2 x depth codes of a reflected Gray code close with a one-bit change for
       any depth. The power-of-two full pattern misjudges 80 of the 2,304 pointer
       pairs at depth 24, and 16 words read as full.
     - low
     - Any depth from 16 to 32 is allowed, and the fill level comes from decoded
       indices.
     - the elastic buffer unit bench (filled to exactly ``EB_DEPTH`` with the core
       clock stopped) and its check of the pointer sequence and fill
       level at every depth from 16 to 32
   * - DR-8
     - A lower-row pin edge at 35% of a 1,190 um core puts the macro rows 391 um
       apart instead of leaving a 130 um channel. The 0.79 mm2 south band would
       then hold about 0.55 mm2 of cells after scan, about 82% after clock tree
       and repair, beside 110 pins and four macro pin edges.
     - high
     - The lower row stands directly below the channel with its pin edge at about
       58% of the core height, so the south band is about 1.37 mm2 at about 45%.
     - trial placement congestion map and global-route overflow, the floorplan
       check script (utilization per region)
   * - DR-9
     - Scan replacement before placement adds about 0.10 mm2, so an outline sized
       from the synthesized area starts at 57% instead of 53%. A 1.6:1 core inside
       a 20 um ring margin gives a 1.58:1 die.
     - medium
     - The core is sized from the netlist that enters the floorplan, with scan
       flops in place, and the 1.6:1 ratio applies to the die.
     - the floorplan check script (utilization within one point of 53% at the
       first placement, die ratio from the DEF)
   * - DR-10
     - The plan took the port clock's insertion delay (about 1.1 ns at the slow
       corner) off the lane hold, which is right only if the budget is referred to
       the pin. Referred to the mean clock arrival, a 4.5 ns maximum reads as
       3.4 ns, which is looser than the specification's.
     - medium
     - The lane budgets are held against the forwarded clock's edge at its pin,
       on both edges, with about 0.3 ns of delay padding on the lanes.
     - sign-off port budget items for ``p*_lane*`` and ``p*_frame``, lane hold at
       the slow and fast corners
   * - DR-11
     - A framing flag carried by the next good word is never written while a link
       misframes continuously, so the counter reads 0.
     - low
     - A discarded partial word enters the elastic buffer as an error-only entry,
       which the core counts and drops.
     - ``framing`` (a misframing phase with no complete word, then a readback)
   * - DR-12
     - A capture taken a fixed number of ring cycles after the snapshot request
       reads a half-updated snapshot when a core reset or a slow acknowledgement
       comes between.
     - low
     - The captured readback carries a status bit that tells whether the
       acknowledgement had returned.
     - ``ring`` (a capture before the acknowledgement, and one across a core
       reset)
   * - DR-13
     - Shifted state can hold pointer codes outside the Gray sequence, so
       functional operation directly after scan shift can misjudge fill levels.
     - low
     - Every domain must be reset together after scan shift.
     - scan shift simulation, which ends with the common reset and a short
       functional check
   * - DR-14
     - After a port reset the deserializer can complete a word before the lane
       map and enable copy are restored, so the word is remapped with the reset
       value of the map, or accepted on a port that the ring has disabled.
     - high
     - A port accepts no word until its configuration copy has been loaded after
       its reset. The copy follows the shadow while the port is held in reset,
       and counts as loaded at the first edge after the reset when a load has
       been seen with the ring running (``ring_run_seen``, the ring reset
       synchronized into the port clock), otherwise from the next load.
     - ``resets`` (port reset alone with a non-default lane map and with the port
       disabled, words sent from the first ``pN_clk`` cycle after the reset),
       ``update_in_reset``, ``spare_update_in_reset`` and
       ``update_after_ring_reset`` (lane map written while the port is held in
       reset), ``stale_spare_map`` (ring and port resets together, the port
       released first)
   * - DR-15
     - An asynchronous port reset just before an elastic-buffer write edge can
       clear part of an entry while the write pointer still advances, and the
       core then reads the half-cleared entry as a word.
     - high
     - The port reset acts synchronously on every register that feeds or
       controls buffer writes, and the buffer storage has no reset.
     - ``sweep_link`` (port reset asserted at each phase of a word's transfer into the
       buffer), sign-off clock-domain crossing check
   * - DR-16
     - A core reset during a readback tears the snapshot while the status bit
       still marks it valid.
     - medium
     - The snapshot registers have no reset and change only on a new request.
       The core reset withdraws the acknowledgement and clears the ring side's
       acknowledgement synchronizer, asserted at once and released through a
       reset synchronizer in ``cfg_clk``, so an acknowledgement already sampled
       by the ring is dropped and the request stays open. After its reset the
       core answers it with a snapshot of the cleared counters.
     - ``ring`` (a capture across a core reset loads status 0, and repeated
       captures without an update load the same snapshot), ``snapshot_withdrawn``
       (core reset after the first ``cfg_clk`` edge of a request)
   * - DR-17
     - No ring operation was defined to request a snapshot, so neither the RTL
       nor the testbench can tell when a capture holds current counters.
     - medium
     - ``cfg_update`` requests the snapshot and clears the status bit at that
       edge. A capture 8 or more ``cfg_clk`` cycles later loads the new snapshot.
     - ``ring`` (a capture in the cycle after an update loads status 0, and one 8
       cycles after it loads status 1 with counters from after the update)
   * - DR-18
     - The effect of the port enable on words already queued was undefined, so
       disabling a port could drop or split words, and its error counts were
       open.
     - low
     - The enable gates word acceptance in the port domain at word boundaries.
       Words already accepted are still sent, and a disabled port counts nothing.
     - ``framing`` (disable with words queued, all of them delivered, no errors
       counted while disabled, the next complete word accepted after re-enable)
   * - open 1
     - The sign-off clock check may time the falling-edge capture flops from the
       rising edge and place them outside the port-skew window.
     - closed
     - The sign-off clock check passed with no timing offset listed (port skew
       0.18 ns in run 012), so none is needed.
     - sign-off ``clocks``, 40 of 40 items, run 012
   * - open 2
     - The SRAM's address and data-in hold time is about 0.9 ns at the slow
       corner.
     - closed
     - Those pins are padded with delay cells, and the ECO adds one at every
       endpoint below 0.05 ns of hold. The worst SRAM input hold in run 012 is
       +0.044 ns at fast, with 5.3 ns of setup left.
     - sign-off ``slack`` at the slow and fast corners, run 012

ECO 1
-----

Release 1.2's change (lane map 5 frames from the spare lane, odd output parity) was
reviewed in the same way before the ECO was built, on its specification, its
edit list and its layout steps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-1
     - A frame read under a map copy that was never loaded. The copy has no reset,
       so after a port reset it can hold 5, and random data on the spare lane
       would then start words before the configuration arrives.
     - high
     - The spare lane frames only while the copy is loaded and holds 5; before the
       first load the frame pin is read. The copy counts as loaded from the edge
       after the fourth, so the pair at the fourth edge is framed from the pin,
       and a word begun there is dropped at the fifth edge, where the frame
       source changes (EB-3).
     - ``spare_reset`` (port resets with map 5 and random spare data in the load
       window, first words at edges 4, 5 and 6 with the pin at 0 and at 1, ring
       and port resets together with map 5 left in the copies), ``frame_source_reset`` and ``frame_source_load``
       (frame pin stuck at 1 and an idle spare lane through port resets and core
       and port resets together)
   * - ECO-2
     - The idle value of the output word. Inverting bit 35 as the XNOR of the word
       would make it 1 in every cycle without a grant, and the bus's idle value of
       zeros would change under the serializer.
     - medium
     - The per-source parity constant is inverted in the merger, so bit 35 stays 0
       without a grant and the idle word keeps its zeros (which have even parity
       and are no valid word).
     - every bench run: odd parity on every word of every source, and
       ``out_data`` zero in every idle cycle and in core reset from its first
       ``clk`` edge
   * - ECO-3
     - A specification delivered only as a patch. The interface document would
       still describe release 1.1, and a bench written from it would check the
       old parity and the old meaning of map 5.
     - medium
     - The interface document is edited in place for release 1.2 and says where
       release 1.1 differs; the bench change was written from it.
     - the patched bench fails on release 1.1's RTL (parity in every run; lost
       words in ``spare_rate``, ``map_change`` and ``spare_reset``)
   * - ECO-4
     - ECO goals taken from a netlist difference. The patched RTL synthesised
       alone differs from release 1.1's netlist in 11,257 of its 23,574 cells by
       name or type, so goals read from that difference would admit a new layout.
     - medium
     - The goals come from the edit list (17 cells, 46 nets to route) with stated
       allowances for hold cells, diodes and the router's rip-up, and were set
       before the layout steps ran.
     - sign-off ``goals`` and ``frozen`` of ``palila_rdm_eco1``
   * - ECO-5
     - Fill removed before the new wires are known. Density fill left in place
       blocks the new wires or breaks spacing beside them, and fill drawn before
       the routing would not fit the wires that follow.
     - medium
     - The first step removes the density fill and the filler cells, and the last
       adds fillers and fill again after every wire is routed, with the Activ fill
       drawn into the new GDS.
     - ``make eco-check-fill``, sign-off ``drc`` and ``lvs`` on the ECO's GDS,
       ``make eco-density``

Release 2.0: elastic buffer write data
--------------------------------------

The pair slots that replace the deserializer's shift register (plan, Release 2.0,
Elastic buffer write data) were worked through the cases below by the designers
of the change before it was committed, and then reviewed from outside it (see
`Release 2.0: review of the pair slots`_). Every bench run checks each delivered
word against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EB-1
     - Stale slot data after a mid-word frame. A frame strobe at pair 2 ends a
       word after slots 0 and 1 have loaded, and slots 2 and 3 still hold pairs of
       an older word. A word written without reloading them would be delivered
       with two stale pairs.
     - high
     - A word is written only after a framed pair and three unframed pairs in
       consecutive cycles, and each of them loads its own slot, so no written word
       holds a pair from before its frame. The word_error entry of the ended word
       does hold stale slots, and the parity check uses none of its data bits.
     - ``framing`` (frame strobes in pairs 1 to 3, a strobe in every pair, a link
       that never completes a word)
   * - EB-2
     - A word written while a slot of the next word has already loaded. With no
       idle slot between words, pair 0 of the next word is captured in the write
       cycle, and slot 0 loads at the edge that writes the entry.
     - high
     - The entry takes slot 0's value from before that edge, as it took
       ``history``'s, which also shifted at that edge. The path from the slots to
       the gated entry flops is the hold path that ``history`` had.
     - ``workload`` (every port streaming words with no idle slot, 100 M words/s
       sustained, no word lost)
   * - EB-3
     - A lane map change in mid-word. A change to or from map 5 switches the frame
       source between pairs, so a strobe can appear or vanish inside a word and
       leave slots loaded under two framings.
     - medium
     - The deserializer keeps the frame source of the cycle before. In the first
       pair read from a new source the word in progress is dropped uncounted and
       the pair is taken as if no word were in progress. The slots load on the
       same frame and pair count as ``word_done`` and ``word_error``, so a word is
       written only from four pairs framed by one source. The remap still takes
       the map of the last pair's capture.
     - ``map_change`` (updates to and from map 5 at every 10 ns of a word, with
       the frame on the pin, on the spare lane or on both), ``spare_rate``,
       ``spare_reset``, ``frame_source_map`` (map 7 to 5 with the frame pin stuck at 1
       and an idle spare lane); ``make deserializer-proof`` (every complete word
       framed by one source)
   * - EB-4
     - A port reset in mid-word. The slots have no reset, so after a reset between
       pairs they hold pairs of the abandoned word, and after power-up they are
       unknown.
     - medium
     - The port reset clears ``position``, ``word_done`` and ``word_error`` at a
       ``pN_clk`` edge, so the next word loads all four slots before its write.
       Unknown slots can reach only a word_error entry.
     - ``resets`` (each port reset alone in mid-traffic, the next word's first
       pair at the second, third and fourth edge), ``reset_random`` seeds 1 to
       4, ``sweep_link``, the four-state simulation of the RTL and of the
       synthesized netlist
   * - EB-5
     - A port enabled in mid-word. Slot loads gated by the port's enable would
       leave the first pairs of that word unloaded, while the word is accepted by
       the enable at its last pair.
     - medium
     - The slots load whether or not the port accepts words.
     - ``map_change`` (port enable and map 5 changed together at each pair of a
       word), ``framing`` (port enabled again during traffic)
   * - EB-6
     - Scan chain lengths. A slot register with a clock gate or extra flops would
       change the port chains.
     - low
     - The 48 slot flops replace the 48 ``history`` flops as plain flops with a
       load enable.
     - ``make synth``: 1,431 flops in each port domain, as with release 1.2's
       RTL

Release 2.0: review of the pair slots
-------------------------------------

The change was then reviewed by reviewers who had no part in it and had only the
requirements and the plan. Each case below gives what was done. The twelve bench
runs (``make bench``), ``make deserializer-proof`` and ``make
deserializer-proof-cases`` pass on this tree. No case called for a change of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EBR-1
     - Slots 1 to 3 missing their load while the word completes. If the slot
       enables took the frame from both beats, or from the pin's own register
       instead of the map 5 multiplexer, a frame only in the odd beat of pair k,
       or a stuck frame pin under map 5, would leave slot k with pair k of an
       older word. Its parity lane bits would still match.
     - high
     - None in the RTL, which was checked: the slot enables, ``word_done``,
       ``word_error`` and the next ``position`` all use the one ``frame`` signal
       (the even-beat sample, from the spare lane under a loaded map 5) and the
       one ``position`` register. Slot 0 loads on ``frame``, slot k on
       ``position`` k without it. The odd-beat frame sample is read nowhere. The
       plan's slot table now gives this single definition.
     - ``make deserializer-proof`` (every bit of the beat pair, the lane map and
       the loaded flag free in every cycle), ``make deserializer-proof-cases``
       (slot 2 loaded at position 1 refused). The write assertion and the
       directed bench runs asked for were not added.
   * - EBR-2
     - Identical output on twelve runs does not show that the slots are right. A
       stale slot shows only where its pair differs from the same pair of the
       word before, and the plan does not say which runs send such words.
     - medium
     - The equivalence check asked for is a project check. Release 1.2's
       deserializer, kept with the proof, and the new one, each through
       ``lane_remap``, share every input and start from a port reset with
       ``history`` and the slots at any value. Equal write enable and bit 40 in
       every cycle, and equal data in every entry without bit 40, are proven by
       k-induction (SBY, smtbmc with z3, depth 8).
     - ``make deserializer-proof`` (in CI), ``make deserializer-proof-cases``
       (slot 2 at position 1, a depth of 2 left undecided, no ``sby``, no design,
       each refused). The directed bench cases were not added.
   * - EBR-3
     - Slots without reset against the plan's Resets section, which had the port
       reset act on the registers that feed buffer writes. A framing error before
       the first complete word writes an entry with unknown slots, which the
       parity check reads.
     - medium
     - The slots stay without reset. The plan's Resets section now limits the
       port reset to the registers that control writes and names the data
       registers without reset, slots included. Unknown slots reach only
       framing-error entries, and the parity check loads ``out_data`` and the
       parity errors only for an entry with bit 40 clear (checked in the RTL), so
       they reach no register or counter beyond the buffer. The four-state
       simulation holds every link input at 0 and writes no entry, so it does not
       cover this path.
     - ``make deserializer-proof`` (slots at any value after a port reset, every
       entry without bit 40 equal to release 1.2's). The four-state run with a
       framing error as the first event of each port was not added.
   * - EBR-4
     - Core reset released in mid-word. Slot enables qualified by the write side
       being out of reset, or by the loaded flag, would write the first word
       after it with stale pairs.
     - low
     - None needed, checked in the RTL: the slot enables read ``frame`` and
       the pair count only. The port enable and the core reset do not reach them,
       and ``position`` is cleared by the port reset alone. The loaded flag
       enters only through the frame source, which selects the spare lane under
       map 5 and drops a word in progress when it changes, as it does for
       ``word_done`` and ``word_error``. A core reset holds the
       elastic buffer's write side, after the deserializer. The plan states this.
     - ``make deserializer-proof`` (``accept`` and the loaded flag free in every
       cycle). The bench case of a core reset released at each pair position was
       not added.
   * - EBR-5
     - The power baseline. Four 48-bit ``history`` registers are 192 flops, not
       the 384 quoted. Random data at 20 fJ per D transition give about 2.6 mW,
       half the 5.24 mW quoted, so "a quarter" cannot be turned into mW, and no
       saving is given against the budget.
     - low
     - Recounted in release 1.2's final DEF: the 384 instances named after
       ``history`` are its 192 sg13g2_sdfrbpq_1 flops (48 per port) and the 192
       sg13g2_tiehi cells on their reset pins, so the 1,431 flops per port domain
       stand. The plan now says so, keeps 5.24 mW and 0.66 mW as the breakdown's
       measured figures without splitting them, and gives no saving in mW. The
       workload's data pattern is not stated.
     - the release 2.0 build's per-instance power breakdown, not yet run
   * - EBR-6
     - Overstated reasons for the slots over forced data. A forcing gate at the
       bus root also quiets the fanout buffers. A clock gate is not a flop, so
       "no clock gate, so 1,431 flops" does not follow. The bus still changes in
       every port cycle. Forcing does better on a disabled port or a frame in
       every pair.
     - low
     - The plan restates the reasons: the transition bound holds for any data
       while every word is written, the fanout buffers are quiet under either
       form, the flop count follows from 48 slots replacing 48 flops, and up to a
       quarter of the bus changes in every cycle. It names the cases where forcing
       does better. A clock gate on the slots has not been evaluated, so no
       reason is given for leaving them ungated.
     - the release 2.0 build's power breakdown, not yet run

The review found no fault in the latency, the scan chains or the lane remap. It
could not judge two points from the plan, which the RTL settles: ``position`` is
a two-bit binary count, and slot 0's enable runs from the rising-edge beat pair
register to the slots on the next rising edge, a full ``pN_clk`` cycle. The stitch
stage writes the chain list again, and the shift simulation runs on it, when the
release 2.0 layout is built.

Release 2.0: clock gating
-------------------------

The clock gates of the plan (Release 2.0, Clock gating) were worked through the
cases below by the designers of the change. The twelve bench runs give the same
output as before the change. Sign-off's coverage and mutants were run on the
gated RTL with seeds 1, 2 and 3. The own bench reached
100% of lines and 99.3% of branches, and caught 29, 29 and 28 of 30 mutants and
20, 19 and 18 of 20 control mutants. The survivors are of the kinds listed in
Palila-RDM verification (section Mutants), but for one in CG-4. The enable of a
bank address gate stuck at 1 was drawn once and set aside by sign-off's rule for
a RAM's idle pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CG-1
     - An enable that misses a load cycle. With the hold multiplexers gone, a
       gated register keeps its value in any cycle in which its enable is low, so
       a missed cycle leaves a pointer behind, drops a count or delivers an old
       word. ``written_pointer`` and the bank addresses loaded in every cycle in
       release 1.2 and have no load condition of their own.
     - high
     - Each enable is the old load condition. ``written_pointer`` opens on the
       registered write request of either bank, which is set exactly in the
       cycle after ``write_pointer`` moved, and in every other cycle the two
       pointers are equal. A bank address opens on a request to its bank, the
       only cycles in which the macro reads it. An enable stuck at 1 on these two
       gates behaves as release 1.2 and cannot be caught at the ports.
     - every bench run (each delivered word against the reference model,
       ``workload`` at 100 M words/s with no word lost), the event FIFO and
       elastic buffer unit benches, sign-off ``mutants`` (a parity counter's
       enable with one nibble's error stuck at 1, caught by ``reset_random``)
   * - CG-2
     - An enable that glitches or arrives late at its gate. The gate's clock pin
       is earlier than its registers' by the gated branch, about 0.4 ns at slow,
       and enables that start at gated registers such as ``read_pointer`` and
       ``read_index`` launch that much later.
     - medium
     - sg13g2_slgcp_1 holds its enable in a latch while ``clk`` is high, so a
       change after the rising edge reaches the registers only at the next one.
       Every enable starts at registers of its own unit or the next, through the
       load logic that already fed the registers' D pins, and none at the
       merger, the prefetch queues, the bank data registers or the capture flops.
       The worst new enable has 6.12 ns of setup slack in the estimate on the
       synthesized netlist (slow, ideal clocks, no wires), against 6.38 ns for
       the elastic buffer's existing output gate.
     - OpenSTA on the synthesized netlist (estimate). Sign-off ``slack`` with
       the gating checks at slow on the release 2.0 layout, not yet run.
   * - CG-3
     - A saturating counter behind a gate. With the gate open the next value must
       be release 1.2's, and a parity counter's increment of zero, which the old
       form added in every cycle without an error, would hide a wrong enable.
     - medium
     - The parity, framing and overflow counters still saturate at 65,535 when
       their gate opens. A parity counter adds one, or two when both nibbles of
       its lane failed, and the framing counter adds one.
     - ``framing`` (65,536 framing errors, one more than the counter holds), the
       extra bench ``saturate`` (every counter at its limit, then held there),
       sign-off ``mutants`` (the framing counter's limit, caught by ``framing``,
       and the parity counter's, caught by ``saturate`` alone)
   * - CG-4
     - A reset while a gated clock is stopped. A counter or pointer whose gate is
       closed sees no clock edge during a core reset.
     - medium
     - The counters, the event FIFO's pointers and the elastic buffer's read
       pointer keep their asynchronous reset, which needs no clock. The read
       pointer's gate also opens while ``read_hold`` is set, so a port reset
       alone still clears it through the hold. ``out_data`` and the bank
       addresses have no reset, as before.
     - ``resets`` (core reset alone in mid-traffic with one bit flipped in 10%
       of the words, counters read back against the model), ``sweep_link``
       (core and port resets at each cycle of an elastic buffer transfer), the
       four-state simulation of the RTL and of the synthesized netlist. Sign-off's
       mutant that leaves ``read_code`` out of the clear under ``read_hold``
       (seed 3, 15) survives the top-level bench, because ``read_code`` is then
       one step ahead only until the first read after the hold and moves the
       write side's full flag alone. The elastic buffer unit bench fails on it
       (not full after ``EB_DEPTH`` words with ``clk`` stopped), but sign-off
       does not run that bench.
   * - CG-5
     - Scan shift through gated registers. A gated flop that is not clocked in
       shift breaks its chain, and a flop added or moved to another clock would
       change the chains' lengths or domains.
     - medium
     - Every gate has ``scan_en`` on its test enable, so it passes ``clk``
       throughout shift. A gate adds no flop, and the flops per clock domain are
       unchanged (9,244 in all, 3,066 on ``clk``, 1,431 in each port domain, 454
       on ``cfg_clk``).
     - ``make synth`` (flop counts by clock domain, traced through the gates,
       and every gate's ``SCE`` on ``scan_en``). The scan shift simulation
       through every chain runs on the stitched layout and has not been run on
       the gated RTL.

Release 2.0: plan
-----------------

The release 2.0 plan (Palila-RDM plan, Release 2.0) was reviewed before work
started, on the requirements and the plan only, by a reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - The power cut taken from an old buffer count of an early netlist, most of
       whose buffers sit behind gates with low enables, so that removing them
       would save little.
     - high
     - The budget rests on sign-off's per-instance power of release 1.2's layout,
       and each change names the figure of the project's breakdown that it cuts.
     - ``make power-breakdown`` on the baseline (run 018); sign-off's goals
       ``clock_power_mw`` and ``power_mw`` on the release build
   * - R2-2
     - A shorter ``clk`` tree makes the block's registers clock earlier than the
       timing model that the chip's tree is balanced against, and takes hold
       margin from the serializer and the hit processor, which block sign-off
       does not see.
     - high
     - The tree stage makes up ``clk``'s mean latency at the root to release
       1.2's, where common-path pessimism removal takes its variation out.
     - ``make check-clock-latency`` (within 0.1 ns of 2.619 ns at slow and 1.101
       ns at fast), run by release 2.0's ``make signoff``, and its bad inputs
   * - R2-3
     - A gate adds about 0.4 ns to its registers' clock at slow, and its enable
       must meet setup at an earlier clock pin; on the merge and grant stage that
       delay comes off a one-cycle path.
     - medium
     - No new gate on registers that launch or capture the merge and grant stage,
       the SRAM read path or the DDR capture; the gated registers are named in the
       plan.
     - the plan's trace of the enables and fanout (Clock gating); sign-off's setup
       at slow per group on the release build
   * - R2-4
     - A gate whose enable repeats the load condition of a register that keeps its
       hold multiplexer behaves the same with the enable stuck at 1, so its mutant
       survives, and the locked bench cannot gain a test.
     - medium
     - Gated registers load without a hold multiplexer.
     - sign-off's mutants on the gated RTL (Palila-RDM verification, Release
       2.0)
   * - R2-5
     - The LEF abstract blocks whole layers, so it would not show a macro moved by
       10 um or a shifted strap.
     - medium
     - The floorplan check holds the macros' origins and orientations and the
       straps' positions to release 1.2's (``flow/reference/floorplan_r12.txt``),
       and the LEF is compared with release 1.2's.
     - ``make check-floorplan-final``, ``make check-floorplan-cases`` (a bank moved
       10 um, a Metal5 strap moved 2 um, each refused), ``make check-lef``

Release 3.0: plan
-----------------

The release 3.0 plan (Palila-RDM plan, Release 3.0) was reviewed before the
floorplan was kept, on the requirements and the plan only, by a reviewer with no
part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - In the slot the floorplan netlist fills about 68% of the core, while the
       requirements size the outline from 53% starting utilization, and no
       accepted ``EB_DEPTH`` comes near 53%. The south band shrinks from about 1.6
       to 1.11 mm2.
     - high
     - The plan states that the slot replaces the 53% rule for this derivative
       only, releases 1.0 to 2.0 keep it, and each run gives the utilization it
       measures; the south band's density is judged at placement and global
       route before the floorplan is kept.
     - the floorplan stage's print (68.24%), ``make floorplan-trial`` and the
       trial global routes (run 022); the floorplan check's utilization record
   * - R3-2
     - The clock-slew margin of 135 ps is set at typical, while the requirements
       ask for clock slew at every corner where the constraints limit the
       clock-path transition.
     - medium, in part rejected
     - The constraints set no clock-path transition limit, and sign-off's
       clock-pin slew limit is defined at typical, so the margin stays there; the
       run record gives the slew at slow and fast.
     - sign-off's ``clocks`` under the locked 135 ps; the ``pin_slew`` rows of
       ``make reports`` at each corner (run 023)
   * - R3-3
     - The cells and banks keep their Activ while the lost area was fill, so the
       Activ density can fall under 35% in the smaller die.
     - medium
     - Release 2.0's density is split by cells, banks and fill before the
       floorplan is kept, the fill targets a point above each minimum, and
       ``make density`` fails under that margin. The metal layers, not Activ,
       turned out short with release 2.0's fill settings, and the fill was set
       again.
     - run 021 (split and estimate), ``make density`` and
       ``make check-density-cases`` on the release build (run 023)
   * - R3-4
     - The plan's first core was off the site and row grid, so a floorplan check
       written from its figures would fail.
     - low
     - The core is 3,832 sites by 298 rows, 1,839.36 x 1,126.44 um, with 20.48 um
       east and 25.88 um north.
     - the floorplan stage's grid check; ``make check-floorplan-final`` against
       ``flow/reference/floorplan_r30.txt``
   * - R3-5
     - The trigger for a trial global route was stated both as a core narrower
       than about 1,820 um and as a centre gap below 150 um, which disagree for
       the slot's core.
     - low
     - The trigger is a centre gap below 150 um, and the slot's 132.5 um gap got
       its trial global route before the floorplan was kept.
     - run 022

Release 3.1: plan
-----------------

The release 3.1 plan (Palila-RDM plan, Release 3.1) was reviewed on the
requirements and the plan only, before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31-1
     - A spare flop could not be clocked, reset or scanned in metal only. The
       fanout limit of 8 holds on clock, reset and ``scan_en`` nets and the tree
       builder fills its leaves to it, so a fix that adds a state bit would put a
       ninth sink on a leaf, a new buffer would need base masks, and the group's
       buf_4 would clock the flop a stage late against the thin hold margin at
       fast.
     - high
     - Each spare flop is a sink of the tree of its surroundings' clock when the
       tree is built, and its CLK moves to a tie cell before routing, so that a
       leaf beside every group keeps a free place. RESET_B is on the domain's
       reset and SCE on ``scan_en`` in the base layout.
     - ``make check-spare-leaves`` on the final database (each spare flop's leaf
       and its sinks, at most seven) and its cases
   * - R31-2
     - Antenna repair of a fix would need new diodes. A spare input tolerates
       about 230 to 480 um of Metal2 or Metal3, a channel spare driven from the
       south band has about 360 um of route, and the flow's repair adds diode
       cells, which a metal-only change cannot.
     - medium
     - Three unconnected sg13g2_antennanp cells in each group; a fix repairs
       antennas only with layer changes and those diodes.
     - the floorplan check (every group's diodes in place and unconnected);
       sign-off's antenna and frozen checks on the fix itself, which is not part
       of release 3.1
   * - R31-3
     - ``make ci`` runs the flow through placement and holds the placed design to
       the floorplan reference, while the groups were to be created after global
       placement, so the check would either fail on every landing or skip the
       groups until a full build.
     - medium
     - The groups are created and set FIXED at the end of the global placement
       stage, before legalization, within the flow that ``make ci`` runs.
     - ``make check-floorplan`` in ``make ci``, and ``make check-floorplan-cases``
       (a missing group and a moved group refused)
   * - R31-4
     - The 120 um distance did not hold everywhere. The strips beside the upper row
       lie about 256 um from the nearest channel group, and four south-band rows
       hold 120 um only while the band is at most 616 um tall.
     - low
     - One group in each strip beside the upper row, folded over two rows, and the
       number of south-band rows set from the band height so that the row pitch
       is at most 154 um.
     - the floorplan check's largest distance from a site to a group's centre,
       held to 120 um

Release 3.2: plan
-----------------

The release 3.2 plan (Palila-RDM plan, ECO 2 (release 3.2)) was reviewed on the
requirements and the plan only, before the edit list was written. The credit loop
was worked cycle by cycle at a return delay of 7 and of 1, through a core reset
and at the ceiling of 10, and no fault was found in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R32-1
     - Hold from ``out_credit`` into the new register had no repair. The minimum
       input delay is 0 ns and the register's clock arrives about 0.9 ns after
       the pin's edge at fast, so its D was estimated to need about 0.8 ns of
       delay from the pin, and the plan repaired only the register-to-count side.
     - high
     - The earliest arrivals on the ``out_credit`` path and the clock at each
       candidate leaf are reported at fast on release 3.1's extracted database
       before a group is chosen, and the tap and group are chosen from it. The
       report showed the pin's 820 um wire reaching the count's readers about
       0.1 ns after the candidate leaves, so the register sits at the wire's far
       end with no added delay.
     - ``make eco-arrival``; sign-off's hold at fast on ``palila_rdm_eco2`` and
       ``make eco-new-paths`` (pin to register, register to count)
   * - R32-2
     - Routing on the routed database would change the held layers. The detailed
       router rips up and reroutes neighbours and clock trunks whatever their wire
       type, so a neighbour on Metal5 and Via4 would be rerouted and the mask set
       would grow.
     - medium
     - The edit nets are routed in a scratch database read from the DEF, with
       every other net held as special wiring, on Metal1 to Metal4 only, and
       their wiring is spliced into the database. The rerouted-net goal is set
       from the edit list's nets.
     - sign-off's frozen check with the held layers and the ``nets_rerouted``
       goal; ``make eco-mask-list``
   * - R32-3
     - The register's leaf could be behind a clock gate. Many ``clk`` registers
       sit behind clock gates since release 2.0, and a register on a gated leaf
       would lose credits while the gate is closed, or count one credit in every
       cycle of a closed gate.
     - medium
     - The leaf must be on the ungated ``clk`` tree, a rule applied before
       distance, and the arrival report gives each candidate leaf's path from
       ``clk``.
     - ``make eco-check-spare-leaves`` (the register's leaf, its sinks and its
       path from ``clk``); the ECO bench's credit tests
   * - R32-4
     - Left off the chains, the register would hold 0 at every capture, so stuck-at
       faults on its output, the increment term and the ``out_credit`` input cells
       would go undetected, and shift hold from the chain predecessor can fail
       within the 0.24 ns spread of ``clk`` at fast.
     - medium
     - The register joins the nearest ``clk`` chain in metal between two
       neighbours, with the group's buffer allowed on the shift path for hold. It
       needed none: shift hold into the register is +0.032 ns at fast.
     - ``make eco-scan-shift`` on the ECO's netlist with its chain list, ``make
       eco-check-chains`` with chain 4 at 1,023
