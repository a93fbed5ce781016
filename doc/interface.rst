Mynah-NTX interface
===================

Mynah-NTX takes message stores from the 16 cores of one cluster and sends
each committed message to the mesh stop as two 256-bit flits. This page
gives everything that you can see at the block's pins and registers. A
testbench written from it alone should be able to predict every output
cycle by cycle, except where the page says that the order is free.

All signals are synchronous to the rising edge of ``clk_core`` unless stated
otherwise. Every output is driven from a flip-flop, and every input is
captured in a flip-flop at the pin. Two groups of inputs also reach other
registers through logic. In rev A and rev B, ``core_op``, ``core_slot`` and
``core_word`` also reach a second register of their port through about
190 ps of decode and select logic, which lets a store at an idle port issue
in the next cycle. In the 1.2 GHz grade the port's input register takes them
through the decode of the store's bank (about 100 ps), and no other register
reads them. In every configuration, ``cfg_valid`` and ``cfg_data[31:30]``
also reach ``cfg_ready`` and the configuration unit's beat and packet state
registers through its beat and last-beat gates, so that ``cfg_ready`` is low
in the cycle after a packet's last beat. The port budgets hold either way.

Parameters
----------

========================  =======  =============================================
Parameter                 Value    Meaning
========================  =======  =============================================
``SLOTS_PER_CORE``        6        message slots per core (6 to 8 allowed)
``PORT_CREDITS``          4        store credits per core port (store FIFO depth)
``MESH_CREDITS``          12       flit credits held after reset (14 in rev B1)
========================  =======  =============================================

Ports
-----

Per-core fields are packed vectors, with core ``c`` in slice ``c``. For
example, ``core_data[64*c+63:64*c]`` is the data of core ``c``.

=====================  ====  ========  ====================================================
Port                   Dir   Width     Meaning
=====================  ====  ========  ====================================================
``clk_core``           in    1         functional clock, 909 ps
``rst_core_n``         in    1         reset, asynchronous, active low
``core_valid``         in    16        a store is on the core's fields this cycle
``core_op``            in    16 x 2    0 write, 1 commit, 2 squash, 3 reserved
``core_slot``          in    16 x 3    message slot
``core_word``          in    16 x 3    word index (write), last word index (commit)
``core_data``          in    16 x 64   store data (write only)
``core_credit``        out   16        one pulse returns one store credit
``core_free_valid``    out   16        a slot of this core is returned
``core_free_slot``     out   16 x 3    the returned slot
``mesh_valid``         out   1         a flit is on ``mesh_flit`` and ``mesh_side``
``mesh_flit``          out   256       flit data
``mesh_side``          out   32        sideband
``mesh_credit``        in    1         one pulse returns one flit credit
``cfg_valid``          in    1         a configuration beat is offered
``cfg_ready``          out   1         the beat is taken when both are high
``cfg_data``           in    32        configuration beat
``clk_scan``           in    1         test clock, 10 ns, scan shift only
``scan_mode``          in    1         selects ``clk_scan`` as the clock
``scan_en``            in    1         shift enable
``scan_in``            in    16        scan chain inputs
``scan_out``           out   16        scan chain outputs
=====================  ====  ========  ====================================================

In functional mode ``scan_mode`` and ``scan_en`` must be 0 and ``scan_in``
is ignored. ``scan_out`` has no functional meaning.

Store ports
-----------

Normal operation
~~~~~~~~~~~~~~~~

A core writes a message of one to eight 64-bit words into one of its
``SLOTS_PER_CORE`` slots and then commits it. Word 0 is the message header,
which the NTX does not interpret. Each store (write, commit or squash) is one
cycle with ``core_valid`` high, and uses one credit.

The core holds a credit counter, which is zero in reset. It may present a
store only while the counter is above zero. The NTX returns one credit with
each one-cycle pulse on ``core_credit``. After a reset it first returns
``PORT_CREDITS`` credits, one a cycle, which fill the counter. After that it
never returns more credits than the core has used. A store presented
without a credit is a protocol violation and its outcome is undefined.

