Model checking
==============

The credit link and the event FIFO pipeline of a port are checked with two Murphi
models, ``model/credit_link.m`` and ``model/fifo_pipeline.m``, before their RTL is
trusted. Each model advances by one core cycle per rule and the checker, Rumur,
explores every input sequence from the state after core reset. ``make model`` runs
both through ``model/run.sh`` outside CI. The script fails when ``rumur`` is
missing, when a model reports an error, or when a verifier runs longer than five
minutes. It also runs one configuration of each model that breaks a stated rule,
and fails unless the checker reports that violation, so every run shows that the
checks can fail.

Credit link
-----------

The model holds the merger's credit count C, the ``out_valid`` register that
carries a granted word to the serializer, the credits that the serializer owes,
and the core reset. It follows the rules under Credit count. A grant needs C > 0,
``out_valid`` in cycle t + 1 equals g(t), and C(t + 1) = min(CREDITS, C(t) - g(t)
+ c(t)). A single source stands for the five merger inputs. It can offer a word in
any cycle and keeps it until it is granted. The serializer takes the word on
``out_valid`` in cycle u and returns its credit in any cycle from u to
u + RETURN_DELAY, oldest first and at most one per cycle. Credits are
interchangeable, so returning the oldest first loses no behaviour.

Two messages that a state does not expect stop the checker: a word that reaches a
serializer whose buffer already holds CREDITS words, and a credit that would lift
C above CREDITS. The RTL saturates the count at its cap, but a serializer that
keeps its contract never sends such a credit, so the model treats one as an error.

A core reset can be asserted in any cycle. It voids the outstanding credits on
both sides, because the serializer is reset by ``rst_n`` as well. The model allows
one reset per run. The state after it equals the start state, so a second reset
reaches nothing new, and a reset that is always possible would let the liveness
check escape through it.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - C + ``out_valid`` + owed credits = CREDITS outside reset
     - invariant
   * - C never exceeds CREDITS, and no credit arrives at a full count
     - type range, error
   * - no word reaches a full serializer buffer
     - error
   * - every credit is returned within RETURN_DELAY cycles of its word
     - error
   * - C > 0 in every cycle in which a word waits (one word per cycle)
     - invariant
   * - a waiting word is eventually sent
     - liveness, deadlock detection

The smallest size at which requests collide is 3 credits with RETURN_DELAY = 1.
There two owed credits compete for one return cycle, a credit comes back in the
cycle of a grant, and the reset can meet a word on ``out_valid`` or an owed
credit. Cover points confirm that each of these occurs, and that C reaches its
floor of CREDITS - RETURN_DELAY - 1 while a word waits. The contract size, 8
credits with RETURN_DELAY = 6, is run as well.

The model leaves out the round robin over the five sources, the serializer's
uplink side and the length of the reset, since nothing changes while the core is
in reset.

Release 3.2 runs the credit link with the credit register r between ``out_credit``
and the count (the patch ``eco/credit_link.patch``, run by ``make eco-model``). The
model then holds r as well, the invariant becomes C + r + ``out_valid`` + owed
credits = CREDITS, and one word per cycle needs CREDITS >= RETURN_DELAY + 3, so the
smallest colliding size is 4 credits with RETURN_DELAY = 1. The contract size of
10 credits with RETURN_DELAY = 7 passes, and two runs must violate the one word
per cycle invariant, and do: 10 credits with RETURN_DELAY = 8, and release 3.1's
8 credits with RETURN_DELAY = 7.

FIFO pipeline
-------------

The model holds the event FIFO and prefetch queue of one port with every table of
the pipeline described in the plan (Palila-RDM plan, Memories). It contains the
write holding register, the write, written and read pointers, and for each bank
the request register, the memory rows, ``A_DOUT`` and the data register. Behind
the bank mux it contains the six queue entries with their head, their occupancy
and the registered occupancy (level) that the read scheduler sees. The elastic
buffer can offer a word in any cycle, which covers every rate that the clock
crossing can deliver, and keeps offering a word that has to wait. The merger pops
at will.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read
     - Write
   * - 1
     - issued when the entry's write has completed and level + reads in flight
       + 1 <= 6, request register of the bank (address LSB) loaded, read pointer
       advanced
     - write request of the offered word registered for its bank with the next
       address, write pointer advanced, or the word loaded into the holding
       register when a read is issued to the same bank
   * - 2
     - macro reads
     - macro writes and the written pointer advances, or the held write's request
       is registered
   * - 3
     - the bank's data register captures ``A_DOUT``
     - macro writes a held word, written pointer advanced
   * - 4
     - bank mux selects the valid data register, word written into the queue
     -

