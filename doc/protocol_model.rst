Protocol models
===============

The band protocol decides whether a drained word holds exactly the partial
sums of its band. Two Murphi models check it with the explicit-state model
checker Rumur. ``proofs/murphi/band.m`` models the messages between the
cores, the slices, the scoreboard and the drain. ``proofs/murphi/bank.m``
models one accumulator bank cycle by cycle. Both are kept at the smallest
size at which requests collide.

Running the models
------------------

You run both models with::

   make model

The target translates each model to C in ``build/model``, compiles it with
``-O2 -mcx16`` and runs it on 4 threads. It prints one line per model and
fails when a model reports an error, ends without a result or runs longer
than 300 s. The target is not part of CI. Rumur comes from the Debian
package ``rumur``.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Peak memory
   * - ``band.m``
     - 16,483,246
     - 88,025,299
     - 136 s
     - 1.9 GB
   * - ``bank.m``
     - 6,304,660
     - 77,314,036
     - 220 s
     - 0.4 GB

Band model
----------

The model holds three slices. ``u_slice1`` stands for an inner slice and
the two others for the end slices, whose outer links are tied off: no item
arrives on them and every credit comes back. Each slice has two slots of two
words. Every core sends three bands, band n in slot n mod 2, so slot 0 is
used twice and the second band of a slot meets the done bits of the first.

.. list-table:: Model contents
   :header-rows: 1

   * - Part
     - Modelled as
   * - Core and router
     - One beat per band and core, with ``done``. The router sends the beat
       to its destination and token-only copies to the two other paths in
       one step, and only when the pipeline has room and both link senders
       have a credit.
   * - Links
     - Receive FIFOs of depth 2 with a credit counter of 2 at the sender.
       The counter of a tied-off side saturates at 2.
   * - Band tracker
     - A done bit per source and slot. A FIFO head of a closed slot stalls.
   * - Bank pipeline
     - One in-order queue of three items per slice (stage A, stage B and the
       item that leaves a FIFO head at the edge where stage B commits).
       A beat is added when it leaves the queue, and its token commits then.
   * - Scoreboard
     - Counts tokens per slice and slot and releases at 2 for end slices and
       3 for the inner slice.
   * - Drain arbiter and drain
     - A release queue in order of release. The drain takes the next grant
       once the current band's last request is issued, so two bands can be
       in flight. Requests use credits of a 2-entry response buffer.
       Read-clears run in any order, and the lanes read the buffer in
       request order.
   * - Slot free
     - Sent when every response of the band has arrived. It clears the three
       done bits of the slot.

The items carry the band number as a ghost field, and the model keeps the
expected sum of every band and word (modulo 4). Any message that the
receiving state does not expect stops the run: an item into a full FIFO or
pipeline, a credit above the FIFO depth, a token counted before its slot was
freed, a token of an open source.

.. list-table:: Checks of the band model
   :header-rows: 1

   * - Check
     - Fails when
   * - Ownership
     - A word is read-cleared while a beat of its band for that word is
       unsent, in a FIFO or in the pipeline.
   * - Data
     - A word read by the lanes differs from the sum of its band's beats.
   * - Order
     - A beat or token is applied to another band of its slot, or the lanes
       take a band of a slice out of order, or a band before an older
       release.
   * - Deadlock
     - A state other than the final one (every band of every slice drained)
       has no enabled rule.

Every rule but the idle rule of the final state moves an item, a request or
a core forward, so the state graph has no cycle. The deadlock check
therefore also shows that every run ends with every released band drained.
Rumur's own liveness check made a run at one band per core 8 times longer,
so it is not used.

Bank model
----------

The bank model advances one clock cycle per rule. In each cycle a new head
can appear at the local, west and east FIFOs and at the drain queue of the
bank, and the drain port of the slice may turn to this bank. The bank has 2
rows, values are 2 bits wide, and every beat adds 1. The macro starts with
any contents, and the clear sweep zeroes both rows before any source is let
in.