======  ===================================================================
Op      Fields used
======  ===================================================================
write   ``core_slot``, ``core_word`` (word index), ``core_data``
commit  ``core_slot``, ``core_word`` (index of the last word, so length is
        ``core_word`` + 1)
squash  ``core_slot``
======  ===================================================================

Writes may reach the NTX in any order, and a commit may reach it before the
writes of its message. The commit then waits until words 0 to length - 1
have all been written. Words at and beyond the length are sent as zero.

Rules for the core
~~~~~~~~~~~~~~~~~~

The store buffers of a core may reorder writes, but the core must keep these
rules. Where it breaks one, the outcome is undefined, except as stated in
`Errors`_.

#. Commits and squashes of one core reach the NTX in program order relative to
   each other. Only writes may pass them or be passed by them.
#. A core uses a slot only after it holds it. Every slot is held after reset.
   A core gives a slot up with a commit or a squash, and holds it again once
   every return owed for it has arrived (see `Slot returns`_).
#. A squash is sent only after every earlier write to that slot has reached
   the NTX, and no store to the slot follows it until the slot is held
   again.
#. A core sends at most one commit for each message.
#. A second write of a word, and a write at or beyond the length, reach the
   NTX before the message's commit. Otherwise such a write can drain after
   the message has left and land in the slot's next message.

Slot states
~~~~~~~~~~~

The NTX keeps a state, a word mask and a length for each slot. FILLING is
FREE with at least one mask bit set.

====================  =========================  ================================  ==============================
State                 Write of word w            Commit                            Squash
====================  =========================  ================================  ==============================
FREE, FILLING         stored, mask bit w set     COMMITTED, length = word + 1,     mask cleared, slot FREE,
                                                 joins the core's commit queue     one squash return
COMMITTED,            stored if bit w is clear   error, dropped                    message dropped when it
incomplete            and w < length, else                                         reaches the queue head,
                      error, dropped                                               one squash return
COMMITTED, complete   error, dropped             error, dropped                    error, message still sent,
or LEAVING                                                                         one squash return
====================  =========================  ================================  ==============================

A slot is complete when its mask covers words 0 to length - 1. It is LEAVING
from the cycle the egress scheduler picks it until the SRAM read of its tail
flit is issued, when it becomes FREE with an empty mask.

A write that is dropped does not change the message buffer. A write to a
word that is already stored in FREE or FILLING overwrites it.

Commit order
~~~~~~~~~~~~

Each core has a commit queue. A commit joins it in the order in which the
core's port takes it. The queue head leaves when its slot is complete, or is
dropped when its slot was squashed. A later message of the same core never
leaves before an earlier one. Messages of different cores are interleaved
by the egress scheduler in round-robin order.

Slot returns
~~~~~~~~~~~~

The NTX returns a slot with a one-cycle pulse on ``core_free_valid`` and the
slot's number on ``core_free_slot``. It owes exactly one return:

* for each accepted commit, when its message has left (its tail read has
  been issued) or has been dropped at the queue head;
* for each squash, dropped ones included, once the slot is FREE.

No return of a slot is on the pins before the head flit of a message that
the slot still holds, so a returned slot's message is already on its way to
the mesh stop.

A squash of a FREE slot is returned as well. Both returns owed for one slot
are delivered, as two pulses. Returns are delivered one a cycle in each core,
in round-robin order over the slots. A return is on the pins at most
2 x ``SLOTS_PER_CORE`` - 1 cycles after the head flit of its message. A
squash's return, and a dropped message's, are on the pins at most
2 x ``SLOTS_PER_CORE`` cycles after the last of these that applies: the
squash's credit pulse, the head flit of the slot's message, and the departure
of the core's previous message (its head flit, or its first return if it was
dropped).