Each action takes effect at the clock edge that ends its cycle. Stalls are
limited to those that the plan states: the write that waits one cycle behind a
read to its bank, the elastic buffer that keeps its next word while the holding
register is occupied, and the read that waits for queue space. There is no
bypass.

Rules fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~

The plan leaves the following choices open. The model fixes them, and the RTL
must follow them or be checked again.

* An entry becomes readable when its macro write has taken place, which the
  written pointer marks, as the plan requires. Taking readability from the write
  pointer also passes the checks in this pipeline, because a read issued in the
  next cycle reaches the macro after the write, and a held word is never the
  next to be read. The written pointer is kept so that correctness does not rest
  on that ordering.
* An address is allocated when the offered word is accepted, and the FIFO is
  full when DEPTH addresses are allocated, judged from the pointers at the
  start of the cycle. An entry is free again when its read request has been
  registered. A word offered to a full FIFO is taken from the elastic buffer,
  dropped and counted. Judging fullness from completed writes only lets a word
  take the entry of an unread word while earlier words are still in the write
  path. A full flag that also counts the read issued in the same cycle passes
  the checks too, so the registered form is a choice of timing, not of
  correctness.
* The level is the queue occupancy of the previous cycle. The reads in flight are
  the reads issued in the four previous cycles: those in the request registers,
  at the macros and in the data registers, and the word written into the queue in
  the previous cycle, which the level does not yet show. Leaving out that last
  word overfills the queue.
* A data register captures only in the cycle after its bank was read, and
  ``A_DOUT`` is not used in any other cycle.

A read that is held back for space in cycle s leaves at least QUEUE - 5 words in
the queue in cycle s + 4, since every read it counted has arrived by then and the
merger takes at most one word per cycle. Six entries are therefore the fewest with
which one port streams one word per cycle behind a registered level. With five,
the checker finds a bubble. If the scheduler used the occupancy of the current
cycle and counted its three younger reads, five entries would stream. A rule that
counts no reads and keeps room for four whatever is in flight (count <= 2) can
leave the queue empty for two cycles when the merger resumes after a stall.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - no macro write hits an entry that holds an unread word
     - error
   * - no queue write while the queue holds six words
     - error
   * - words leave in the order they were accepted, with no loss and no
       duplicate
     - error at every pop
   * - no macro read of an entry whose write has not completed
     - error
   * - every read reaches the queue in exactly its fourth cycle
     - error
   * - a held write waits exactly one cycle, and the elastic buffer never waits
       two cycles in a row
     - error
   * - at most DEPTH + QUEUE words accepted and not yet popped
     - invariant
   * - a word that was readable in cycle t - 4 keeps the queue non-empty in
       cycle t
     - invariant
   * - every accepted word eventually leaves
     - liveness, deadlock detection

Words carry a sequence number modulo SEQ = DEPTH + QUEUE + 1, one more than the
words a port can hold, and a read undefines its memory entry. A stale, lost,
repeated or reordered word therefore stops the checker. Dropped words never
receive a number, so the only words missing from the output are the dropped ones.

The streaming invariant holds whatever the merger did before, so a merger that
pops in every cycle finds a word in every cycle once the FIFO has held readable
words for four cycles. The held-word bound gives at most 1,030 accepted words per
port at the built depth, within the 1,040 stated under Event FIFO and overflow.
A drop happens with between 1,024 and 1,030 words held.

The model runs at DEPTH = 4 (two rows per bank), with a second run at DEPTH = 8,
instead of 1,024. The depth changes only where the pointers wrap. The model leaves
out the resets (a core reset empties the pipeline, and a port reset does not reach
it), the elastic buffer, parity check and error-only entries ahead of the offered
word, the merger's arbitration, and the timing of the macro.

Results
-------