.. list-table:: Bank registers in the model
   :header-rows: 1

   * - Register
     - Contents
   * - Heads
     - Valid, row and cycles waited, for local, west, east and drain
   * - Stage A
     - Operation (add, read-clear, sweep), row, value
   * - Read data
     - SRAM read of stage A, taken before the write of the same edge
   * - Stage B
     - Operation, row, value. It adds to the forward register's data when
       the row matches the previous write, otherwise to the read data
   * - Forward register
     - Row and data of the previous cycle's write, including the zero of a
       read-clear or the sweep
   * - Arbiter
     - West or east first, drain port turn

The arbiter grants, in this order: a border item that has waited 4 cycles
(west and east in turn), a drain read that has waited 4 cycles, the local
beat, the drain read, and a border item (in turn). The drain port of the
slice serves one bank a cycle. The model lets it serve other banks for up to
3 cycles and then keeps it on this bank until the read issues.

Every granted operation carries the result that a sequential bank would give
in grant order. Stage B must produce exactly that result. A read-clear must
return the sum since the last clear and leave zero, and every row that no
stage holds must equal the sum of what was added since its last clear. No
head may wait 8 cycles. The model's assertion fires when a head that has
already lost 8 cycles loses another, so the testbench, which fails on the 8th
lost cycle, is one cycle stricter.

What the models leave out
-------------------------

The band model gives each core one beat per band and a fixed destination
pattern. With one beat, each band puts one item on every path whatever its
destination, so the pattern changes only the data. Free destinations or two
beats per band run past five minutes. Across the three bands every link
carries beats and token copies and two beats meet on one word. The model
also leaves out the core FIFO, the wire delays of credits, responses, tokens
and slot frees, data beats sent past the strip ends, the response order
within one bank, and two frees of the drain in one cycle.

The bank model covers one bank with one lane. Other banks appear only
through the drain port turn. Values are always 1, rows are 2 and the drain
queue is replaced by one head.

Rules of the design
-------------------

The models check the design against these rules. Each was needed for a
model to pass, or was chosen where the protocol left the choice open.

#. The done bit of a source and slot is set when the item that carries
   ``done`` leaves the FIFO head. Its token is reported when the item is
   written. Setting the bit at the commit instead lets the next band of the
   slot pass the head when fewer slots than pipeline stages lie between
   them. With 4 slots and a two-stage pipeline the design has two cycles to
   spare, but the rule does not depend on that.
#. A token commits at the edge at which its beat is written, never when it
   leaves the FIFO head.
#. The drain frees a slot after every response of the band has arrived. A
   free on the response of the last requested word can come before the
   read-clear of an earlier word in a busier bank.
#. The credit counter of a tied-off link input saturates at the FIFO depth,
   and the tied input is 1. With the input at 0, an end slice stops after
   as many token copies as its counter holds.
#. The forward register holds every write of stage B, including the zero of
   a read-clear and of the sweep. Without the forward path, or with a
   forward register that ignores read-clears, an operation right behind a
   write to the same row adds to the old data.
#. A border item that has waited 4 cycles goes ahead of the local beat and
   of the drain read. Behind the local beat only, a core that writes one
   bank in every cycle holds the border items of that bank off for as long
   as it keeps on.
#. The drain port's round robin moves on only when a read issues, and it
   offers its read only to banks whose arbiter can take it. A turn lost to
   a local or border beat would let aged border items take every turn.
#. When a border item and a drain read have both waited 4 cycles, the
   border item goes first.

Counterexamples
---------------