A core that squashes slot s therefore holds it again after one return for
the squash plus one for each of its commits of s that has not been returned.

Duplicate commit
~~~~~~~~~~~~~~~~

A commit of a slot that is FREE is always taken as the next message's
commit, even when it repeats the commit of a message that has already left.
The NTX can't tell a duplicate from a commit that drained before its words.
Such a commit waits at the head of its core's queue, and holds every later
commit of that core, until the slot's words arrive or the core squashes the
slot. A squash is the recovery.

Port order and banks
~~~~~~~~~~~~~~~~~~~~

The 16 banks are shared by all ports. Where several ports write to one bank
in one cycle, a round-robin arbiter picks one, and the others try again. A
port that has lost in a bank is served ahead of ports that have not, so every
write is stored within a bounded time while the egress runs. The order in
which writes of different cores are stored is free, and is seen only through
the time at which messages leave.

Writes of one port to different words may be stored out of order. A commit
or squash of a port takes effect only after every earlier store of that port
has been stored or dropped.

Errors
~~~~~~

These stores are dropped as errors. Each still uses a credit, which is
returned as usual, and each adds one to the core's error count
(`Registers`_):

* opcode 3 (reserved);
* any store to a slot at or above ``SLOTS_PER_CORE``;
* the writes, commits and squashes marked as errors in `Slot states`_.

A dropped squash still owes its return, except a squash of a slot at or
above ``SLOTS_PER_CORE``, which has no slot to return.

Credit timing
~~~~~~~~~~~~~

Credits come back in the order of the port's stores, at most one a cycle. At
an idle port, a store's credit pulse is on the pins 5 cycles after the store,
or 4 cycles after it for a store with the reserved opcode, a store to a slot
at or above ``SLOTS_PER_CORE`` and a write that the slot state drops. Behind
other stores of its port a credit can come later. For a port whose writes
meet no other port in a bank, these rules give the cycle of every credit
pulse. Each store issues in cycle I, the first cycle that the first three
rules allow:

* A store issues no earlier than the cycle after it is on the pins, or two
  cycles after it for a commit or a squash to a slot below
  ``SLOTS_PER_CORE``, and no earlier than the cycle after the port's
  previous store issued.
* Such a commit or squash takes effect only after every earlier store of its
  port has been stored or dropped, so it issues no earlier than the cycle
  before the previous store's credit pulse.
* A write to a slot below ``SLOTS_PER_CORE`` issues no earlier than three
  cycles after the port's previous stored write to the same bank issued.
  Word w of slot s of core c lies in bank
  (c + 4 x (s div 2) + 8 x (s mod 2) + w) mod 16.
* The credit pulse is on the pins in cycle I + 4 for a write that is
  stored and in cycle I + 3 for any other store, or in the cycle after the
  previous store's credit pulse if that is later.

For example, four writes of one word back to back have their credit pulses
5, 7, 9 and 11 cycles after their stores, and a write, a commit, a write to
another bank and a squash back to back have theirs 5, 6, 7 and 8 cycles after
theirs. A write waits while other ports win its bank, and every later store
of its port waits with it. How long is free, as the order in which writes of
different cores are stored is (`Port order and banks`_).

A core may use a credit in the cycle after its pulse. With ``PORT_CREDITS``
= 4 it therefore presents at most four stores back to back, and at most four
in any six cycles while none of its stores has the reserved opcode, a slot at
or above ``SLOTS_PER_CORE`` or is a write that the slot state drops.

Mesh port
---------

Flits
~~~~~

Every message leaves as two flits on consecutive cycles, a head and then a
tail, with ``mesh_valid`` high in both. The first valid flit after a reset
is a head. Each 64-bit word w of a flit sits at ``mesh_flit[64*l+63:64*l]``
with lane l = w mod 4.