Both models were run with Rumur 2025.02.02 and two checker threads, and the six
runs of ``model/run.sh`` took 38 s in all. A run that must fail stops at its first
error, so its state count depends on thread timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Result
     - States
     - Rules fired
     - Time
   * - ``credit_link``
     - CREDITS = 3, RETURN_DELAY = 1
     - no error
     - 17
     - 73
     - < 1 s
   * - ``credit_link_contract``
     - CREDITS = 8, RETURN_DELAY = 6
     - no error
     - 513
     - 2,305
     - < 1 s
   * - ``credit_link_late``
     - CREDITS = 8, RETURN_DELAY = 7
     - one word per cycle violated, as required
     - 408
     - 1,015
     - < 1 s
   * - ``fifo_pipeline``
     - DEPTH = 4, QUEUE = 6, SEQ = 11
     - no error
     - 383,328
     - 1,471,536
     - 13 s
   * - ``fifo_pipeline_depth8``
     - DEPTH = 8, QUEUE = 6, SEQ = 15
     - no error
     - 488,640
     - 1,867,680
     - 17 s
   * - ``fifo_pipeline_short_queue``
     - DEPTH = 4, QUEUE = 5, SEQ = 11
     - streaming invariant violated, as required
     - 2,751
     - 6,684
     - < 1 s

Every cover point of the passing runs was reached, among them a write waiting
behind a read, a read and a write to the two banks in one cycle, a read held back
for queue space, a full queue, a word dropped on a full FIFO and a port holding
DEPTH + QUEUE words.

Counterexamples
---------------

Besides the runs above, each rule that the models fix was varied once while the
models were written: the serializer reset, the credit update at a count of 0, the
queue depth, the space rule, the full flag and the count of reads in flight.
Every one of these variants failed, and each counterexample is a testbench case.
The variants that passed are named under Rules fixed by the model. Cycles are counted
from the first cycle after core reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Events
     - Testbench run
   * - credit returned one cycle late
     - A word waits from cycle 2 on. The merger grants in cycles 2 to 9, and the
       serializer returns each credit 7 cycles after its word was on
       ``out_valid``. In cycle 10 C is 0 while a word waits, so ``out_valid`` is
       low in cycle 11, and 8 words pass in every 9 cycles.
     - ``workload``, every credit returned at exactly 6 cycles
   * - serializer kept out of the core reset
     - A word is granted in cycle 2 and is on ``out_valid`` in cycle 3. A reset
       of the merger alone restores C to 8. The serializer then returns the old
       credit, which would lift C to 9, and the serializer holds one word more
       than the count allows for.
     - ``reset``, core reset alone with credits outstanding
   * - credit lost at a count of 0
     - With 3 credits and returns 2 cycles late, the merger grants in cycles 2 to
       4. A count that ignores credits while it is 0 loses all three, and the
       waiting word is never sent.
     - ``drain``, count held at 0 and then released
   * - queue one entry short
     - Words 0 to 5 arrive in cycles 1 to 8 and the merger takes nothing until
       cycle 9, from which it pops in every cycle. Word 5 is readable from cycle
       10, but its read waits one cycle for space, so the queue is empty in cycle
       14 and 5 words pass in 6 cycles.
     - ``drain``, port 0 alone
   * - space rule count <= 2
     - Words 0 to 3 arrive in cycles 1 to 8 and the merger takes nothing until
       the queue holds words 0 to 2. Word 3 is readable from cycle 10. The merger
       pops in every cycle from cycle 11, the read of word 3 is issued only in
       cycle 12, when the count has fallen to 2, and the queue is empty in cycles
       14 and 15.
     - ``drain``, port 0 alone
   * - full flag from completed writes
     - The merger takes nothing while words arrive in 11 of the first 14 cycles.
       The queue fills with words 0 to 5 and reads stop after cycle 10. In cycle
       14 words 6 to 8 are written and word 9 is in its request register, so the
       FIFO is full, but a full flag from completed writes accepts word 10 into
       the entry of word 6, which is unread.
     - ``overflow``, a port backed up past a full FIFO
   * - in-flight count without the last queue write
     - The merger takes nothing while words 0 to 6 arrive in cycles 1 to 10. In
       cycle 12 the read of word 6 is issued, because the word written into the
       queue in cycle 11 is in neither the level nor the reads in flight, and word
       6 reaches a full queue in cycle 15.
     - ``drain``, every port backed up