Each counterexample below was found by a model or by a copy of it with one
rule broken on purpose. Each one is a case for the top-level testbench, named
by its ``+test`` run.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Check that failed
     - Trace
     - Testbench case
   * - 1, done bit set at the commit
     - Order, token counted toward another band (2,684 states)
     - ``u_slice2``'s core sends bands 0, 1 and 2 in three cycles. Band 0's
       local token is still in the pipeline when band 2 passes the head, and
       band 2's token is counted for band 0.
     - ``collisions``: a done beat followed in the next cycle by the next
       band's beats for the same slot, to the own slice and over each link.
       The next band must wait for the slot free.
   * - 2, commit when leaving the FIFO head
     - Ownership, read-clear while a beat is pending (10,913 states)
     - The three tokens of ``u_slice1`` commit as their items leave the
       FIFO heads, the band is released and word 0 is read-cleared while
       the two border beats to it are still in the pipeline.
     - ``read_clear``: three done beats for word 44 of ``u_slice1`` taken in
       one cycle, and three timed to commit in one cycle. The drained words
       must hold them all. At full size the first read-clear comes at least
       8 cycles after the release, while a beat that has left its FIFO head
       is written within 2, so no run fails with this rule broken.
   * - 3, free on the last word's response
     - Order, read-clear of another band (14,152 states)
     - Word 1 of a band of ``u_slice2`` is read-cleared first and frees the
       slot, then word 0 is read-cleared as part of the next band.
     - ``read_clear``: core 2 writes bank 0 of ``u_slice2`` in every cycle
       while a band of slot 1 drains, so the bank's last words are
       read-cleared after word 127 has answered. Core 3's next band of the
       slot waits at the east FIFO head with beats for those words. Both
       bands must be drained intact. Word 0 itself cannot answer last at
       full size, because a drain read waits at most about 8 cycles.
   * - 4, tied-off credit input at 0
     - Deadlock (4,414,269 states, trace of 76 steps)
     - The end slices' outer counters reach 0 after two token copies. The
       third band of ``u_slice0``'s core never leaves the router, so no
       band of slot 0 is released again.
     - ``end_slices``: 11 bands in slot 0 of every slice with token copies
       and beats past the strip ends. The testbench fails on a time-out.
   * - 5, no forward path
     - Data, read-clear returns another value (151,552 states)
     - A read-clear of a row enters stage B right behind a write of that
       row and returns the sum without it.
     - ``collisions``: beats to one word in consecutive cycles (local then
       west, local then local). ``read_clear``: a read-clear right behind a
       beat of a source that ``EXPECT`` does not count.
   * - 5, forward register loaded by adds only
     - Data, read-clear returns another value (289,481 states)
     - Two read-clears of one row follow each other, and the second returns
       the pre-clear sum.
     - ``read_clear``: with ``EXPECT`` of ``u_slice1`` at 2, core 1 adds to
       word 8 in every cycle while the band is drained, so a beat follows
       the read-clear of its row. The word's two bands must add up to every
       beat exactly once. Two read-clears of one row cannot follow each
       other at full size.
   * - 6, border item behind the local beat
     - Starvation, a head waits 8 cycles (8,604,787 states)
     - A west beat waits while the local core writes the bank in every
       cycle.
     - ``collisions``: ``core1`` writes bank 1 of ``u_slice1`` in every
       cycle while ``core0`` sends 12 beats there, and the same on the other
       slices. The border beats must pass within 500 cycles of a hammer of
       1,000. The testbench also counts the cycles that each border head
       waits at its bank and fails when one reaches 8.
   * - 7, drain port turn lost to the bank's arbiter
     - Starvation, a head waits 8 cycles (7,169,977 states)
     - The drain read gets the port's turn while local or aged border items
       hold the bank, and the next turn comes 3 cycles later.
     - ``collisions``: every core writes one bank of its slice in every cycle
       while the bands of slot 1 drain, bank by bank. The bands must be
       written before the 1,200 beats end. The bank is kept busy from the
       core only. The testbench counts the cycles that each drain read
       waits at its bank and fails when one reaches 8.

You can repeat these runs from copies of the models with the rule changed.
Each run takes under 200 s.