=====  =================  ==============================================
Flit   ``mesh_flit``      ``mesh_side``
=====  =================  ==============================================
Head   words 0 to 3       message header, see below
Tail   words 4 to 7       CRC field: zero in rev A, CRC-32C in rev B
=====  =================  ==============================================

Head sideband:

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
[0]        kind      0 core message, 1 configuration response
[4:1]      core      sending core (0 for a configuration response)
[7:5]      slot      slot of the message (0 for a configuration response)
[11:8]     length    words in the message, 1 to 8
[31:12]    zero
=========  ========  ===========================================================

In rev B the tail's ``mesh_side`` carries the CRC-32C (Castagnoli,
polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) of words 0 to length - 1 in word order, each word taken as eight
bytes, least significant byte first. Words at or beyond the length (sent as
zero) do not enter it. Every message carries the CRC, configuration
responses too (length 2, words 0 and 1 as given in `Configuration port`_).
A message of four words or fewer has a tail with no message words, and its
tail carries the CRC of the head's words. Rev A drives zero there.

For example, a core message of one word 0x0123456789ABCDEF has the CRC
0x65B0D823, and one of eight words 0x0123456789ABCDEF + w (word w) has
0x860A6EED.

Credits
~~~~~~~

The NTX holds a flit credit counter, which is ``MESH_CREDITS`` after reset.
Each pulse on ``mesh_credit`` adds one. The scheduler picks a message only
when the counter holds at least two, and takes both at once, so the two
flits of a message always leave back to back.

Call L the mesh stop's credit loop: a flit valid on the pins in cycle T has
its credit pulse on ``mesh_credit`` in cycle T + L at the earliest. A credit
that arrives in cycle X can be used by a pick in cycle X + 2, and a pick in
cycle P sends its flits in cycles P + 4 and P + 5. The head flit's credit is
therefore away for L + 6 cycles and the tail's for L + 7. One flit a cycle
needs ``MESH_CREDITS`` of at least L + 7, and that many are enough. With
``MESH_CREDITS`` = 12 the NTX runs at full rate for L up to 5, which is the
mesh stop's loop. With L = 6 a pick must wait 13 cycles for the credits of
the pick six before it, so the NTX sends at most 12 flits in any 13
consecutive cycles, 2.17 cycles a message. The bench run ``+test=credits``
checks both loops. Rev B1, for a mesh stop with L = 7, has ``MESH_CREDITS``
= 14, which gives full rate at L = 7 and at most 14 flits in any 15 cycles
at L = 8 (2.14 cycles a message). Its bench run ``+test=credits`` checks
those two loops.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With enough credits the egress sends one flit a cycle, one message every
two cycles, however many ports are busy.

Call cycle 0 the cycle in which a commit is valid on ``core_valid``. With no
other port or message in the way, and its words already stored or stored
back to back just ahead of it, the head flit is valid on the mesh pins no
later than cycle 8. The limit is 9.

Configuration port
------------------

A beat moves when ``cfg_valid`` and ``cfg_ready`` are both high. A packet
is one beat (read) or two beats (write, the second being the data).

First beat:

=========  =========  =================================================
Bits       Field      Meaning
=========  =========  =================================================
[31:30]    opcode     0 read, 1 write, 2 and 3 reserved
[29:24]    zero
[23:16]    tag        returned in the response
[15:0]     address    byte address of a 32-bit register
=========  =========  =================================================

``cfg_ready`` stays high between the two beats of a write, is low from the
cycle after a packet's last beat, and is high again from the cycle after its
response's tail flit. Every packet is answered by exactly one configuration
response, a message of length 2:

======  ==============================================================
Word    Contents
======  ==============================================================
0       [15:0] address, [23:16] tag, [25:24] opcode, [27:26] status
        (0 done, 1 unknown address, 2 reserved opcode at any address),
        all else zero
1       for a read, the register's value; for a write, its value after
        the write (zero with a non-zero status), in bits [31:0]
