Protocol models
===============

The slot protocol of the store ports (slot states, commit order, store
credits and slot returns) is model-checked in Murphi. The models were
written beside the first port and tracker RTL, from the interface rather than
from the RTL. Two models are kept in ``murphi/``:

* ``ntx_messages.m`` follows the stores of one core as messages, with no
  notion of time. It checks the protocol itself.
* ``ntx_pipeline.m`` follows the port, the tracker and the egress of one core
  cycle by cycle, with every stage and table of the specification and only the
  stalls that the specification states. It checks that the pipeline keeps the
  protocol.

Both read their rules from the *Mynah-NTX interface* (sections Store ports and
Mesh port). Where the interface leaves a choice open, the models make the
choices listed under `Decisions`_.

Running the models
------------------

You need rumur and gcc (the Debian package ``rumur`` brings the first). Run::

    make -f murphi/model.mk model

or ``make model`` from a makefile that includes ``murphi/model.mk``. Each run
is translated to C, compiled with ``-O2 -mcx16`` and run with four threads.
The checker, its C source, the model as it was run and the log of each run
are written to ``build/model/``. The target takes about ten minutes, half of
it in the compiler, and prints the state count and time of every run.

A run fails on a violated property, on a property that the model never
reaches (each model lists the cases it must reach as ``cover`` statements),
on a time-out, or when the checker is missing. Some runs break a rule for the
core on purpose, and those must fail with one named property, so every
``make model`` also shows that the checks can fail. Every ``make model`` must
end with ``model: 12 runs ended as expected``.

Message model
-------------

A core has a store buffer that drains one store at a time to the port, as
long as it has a credit. Writes leave the buffer in any order, and they may
pass commits and squashes. Commits and squashes leave in program order, and a
squash leaves only after every earlier write to its slot. The port applies
stores in the order it took them, returns one credit per store, and keeps the
slot state, the word mask, the length and the commit queue of the slot state
table. The egress takes the head of the queue once it is complete, and the
tracker drops a squashed head. Each slot has a commit return and a squash
return, which the core counts.

Every word that the core writes carries a tag of its message, so a word of an
earlier message is told apart from the current one. A core can also leave a
word out, so that its commit waits, as a duplicate commit does, until the
core squashes the slot.

The model checks these properties:

* A core holds only slots that the NTX has freed, and a store that a slot
  state cannot expect under the rules for the core is an error.
* A message leaves with the word that the core wrote for every word below its
  length, with zero beyond it, and with the length that the core committed.
* Messages of one core leave in the order in which the core committed them.
* Every accepted commit and every squash is returned exactly once, and store
  credits are conserved.
* From every state, once the cores stop sending new messages, every message
  leaves or is dropped and the core holds all its slots again. This is a
  liveness property, and the core may still squash a message that it left
  short.

The size is one core with two slots, messages of one or two words and two
store credits. It has 478,200 states and takes about 25 s. The cores of the
block share nothing at this level, so a second core only multiplies the
states (the two-core model had passed 450 million states after half an
hour). Cores meet in the banks and at the egress scheduler, which the
pipeline model covers. Three slots had passed 150 million states after ten
minutes, so the model keeps two.

Pipeline model
--------------

Core 0 is modelled in full, with the same store buffer as above, limited to
two stores, which it drains as fast as its credits allow. The other ports
are modelled only as bank requests, and the other cores' messages only as
ready queue heads at the egress scheduler.

==============  =====================================================================
Stage           Modelled as
==============  =====================================================================
Core pins       one store a cycle, two store credits
Port            input register, two-entry FIFO, one operation issued a cycle, at most
                two bank requests outstanding, a write to the bank of an outstanding
                request waits for its grant, a denied write issued again after the
                younger one, in-order retire, credit pulses one a cycle
Write check     slot state table read in the cycle the write is issued, before its
                bank request, repeated at each issue
Banks           two banks, word ``w`` of slot ``s`` in bank (``s`` + ``w``) mod 2,
                round-robin arbiter with loser priority, grant registered, SRAM write
                and mask bit in the next cycle
Tracker         slot state table, commit or squash taken when every earlier store of
                the port has retired, commit queue, squashed head dropped, a commit
                return and a squash return per slot, one return a cycle
Egress          scheduler picks every second cycle with two mesh credits reserved,
                round robin between core 0 and the other cores, head read, tail read
                that frees the slot, three flit stages to the pins, credit input
                register
