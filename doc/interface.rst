Palila-RDM interface
====================

Palila-RDM merges the event words of four neighbouring readout chips, received on
four source-synchronous DDR links, with the chip's own hits from the local hit bus,
and sends one 36-bit word per core cycle to the uplink serializer under credit flow
control. This document specifies what is seen at the ports and in the configuration
ring. It is the reference for the testbench and the reference model. It describes
the design from release 1.2 on; what earlier releases did differently is in
the release notes (Palila-RDM releases).

Ports
-----

All times are in ns. Inputs are timed against the clock given; every clock is
asynchronous to every other. Every clock is within 0.5% of its stated frequency.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 117.6 MHz (8.5 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pN_clk`` (N = 0 to 3)
     - in
     - 1
     - 
     - forwarded clock of port N, 50 MHz (20 ns)
   * - ``pN_rst_n``
     - in
     - 1
     - async
     - reset of port N's link domain, active low
   * - ``pN_frame``
     - in
     - 1
     - ``pN_clk``, both edges
     - frame strobe, DDR
   * - ``pN_lane[5:0]``
     - in
     - 6
     - ``pN_clk``, both edges
     - data lanes 0 to 3, parity lane 4, spare lane 5, DDR
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - hit bus word valid
   * - ``hit_data[31:0]``
     - in
     - 32
     - ``clk``
     - hit bus word
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - hit bus can accept a word in this cycle
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``out_data[35:0]``
     - out
     - 36
     - ``clk``
     - output word
   * - ``out_credit``
     - in
     - 1
     - ``clk``
     - one credit returned by the serializer
   * - ``cfg_clk``
     - in
     - 1
     - 
     - configuration ring clock, 20 MHz (50 ns)
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration ring reset, active low
   * - ``cfg_in``
     - in
     - 1
     - ``cfg_clk``
     - ring serial input
   * - ``cfg_shift``
     - in
     - 1
     - ``cfg_clk``
     - shift the ring by one bit
   * - ``cfg_capture``
     - in
     - 1
     - ``cfg_clk``
     - load the readback image into the ring
   * - ``cfg_update``
     - in
     - 1
     - ``cfg_clk``
     - copy the ring's configuration fields into the shadow registers
   * - ``cfg_out``
     - out
     - 1
     - ``cfg_clk``
     - ring serial output
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain clock
     - scan chain inputs, unused in functional operation
   * - ``scan_out[7:0]``
     - out
     - 8
     - chain clock
     - scan chain outputs, each the last flop of its chain

In functional operation ``test_mode`` and ``scan_en`` are held at 0, and
``scan_out`` carries the state of each chain's last flop, which has no function
there. The scan ports are described under `Scan`_.

Port links
----------

Beats
~~~~~

A word occupies four cycles of ``pN_clk``, which is eight beats. Beats are named
by the clock edge that launches them. In the k-th cycle of a word (k = 0 to 3)
the transmitter launches beat 2k on the rising edge of ``pN_clk`` and beat 2k+1 on
the falling edge that follows. Lanes and frame change between 1.0 and 4.5 ns after
the launching edge. The block captures each beat on the opposite edge that follows
its launch, so beat 2k is captured on a falling edge and beat 2k+1 on the next
rising edge. A beat pair is a falling-edge sample together with the rising-edge
sample that follows it, and holds beats 2k and 2k+1.

Word format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Beat b (0 to 7)
   * - ``pN_frame``
     - 1 in beats 0 and 1, 0 in beats 2 to 7 (``pN_lane[5]`` carries the frame
       instead under lane map 5)
   * - ``pN_lane[l]``, l = 0 to 3
     - event bit 8l + b
   * - ``pN_lane[4]``
     - parity bit b: even parity of data lane (b mod 4) over beats 4(b div 4) to 4(b div 4) + 3
   * - ``pN_lane[5]``
     - spare lane: a copy of the failed lane, when the transmitter has remapped
       one, or the frame strobe, when it has moved the frame there

Each data lane carries one byte of the event, least significant bit first. Parity
bit b is the XOR of event bits 8l + 4h to 8l + 4h + 3, with l = b mod 4 and
h = b div 4, so every parity error is charged to one data lane. Parity bits 0 to 3
cover the low nibbles of lanes 0 to 3 and parity bits 4 to 7 the high nibbles.

Framing
~~~~~~~

The deserializer reads the frame strobe in the even beats only (the falling-edge
sample of each beat pair). While it waits for a word, a beat pair whose even-beat
frame sample is 1 starts a word, and any other beat pair is an idle slot. Words may
follow each other with no idle slot, and idle slots may be of any number.

A beat pair whose even-beat frame sample is 1 while a word is in progress (pairs
1 to 3 of the word) ends that word and starts a new one at this pair. The word that
was ended is discarded and counted once in the port's framing-error counter. A link
that sends a frame strobe in every pair therefore counts a framing error for every
pair after the first, and a link that never completes a word is still counted.

The deserializer holds each beat pair of a word in a slot of its own, which loads
once per word, and the word enters the elastic buffer in the port cycle after its
fourth pair is captured. The buffer's inputs therefore change at most once per word
and not in every port cycle, which keeps the power of its 1,312 flops per port
low, and a shift register of the last four pairs would give the same words and the
same timing. The slots have no reset. An entry written for a framing error carries
whatever the slots hold, and that data is never used.

Under lane map 5 the deserializer reads the frame strobe from the even-beat sample
of the spare lane (``pN_lane[5]``) in place of ``pN_frame``. That sample is taken by
the same flops and on the same edges as the frame pin's, so the rules above apply
to it unchanged. The frame source follows the port-domain copy of the lane map in
the cycle that reads the beat pair, and the spare lane frames only while the
port's configuration copy is loaded (see `Resets`_) and holds 5. Before the first
load after a port reset the frame pin is read, whatever the copy holds, because the
copy has no reset. The frame source therefore changes when the copy's map changes
to or from 5, and at the first edge at which the copy counts as loaded after a port
reset under map 5. A word in progress when the source changes is discarded
uncounted, and the first beat pair read from the new source is taken as if no word
were in progress, so it starts a word if it carries the strobe. No word is made of
pairs framed by two sources. The transmitter must send the frame strobe on both
``pN_frame`` and the spare lane from before a ``cfg_update`` that sets the map to or
from 5 until 1 us after it.

A word that is complete is accepted when the port is enabled and its configuration
has been loaded (see `Resets`_). The port enable and lane map that apply to a word
are the port-domain copies at the moment the word's last beat pair is captured.

Lane remap
~~~~~~~~~~

Each port has a three-bit lane map. A value m of 0 to 4 replaces the eight bits of
lane m (data lane 0 to 3, or the parity lane for m = 4) with the eight bits of the
spare lane, beat for beat. The values 5, 6 and 7 replace no lane, and software
writes 7 for no remap. The value 5 moves the frame strobe to the spare lane (see
`Framing`_), so it serves a port whose frame lane has failed.
The remap is applied before the parity check, so a failed lane that is remapped
gives no parity errors.

Parity check
~~~~~~~~~~~~

For every accepted word the block compares the eight parity bits with the event
after remap. Each parity bit that differs adds one to the parity-error counter of
its data lane (b mod 4), so a word adds 0, 1 or 2 to each of the four counters.
A word with parity errors is still delivered. The parity lane itself is not
delivered, and the output parity is generated afresh.

Port enable
~~~~~~~~~~~

A disabled port accepts no word. The enable acts at word boundaries in the port
domain: a word is accepted only if its port was enabled when its last beat pair was
captured. A disabled port counts neither framing nor parity errors, and words that
it accepted before it was disabled are still delivered. Re-enabling a port
accepts the next complete word.

Event FIFO and overflow
~~~~~~~~~~~~~~~~~~~~~~~

Each port holds at least 1,024 and at most 1,040 accepted words that have not yet
reached the output register. While it holds its maximum, an accepted word is
dropped and adds one to the port's overflow counter. Dropped words are always the
newest, so the words delivered from a port are always in the order the port
received them, without duplicates, and a word is either delivered intact or
counted as dropped.

Elastic buffer
~~~~~~~~~~~~~~

Each port's elastic buffer holds ``EB_DEPTH`` entries, 32 as built. Every word that the
port accepts takes one entry, and so does every framing error that it counts. The
buffer cannot fill while ``clk`` runs, because the core takes an entry from it at
least every second cycle. If ``clk`` stops while a port receives words, the port
keeps the first ``EB_DEPTH`` entries and delivers their words, in order, once
``clk`` runs again.

A word or framing error counts against these entries when the beat pair that
completes or ends its word is captured between 100 ns before the last rising edge
of ``clk`` and 100 ns after the first rising edge once ``clk`` runs again. A port
must not be sent more than ``EB_DEPTH`` of them in that time. A word completed later is
accepted as usual.

Hit bus
-------

A hit word is transferred in every ``clk`` cycle in which ``hit_valid`` and
``hit_ready`` are both 1. ``hit_ready`` is a register output. It depends only on
the state at the start of the cycle, never on ``hit_valid`` in the same cycle.
``hit_data`` need only be stable in a transfer cycle. ``hit_valid`` may fall without
a transfer. Once it has risen after a reset, ``hit_ready`` is 1 in every cycle that
begins with fewer than two words in the buffer. The hit bus buffer holds two words, and accepts one word per cycle as
long as the merger takes one word per cycle from it. The hit bus offers up to
50 M words/s.

Output bus and credits
----------------------

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``out_data[31:0]``
     - event word
   * - ``out_data[34:32]``
     - source: 0 to 3 for port 0 to 3, 4 for the hit bus
   * - ``out_data[35]``
     - odd parity of bits 34 to 0 (the XNOR of those bits)

A word is delivered in every ``clk`` cycle in which ``out_valid`` is 1. Each word
is delivered exactly once. While ``out_valid`` is 0, ``out_data`` is all zeros, from
the first rising ``clk`` edge of a core reset on. That idle value has even parity,
so it is never a valid word.

Credit count
~~~~~~~~~~~~

The merger keeps a credit count C and a credit register r. C is 10 during core
reset and in the first cycle after it ends, and r is 0 during core reset. Let g(t)
be 1 when the merger grants a word in cycle t, and c(t) be the value of
``out_credit`` in cycle t. Then

* r(t + 1) = c(t) when the core is not in reset in cycle t,
* ``out_valid`` in cycle t + 1 equals g(t),
* g(t) can be 1 only when C(t) > 0,
* C(t + 1) = min(10, C(t) - g(t) + r(t)).

A credit returned in cycle t is therefore in r in cycle t + 1, can be spent in
cycle t + 2, and the word appears at the output in cycle t + 3. ``out_credit`` is
ignored while the core is in reset, the last cycle of a reset included, and a credit
held in r when a core reset begins is lost with it. The serializer's contract is to return the
credit of a word delivered in cycle u no later than cycle u + 7. Each credit then
serves one word every d + 3 cycles, where d is the return delay, so 10 credits
allow one word per cycle for d of at most 7. Credits that are outstanding when the
core is reset are void, since the serializer is reset by ``rst_n`` too.

Release 3.1 and earlier have no credit register and 8 credits: C is 8 during core
reset and in the first cycle after it, C(t + 1) = min(8, C(t) - g(t) + c(t)), a
credit returned in cycle t can be spent in cycle t + 1, and the contract is a
return no later than cycle u + 6. Release 3.2 and later therefore need a serializer
with a ten-word input buffer, which release 3.1's eight-word serializer does not have.

Merging
~~~~~~~

In each cycle the merger grants one of the five sources that has a word ready, if
C > 0. It serves the sources in round-robin order 0, 1, 2, 3, 4, starting after the
source granted last and skipping sources that have nothing ready. The order of
words from different sources is therefore free within that rule, and the order
within one source is kept. While every source has words waiting, each source gets
one cycle in five. After a core reset the round robin starts at source 0.

Latency
~~~~~~~

The latency L is the longest time from a word's arrival to its grant when the
merger is free and C > 0.

* Port word: the word arrives at the rising edge of ``pN_clk`` that ends its beat 7
  (the rising edge after the falling edge that launched beat 7). L = 400 ns to
  the cycle in which ``out_valid`` carries it.
* Hit word: the word arrives in its transfer cycle. L = 8 ``clk`` cycles to the
  cycle in which ``out_valid`` carries it.

A merge bubble is a cycle t + 1 in which ``out_valid`` is 0 although C(t) > 0 and
some word that has not yet been delivered arrived more than L before cycle t.
There is none in correct operation. After a ``clk`` stop, L and the bubble rule
apply to words that arrive 1 us or more after ``clk`` runs again.

Configuration ring
------------------

Operation
~~~~~~~~~

The ring is a shift register of 401 bits, ring[0] to ring[400], clocked by the
rising edge of ``cfg_clk``. ``cfg_out`` is ring[0]. At each rising edge:

* if ``cfg_capture`` is 1, every bit of the ring is loaded with its readback value
  (below), and ``cfg_shift`` is ignored;
* otherwise, if ``cfg_shift`` is 1, ring[i] takes ring[i + 1] and ring[400] takes
  ``cfg_in``;
* if ``cfg_update`` is 1, the shadow registers take the configuration fields of
  the ring as they were before this edge, and a counter snapshot is requested.

Capture and update may be given together. The update then takes the ring's
contents before the capture, and the capture loads the status bit and the shadow
registers as they were before the update.

Ring map
~~~~~~~~

Multi-bit fields are stored least significant bit at the lower index, so they
leave ``cfg_out`` least significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update
     - Capture loads
     - Default
   * - 0
     - snapshot status
     - 
     - 1 if the latest snapshot request has been acknowledged
     - 
   * - 1 + 4N
     - port N enable
     - shadow
     - shadow
     - 1
   * - 2 + 4N to 4 + 4N
     - port N lane map
     - shadow
     - shadow
     - 7
   * - 17 + 96N + 16l to 32 + 96N + 16l, l = 0 to 3
     - port N parity errors of data lane l
     - 
     - snapshot
     - 
   * - 81 + 96N to 96 + 96N
     - port N framing errors
     - 
     - snapshot
     - 
   * - 97 + 96N to 112 + 96N
     - port N overflow words
     - 
     - snapshot
     - 

The counters are 16 bits and saturate at 65,535. They are cleared by a core reset
and by nothing else.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The shadow registers are copied into each port domain by a request and acknowledge
loop that runs continuously while ``cfg_clk`` and ``pN_clk`` run, also while the
port is held in reset. Each copy equals the shadow at most 1 us after a
``cfg_update``, after a ring reset ends, or after the port's reset ends, whatever
the order and spacing of updates and resets. Within that 1 us the moment at which a
copy changes is not specified, so a word may be taken with the value before or
after the change. A port-domain copy never takes a value that the shadow did not
hold. ``cfg_clk`` may stop at any time, and ``pN_clk`` between words. Each copy
then equals the shadow at most 1 us after ``cfg_clk`` and its ``pN_clk`` run again.

When the ring reset and a port's reset are both low for at least 400 ns at the
same time, the first copy that the port loads after its reset is the shadow as it
stands after the ring reset (its defaults, or a later update). A value from
before the ring reset is never loaded then, even if the port's reset ends first.

Counter snapshot
~~~~~~~~~~~~~~~~

Each ``cfg_update`` requests a snapshot, and the status bit is 0 from that edge on.
A request is open from its ``cfg_update``, or from the end of a ring reset, until
the status bit is 1. The core copies all 24 counters into the snapshot registers in
one ``clk`` cycle, and acknowledges. The status bit becomes 1 when the
acknowledgement reaches the ring domain, at most 8 ``cfg_clk`` cycles after the
request (an update or the end of a ring reset), counted from the end of any core
reset or ``clk`` stop in between. Every parity, framing and overflow event is
counted within 1 us of running ``clk`` after its word or framing error arrives. A
capture loads the snapshot registers and the status bit together, so:

* a capture 8 or more ``cfg_clk`` cycles after an update, with no core reset in
  between, loads counters from after the update and status 1;
* a capture in the cycle after an update loads status 0;
* repeated captures with no update load the same snapshot.

The snapshot registers change only when the core takes a snapshot. A core reset
withdraws the acknowledgement, so the status bit is 0 within 4 ``cfg_clk``
cycles of ``rst_n`` falling when a request is open, and the core takes a new
snapshot of the cleared counters after the reset. A core reset with no request
open leaves the snapshot and status as they were. A ring reset requests a
snapshot when it ends.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously. Every
reset must be held low for at least 400 ns, with every clock running at its
functional frequency, and may be applied at any time and in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - every elastic buffer, event FIFO and prefetch queue, the hit bus buffer, all
       counters, the credit count (to 10, 8 in release 3.1), the credit register, the
       output register
     - configuration shadow and port-domain copies, snapshot registers
   * - ``pN_rst_n``
     - port N's capture, deserializer and elastic buffer, and the loaded state of
       its configuration copy (the copy itself has no reset)
     - words already in port N's event FIFO, which are still delivered; the counters
   * - ``cfg_rst_n``
     - the ring (configuration fields to their defaults, every other bit to 0),
       the shadow registers (to their defaults) and the snapshot request
     - traffic, which continues; the port copies follow the defaults within 1 us

While a domain is in reset, no interface behind it accepts a transfer:

* ``hit_ready`` is 0 while the core is in reset and rises no earlier than the
  third and no later than the eighth rising ``clk`` edge after ``rst_n`` rises;
* ``out_valid`` is 0 and ``out_credit`` is ignored while the core is in reset;
* a port accepts no word while it or the core is in reset, and none until its
  configuration copy has been loaded after its reset. A word whose first beat
  pair is captured at one of the first three rising edges of ``pN_clk`` after
  ``pN_rst_n`` rises is ignored without counting. Every word that starts 1 us or
  more after the port's reset, the core reset and the ring reset have all ended
  is accepted;
* in functional operation, when ``pN_rst_n`` rises while the core and the ring
  have been out of reset for at least 1 us, and the ring is not reset in the next
  1 us, the copy is loaded at once. Every word whose first beat pair is captured
  at the fourth rising edge of ``pN_clk`` after ``pN_rst_n`` rises, or later, is
  then accepted. A framing error whose ending pair is captured at the fifth or
  sixth rising edge after ``pN_rst_n`` rises may go uncounted. Under lane map 5 the
  pair captured at the fourth edge is still framed from ``pN_frame``, because the
  copy counts as loaded from the next edge on. A word that starts there is
  discarded uncounted at the fifth edge, where the frame source changes (see
  `Framing`_), and every word whose first beat pair is captured at the fifth edge
  or later is accepted;
* while the ring is in reset, ``cfg_shift``, ``cfg_capture`` and ``cfg_update``
  are ignored and ``cfg_out`` is 0. In functional operation ``cfg_shift`` and
  ``cfg_capture`` are ignored at the first two rising edges of ``cfg_clk`` after
  ``cfg_rst_n`` rises, may be ignored at the third, and act from the fourth. The
  shadow registers ignore ``cfg_update`` at the first four of those edges, may
  ignore it at the fifth, and take it from the sixth.

A port reset discards the word being assembled and the words in its elastic
buffer, uncounted. A word of port N that arrived more than 400 ns before
``pN_rst_n`` fell is delivered, unless ``clk`` was stopped within the 1 us before
the fall, when the words still waiting in the elastic buffer are discarded too. A
word that arrived after the fall is not delivered. A word in between is either
delivered intact, in order, or lost. A port reset never
corrupts, duplicates or reorders a word that is delivered.

A core reset loses every word that has not been delivered. Words that arrive
while the core is in reset are not accepted.

After scan shift every domain must be reset together, since shifted state can
hold pointer codes that normal operation never reaches.

Scan
----

The block has full scan in eight chains, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
   * - 0 to 3
     - ``p0_clk`` to ``p3_clk``
   * - 4 to 6
     - ``clk``
   * - 7
     - ``cfg_clk``

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional
operation, except that each internal reset follows its pin directly, in assertion
and in release, and a reset of one domain no longer reaches the registers of
another. The elastic buffer between two domains must then be reset through both
pins together. ``scan_out`` is undefined in this mode.

Because the resets are not synchronized in this mode, the ring and the shadow
registers act on ``cfg_shift``, ``cfg_capture`` and ``cfg_update`` from the first
rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, and ``hit_ready`` rises at
the first rising ``clk`` edge after ``rst_n`` rises. For the same reason the
three ignored edges after ``pN_rst_n`` rises (section Resets) do not hold in this
mode: a word whose first beat pair is captured at one of those edges may be
accepted or ignored, so the link should stay idle around a port's reset release.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` and shifts on the rising edge of
its clock while ``scan_en`` and ``test_mode`` are 1. In the shift mode every clock
runs at 25 MHz. In each port chain the flops that capture on the falling edge come
first, so that every chain shifts one bit per cycle. With ``test_mode`` at 1 each
internal reset follows its pin directly. The chain lengths are given in the plan,
and the stitch stage writes the ordered chain list beside its database.