2 to 7  zero
======  ==============================================================

A packet with a reserved opcode is one beat long. A write to a read-only
register changes nothing and has status 0. The scheduler takes a pending
response ahead of the core messages. With two flit credits or more in the
counter the response's head flit is on the pins 6 cycles after the packet's
last beat moves, or 7 when a core message's head flit is on the pins 5
cycles after it. With fewer credits it is the first message picked once two
are back. In every case it is the first head flit on the pins from the sixth
cycle after the last beat.

Registers
---------

============  ===================  ======  ===================================================
Address       Name                 Access  Meaning
============  ===================  ======  ===================================================
0x000         ``ID``               RO      0x4E545841 in rev A, 0x4E545842 in rev B
0x004         ``PARAMS``           RO      [3:0] ``SLOTS_PER_CORE``, [11:4] ``MESH_CREDITS``,
                                           [15:12] ``PORT_CREDITS``; 0x40C6, 0x40E6 in
                                           rev B1
0x008         ``MSG_COUNT``        RW      core messages sent, wraps; a write sets it
0x00C         ``DROP_COUNT``       RW      messages dropped by a squash, wraps; a write sets it
0x040 + 4c    ``ERR_COUNT[c]``     RW      [15:0] error count of core c, holds at 0xFFFF;
                                           [31:16] zero; a write sets it to the
                                           data's [15:0]
============  ===================  ======  ===================================================

Any other address is unknown. The counters are zero after reset.
``MSG_COUNT`` counts a message in the cycle its head flit leaves. Where a
count changes in the cycle that a write sets it, the write wins. A write
whose data beat moves in cycle T sets the register at the end of cycle
T + 1, so a head flit valid in cycle T + 1 is not counted, and later ones
count on top of the written value.

A read returns the register as it stands in the cycle after its beat moves.
A read of ``MSG_COUNT`` whose beat moves in cycle T therefore counts every
head flit that was valid on the mesh pins up to and including cycle T. The
cycle in which an error or a squash drop is counted is not specified, so read
``ERR_COUNT`` once the credits of the stores that caused the errors have
returned, and ``DROP_COUNT`` once the first return of the dropped slot has
arrived. A read whose beat moves in the cycle of that credit pulse or return,
or later, includes the count.

Reset
-----

``rst_core_n`` is sampled by a two-flip-flop synchronizer on the clock tree's
root. The control registers are reset at the third rising edge of
``clk_core`` after ``rst_core_n`` falls, and take their next state again from
the third rising edge after it rises. Keep ``rst_core_n`` low for at least
four cycles. The datapath (message buffer, FIFO words, flit registers) is not
reset.

During reset ``core_credit``, ``core_free_valid``, ``mesh_valid`` and
``cfg_ready`` are low, and stores, configuration beats and mesh credits are
ignored. The first cycle after reset is the one that starts at the third
rising edge after ``rst_core_n`` rises. In it ``cfg_ready`` is high, so a
beat offered then is taken, and ``core_credit`` is high for the first of
``PORT_CREDITS`` credits. A core may store in the next cycle.

A reset forgets every slot, every partial message and the flit credits.
Everything that talks to the NTX must therefore be reset with it and leave
reset no later than it does: the cores' store ports (credit counters,
undrained stores and slot ownership), the mesh stop's input buffer and
credits, and the configuration sender's packet and response state. Where
that is not done the outcome is undefined. For example, a sender that had a
write's first beat taken before the reset and offers its data beat after it
would have that beat decoded as a new packet.

Scan
----

In ``shift`` mode ``scan_mode`` is 1, so ``clk_scan`` clocks every
flip-flop, the reset synchronizer's too, and ``scan_en`` is 1. Every
flip-flop except the two reset synchronizer flip-flops is on a chain. Each of
the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]``. The scan
flip-flops have only an inverted output, so a chain passes its data inverted
once for each flip-flop, and the testbench must allow for that.