Mesh            returns each credit at any time after its flit
==============  =====================================================================

The model runs in five ways, chosen by the constant ``RUN``, so that each run
stays within five minutes.

===  ===============  ===================================================  ==========  ======
Run  Name             What is added to core 0                               States      Time
===  ===============  ===================================================  ==========  ======
1    ports            one other port loading both banks, two mesh credits   2,202,950   58 s
2    egress           other cores' messages, four mesh credits              2,894,522   54 s
3    banks            two other ports, core 0 only writes slots it holds       92,944    5 s
4    stray            core 0 also writes slots that it does not hold        3,388,752   60 s
5    drain            short messages, and the liveness property               719,247   84 s
===  ===============  ===================================================  ==========  ======

The pipeline model checks the properties of the message model, except that
the buffer holds only which words are stored, so word data is not compared.
In its place it checks that no slot is freed while a write of its message is
still on its way, because such a write would be stored in the slot's next
message. It also checks these:

* A write is granted within four cycles of its first request, with three
  ports requesting one bank, among them a port that requests every second
  cycle. Run 3 reaches those four cycles.
* No write that the slot state table drops reaches the buffer, also when
  core 0 writes slots that it does not hold (run 4).
* Mesh credits are conserved, a flit never leaves without one, and the head
  and tail of a message leave back to back.
* A committed message that is not complete always has its missing words in
  the store buffer or the port, so it can't wait for ever.

Liveness is checked in run 5 only. The checker's final liveness pass runs on
one thread, and on run 2 it had proved a fifth of the states after four
minutes. The other runs check for deadlock with the last property above and
the grant bound.

Decisions
---------

The specification leaves these points open. The models take the following
choices, and the RTL should either follow them or be checked against a model
that is changed to match.

#. The port sees the grant of last cycle's request only after it has chosen
   this cycle's operation, because the grant comes back across the strip. A
   request therefore counts as outstanding in the cycle after it is made, and
   a denied write is issued again two cycles after its first request.
#. A denied write is issued again ahead of any new operation. A new write
   waits while it would make three requests outstanding, or while an
   outstanding or denied write uses its bank.
#. The write check is repeated each time a write is issued. It is exact only
   because a write to the same bank as an outstanding one waits for its
   grant, and every write to one word of one slot goes to the same bank.
   Without that wait, a second write to a word is checked before the first
   one sets its mask bit, and a write that the table drops reaches the
   buffer.
#. A write that the table drops retires in the cycle that it is checked. A
   commit or squash retires in the cycle that the tracker takes it. Two
   stores can retire in one cycle, and their credits then leave one a cycle.
#. A squash that the tracker takes in the cycle of its message's tail read
   owes its return at once, so both returns of the slot are owed from the
   same cycle.
#. A squashed message is dropped in the cycle that it reaches the queue
   head. The drop does not use a scheduler pick.
#. Pending returns leave in a fixed order, commit returns first and lower
   slots first. A return pulse leaves two cycles after the slot is freed.
#. The core may use a credit in the cycle after its pulse, and a slot in the
   cycle after its return.

Counterexamples
---------------

Each counterexample below is a directed test. Cycles count from the first
store and assume an idle block. The tables are the shortest traces, found
with one checker thread. A run of ``make model`` finds the same failure, and
its log holds a trace, which can be longer.

Late write beyond the length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for the core allow a message whose writes include a word at or
beyond its length, and the store buffer may drain that word after the
message has left. The slot is then free, so the word is stored, and the next
message of the slot can complete with it. This breaks the requirement that a
message carries exactly the words that the core wrote for it, and no rule for
the core excludes it. Found by ``messages_words_below_length`` and
``pipeline_words_below_length``.

=====  ===============================================  ============================================
Cycle  Core 0 at the pins                               NTX
=====  ===============================================  ============================================
0      write slot 0, word 0 (A0)
1      commit slot 0, last word 0 (message A)
3                                                       A0 stored
4                                                       commit taken, A complete
5      write slot 1, word 0                             A picked
6      write slot 0, word 1 (A1, beyond A's length)     head read of A
7                                                       tail read, slot 0 free
9                                                       ``core_free_valid`` for slot 0, A1 checked
                                                        against a free slot, so it is stored
10     write slot 0, word 0 (B0)                        A1 in slot 0, word 1
12     commit slot 0, last word 1 (message B)
14                                                      commit taken, B complete with A1
15     write slot 0, word 1 (B1)                        B picked
17                                                      B1 dropped as an error (slot 0 leaving)
=====  ===============================================  ============================================

The write of slot 1 only delays A1, because the model's store buffer drains
as soon as it has a credit. A1 may reach the pins in any cycle after A is
picked and before B1. The specification predicts that message B leaves with
words B0 and A1 and that ``ERR_COUNT[0]`` counts B1. The pipeline run stops
at cycle 7, where slot 0 is freed with A1 still in the port, and the table
was completed in the same way as the next one. The same can happen when a
core writes one word twice in a message and its store buffer reorders the
two writes, but the models write each word once and do not show that case.

Squash ahead of a write
~~~~~~~~~~~~~~~~~~~~~~~

A squash that reaches the NTX before an earlier write to its slot frees the
slot, and the write is then stored in the free slot. The next message of the
slot can complete with that stale word. This breaks rule 3 of the rules for
the core. Found by ``messages_squash_after_writes`` and
``pipeline_squash_after_writes``.

=====  ===============================================  ============================================
Cycle  Core 0 at the pins                               NTX
=====  ===============================================  ============================================
0      squash slot 0
1      write slot 0, word 0 (A0, an earlier store)
2                                                       squash taken, slot 0 free, return owed
3                                                       A0 checked against a free slot, so it is
                                                        stored
4                                                       ``core_free_valid`` for slot 0, A0 in slot 0
5      commit slot 0, last word 0 (message B)
6      write slot 0, word 0 (B0)
7                                                       commit taken, B complete with A0
8                                                       B picked, B0 dropped as an error
=====  ===============================================  ============================================

The specification predicts that message B leaves with word A0 and that
``ERR_COUNT[0]`` counts B0. The pipeline run stops at cycle 2, where the slot
is freed with A0 still in the port. The table was completed with a copy of
the model that carries the message tags of the message model.

Commits out of order
~~~~~~~~~~~~~~~~~~~~

When the commit of slot 0 passes an earlier commit of slot 1 in the store
buffer, the NTX queues and sends slot 0 first. This breaks rule 1 of the
rules for the core and the commit order seen by the core. Found by
``messages_commit_order`` and ``pipeline_commit_order``.

=====  ===============================================  ============================================
Cycle  Core 0 at the pins                               NTX
=====  ===============================================  ============================================
0      write slot 0, word 0
1      commit slot 0 (program order: slot 1 first)
4                                                       commit of slot 0 taken, complete
5      commit slot 1                                    slot 0 picked ahead of slot 1
=====  ===============================================  ============================================

Proposed changes to the specification
-------------------------------------

* Add a rule for the core: a core writes each word of a message at most once,
  and only words below the message's length. This closes the first
  counterexample.
* State the bound on the bank wait. With loser priority a write appears to
  be granted within 2 x (P - 1) cycles of its first request, where P is the
  number of ports requesting its bank. The model shows exactly four cycles
  for P = 3, and the formula for larger P is not model-checked.
* Either make the order of pending returns round robin, or drop the claim
  that a return is late by at most 2 x ``SLOTS_PER_CORE`` - 1 cycles. With a
  free order, a busy core that squashes held slots can keep one return
  waiting without bound. This follows from reasoning. The model uses a fixed
  order and does not check the lateness.
* Note that the wait of a write for the grant of an outstanding write to the
  same bank also makes the write check exact, so it is not only a stall for
  the bank.
* State the timing of the return pulse and of a credit pulse relative to the
  event that causes it, which the decisions above had to choose.

What the models leave out
-------------------------

* The configuration port and its responses at the egress, and so a reset
  during a configuration packet.
* Reset, the credits returned after reset, and opcode 3, slots at or above
  ``SLOTS_PER_CORE`` and the error and drop counters.
* Data, CRC and sideband fields of the flits. The pipeline model carries one
  word per flit and checks word presence, and the message model checks word
  data.
* The full sizes (16 cores, 8 slots, 8 words, 16 banks, 4 store credits,
  12 mesh credits), and so the latency and throughput figures and the mesh
  stop's credit loop. Other cores appear only as bank requests and ready
  messages.
* Liveness of the pipeline model in runs 1 to 4, and the lateness of slot
  returns.
* A core that writes one word twice in a message.
