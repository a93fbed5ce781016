Mynah-NTX specification
=======================

Mynah-NTX is the send side of the on-die network interface in one 16-core
cluster of the 128-core server processor. Each core builds a message of up
to eight 64-bit words by storing to NIC registers, in any word order, and a
commit store hands the message over. The NTX keeps partial messages in a
banked message buffer of 16 SRAMs and sends every committed message to the
mesh stop as two 256-bit flits, one flit a cycle. Commits of one core leave
in the order in which the core made them.

The block is one flat partition in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V,
100 C). It is a 5:1 strip that lies between the core cluster to the north and
the mesh row to the south. Rev A is signed off first. Rev B adds a CRC-32C to
the tail flit in the same outline, pins, macros and power grid.

What you can see at the pins and registers is specified in "Mynah-NTX
interface". This document describes how the block is built, and where the
two overlap the interface is the one to follow.

Data flow and units
-------------------

A store enters the input register of its core port and waits in the port's
store FIFO, which holds as many entries as the core has credits. The port
decodes the word's bank and row as the store enters the FIFO. It issues one
operation a cycle, and a write requests its bank across the bank crossbar.
Each bank's arbiter grants one port a cycle, and the granted data pass the
bank's 16:1 write mux into its write register and then into the SRAM. The
slot tracker of the core records the word in the slot's mask. A commit joins
the core's commit queue, and once its words are all stored the egress
scheduler picks it, reads four banks a cycle on the SRAM read ports, gathers
the words into the flit register and sends them through the output register
to the mesh pins.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 20 6 45 15

   * - Unit
     - Module
     - Count
     - Function
     - Cells (estimate)
   * - Core port
     - ``ntx_port``
     - 16
     - input register, store FIFO behind the credits, bank and row decode,
       issue with two requests outstanding, write check, in-order retire,
       credit and free returns
     - 16 x 1,000
   * - Slot tracker
     - ``ntx_slot_tracker``
     - 16
     - state, word mask and length of each slot, commit queue, owed
       returns, error events
     - 16 x 450 at 8 slots
   * - Bank
     - ``ntx_bank``
     - 16
     - arbiter (``ntx_rr_arbiter``), 16:1 write mux, write register, read
       lane steering onto the gather bus, SRAM wrapper (``ntx_sram``)
     - 16 x 1,400
   * - Egress
     - ``ntx_egress``
     - 1
     - scheduler with mesh credit reservation, read control, gather bus
       (``ntx_gather``), flit and output registers, CRC step (zero in rev A)
     - 2,000
   * - Configuration
     - ``ntx_config``
     - 1
     - packet decoder, registers, response request
     - 1,500
   * - Wrappers
     - ``ntx_clock_gate``, ``ntx_clock_mux``, ``ntx_reset_sync``,
       ``ntx_sram``
     -
     - ICG cell, clock select, reset synchronizer, memory
     -

The plan estimated about 49,000 cells and 11,500 flip-flops at synthesis,
and about 55,000 once placed. The first synthesis at 8 slots gave 64,148
cells and 15,161 flip-flops (run s01), and with its registers trimmed 56,478
cells and 13,097 flip-flops (run s02). The first placement had 63,444 cells
(run p01).
About 11,000 of the cells are inverters, because every ASAP7 flip-flop has
only an inverted output. The trackers (1,130 cells each against 450) and the
configuration unit (2,370 against 1,500) are the units furthest over.

The requirements ask for about 50,000 placed cells. ``SLOTS_PER_CORE`` was
held at 8 to the first placement and then set to 6, the value in 6 to 8 that
comes nearest. Two slots less save about 4,000 cells at synthesis. The count
is still above 50,000, so the planned size of this specification is
corrected to the measured count: about 58,500 cells at synthesis and about
64,000 placed (runs s03 and p02), with 6 slots per core.

Buffer map
----------

The buffer follows the banked memory of "The Multi Micro Processor: Memory
System and Caches", section 5.2.1 (banks picked by the low address bits) and
section 5.2.2 (one multiplexer and one round-robin arbiter per bank). Here
the low bits are the word index plus a per-slot skew, so that equal word
offsets of different slots spread over the banks.

Slot s of core c is slot g = 8c + s of the block. It uses SRAM row r and
skew k::

    r = {c, s[2:1]}                         (6 bits, 64 rows)
    k = (c + 4 * s[2:1] + 8 * s[0]) mod 16
    word w is stored in bank (k + w) mod 16, row r

The two slots that share a row differ only in s[0], so their skews differ by
8 and they use complementary halves of the banks. Every (row, bank) pair
therefore holds exactly one word, and the SRAMs' write mask is tied to all
ones. One message lies in eight different banks, and word w of the same slot
number lies in a different bank for each of the 16 cores. With fewer than 8
slots per core, the rows of the missing slots stay unused.

As an example, take slots 6 and 7 of core 5. Both have s[2:1] = 3, so both
use row 5 x 4 + 3 = 23. Slot 6 has k = (5 + 12 + 0) mod 16 = 1, and slot 7
has k = (5 + 12 + 8) mod 16 = 9.

.. list-table:: Banks of core 5, slots 6 and 7 (row 23)
   :header-rows: 1

   * - Word
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Slot 6 (k = 1)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Slot 7 (k = 9)
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 0
   * - Flit lane
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3

The head flit of slot 6 is read from banks 1 to 4 in one cycle and its tail
from banks 5 to 8 in the next. Each bank b steers its read data to lane
(b - k) mod 4 of the gather bus, which is word w mod 4 of the flit.

Slot rules and commit order
---------------------------

The rules that the cores see (slot states, commit order, returns, errors and
the duplicate commit) are in "Mynah-NTX interface", section "Store ports".
This section describes the mechanism behind them.

Port issue
~~~~~~~~~~

Each port takes a store into its input register at the pin and writes it
into its store FIFO in the next cycle. The FIFO has ``PORT_CREDITS`` (4)
entries and cannot overflow while the core keeps to its credits. The
port issues one operation a cycle in FIFO order, and at most two bank
requests are outstanding. A write to the same bank as an outstanding request
waits for that request's grant and for the mask update that it causes. The
grant comes back to the port registered, one cycle after the request. A
write that was not granted is issued again after the younger one, so writes
of one port to different words can be stored out of order.

Because a port does not present an operation again before its grant has
returned, a bank does not see a stale request. The credit timing that
follows from this at the pins is in "Mynah-NTX interface", section "Credit
timing".

Write check
~~~~~~~~~~~

A write is checked against its slot's state, mask and length before its bank
request is presented. A write that the state table drops therefore never
reaches the SRAM, where it would overwrite a word of a committed or leaving
message. The check reads the port's own tracker, which sits beside it, and is
made a cycle ahead so that it stays off the arbiter path.

Only a port's own operations change its slots' state, apart from the egress,
which only touches complete messages. A write that follows a commit or squash
of the same slot in its port is checked only after the tracker has taken that
commit or squash, so that the check sees the new state.

Retire and the tracker
~~~~~~~~~~~~~~~~~~~~~~

Operations retire in port order. A write retires when its grant has come
back or the write check has dropped it, and its FIFO entry then returns a
credit. A commit or squash is handed to the tracker only when every earlier
operation of its port has retired, and takes effect after all the port's
earlier stores.

The tracker keeps, for each slot, the state (FREE, COMMITTED or LEAVING,
with FILLING being FREE with a mask bit set), an 8-bit word mask, the
length, a squashed flag and a 2-bit count of owed returns. Mask bits are set
when the write is granted.

Commit queue
~~~~~~~~~~~~

Each tracker has a commit queue of ``SLOTS_PER_CORE`` entries. A commit is
accepted only for a FREE or FILLING slot, so a slot is in the queue at most
once and the queue cannot overflow. The head waits until its mask covers
words 0 to length - 1 and is then offered to the egress scheduler. A head
whose slot was squashed is dropped instead, which frees the slot and counts
in ``DROP_COUNT``. A picked slot is LEAVING until the SRAM read of its tail
flit is issued, and is then FREE with an empty mask.

Returns
~~~~~~~

A slot owes one return for each accepted commit and one for each squash,
dropped squashes included, so the count never exceeds 2. Returns are
delivered only while the slot is FREE, one a cycle for each core, and two
owed returns give two pulses. With 6 slots a core has at most 12 returns
pending, which is why a return can wait up to 11 cycles (2 x
``SLOTS_PER_CORE`` - 1). The bounds at the pins are in "Mynah-NTX
interface", section "Slot returns".

A freed slot can't be written again before the read of its tail has
finished. The return pulse is registered a cycle after the tail read is
issued and reaches the pins with the head flit, and the earliest new write of
that slot reaches its SRAM several cycles later.

Errors
~~~~~~

Every dropped operation retires normally, returns its credit and sends an
error event to the configuration unit, which counts it in the core's
``ERR_COUNT``. A reserved opcode or a slot at or above ``SLOTS_PER_CORE`` is
dropped at issue, so it never reaches a bank or the tracker state.

Bank arbitration
----------------

Each bank has one arbiter, which grants one of the ports that request it in a
cycle. The grant, the write mux select and the update of the arbiter's state
all happen in the cycle of the request, so a bank takes a write every cycle.

The arbiter is round robin with loser priority. It records the ports that
requested and lost while its loser set was empty. As long as the set is not
empty, requests of ports in it are served first, round robin among them, and
every grant removes its port from the set. Requests of other ports are served
only in cycles in which no port of the set requests.

Plain round robin is not enough here, because ports come back every second
cycle. For example, let ports 1 and 2 request a bank in odd cycles and port 0
in even cycles. Once port 1 wins in an odd cycle, the pointer moves to port
2. In the next even cycle only port 0 requests, wins and moves the pointer
back to port 1, so port 1 wins again in the next odd cycle and port 2 never
does. With loser priority port 2 enters the loser set in the first odd cycle
and is served at its next request. In general, a port in the loser set waits
for at most one grant to each other port of the set.
The cost is one 16-bit register per bank and a second priority level in front
of the round robin.

Pipeline
--------

Cycle 0 is the cycle in which the commit is valid on the core pins. The worst
case without contention is a core that stores word 7 in cycle -1 and the
commit in cycle 0, so the commit must wait for word 7.

.. list-table:: Uncontended commit
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Word 7
     - Commit
   * - -1
     - input register
     -
   * - 0
     - FIFO write, bank and row decode
     - input register
   * - 1
     - issued, bank arbiter grants, grant registered beside the bank
     - FIFO write
   * - 2
     - data through the 16:1 write mux into the bank write register,
       registered grant back at the port, mask bit set, retired
     - waits for word 7 to retire
   * - 3
     - SRAM write
     - tracker takes the commit, mask complete, commit queue entry
   * - 4
     -
     - queue head to the egress scheduler, two mesh credits reserved,
       winner registered
   * - 5
     -
     - row and four read enables reach the SRAM pins from the scheduler
       register (head read)
   * - 6
     -
     - read data through the gather bus into the flit register (tail read
       issued)
   * - 7
     -
     - output register (rev B computes the partial CRC here)
   * - 8
     -
     - head flit valid on the mesh pins

A commit therefore reaches the first flit in 8 cycles, one cycle inside the
limit of 9. A core can't present eight writes back to back ahead of a
commit: with ``PORT_CREDITS`` = 4 at most four stores are back to back, and
at most four writes that are stored fall in any six cycles ("Mynah-NTX
interface", section "Credit timing"). The fastest eight-word message has its
writes in cycles -12 to -9 and -6 to -3 and its commit in cycle 0. Its
words lie in different banks, so the port issues one of them a cycle, the
last one retires in cycle 0, and the head flit is on the pins in cycle 7;
``+test=latency`` measures that case on every port.

Egress and throughput
---------------------

The scheduler serves the 16 commit queue heads round robin. A pending
configuration response goes at the next pick, ahead of the core messages
("Mynah-NTX interface", section "Configuration port", gives its cycle). A
pick puts the slot's row and the four read enables of the head on the SRAM
pins in the next cycle, and those of the tail in the cycle after.
The scheduler picks at most once every two cycles, in either phase.

The scheduler picks a message only when it holds two mesh credits, and it
takes both at once. No stage after the pick can stall, so there is no
back-pressure path from the pins into the read pipeline. Reads use the
SRAMs' read ports, which writes never use. The egress therefore sends one
flit a cycle and one message every two cycles, which is 35.2 GB/s of flit
data at 1.1 GHz. The writes need only a quarter of the banks' capacity at
that rate, because 8 words every 2 cycles spread over 16 banks.

Mesh credits
~~~~~~~~~~~~

Let L be the mesh stop's credit loop, so a flit valid on the pins in cycle T
has its credit pulse on ``mesh_credit`` in cycle T + L at the earliest. The
credit is registered at the pin and added to the counter in the next cycle,
so it can be used by a pick two cycles after it arrives.

.. list-table:: One credit pair, from a pick in cycle P
   :header-rows: 1

   * - Event
     - Cycle
   * - Pick, both credits taken
     - P
   * - Head and tail flits valid on the pins
     - P + 4, P + 5
   * - Their credit pulses, at the earliest
     - P + 4 + L, P + 5 + L
   * - Both credits usable again
     - P + 7 + L

A pair comes back L + 7 cycles after it was taken, the head's credit a
cycle before the tail's. At one pick every two cycles, full rate therefore
needs::

    MESH_CREDITS >= L + 7

With L + 7 credits the pick L + 7 cycles after a pick finds the head's
credit of that pick already back, and the tail's credit arrives in time for
the pick after it, so an odd count serves. The mesh stop's loop is L = 5,
which gives 12, so ``MESH_CREDITS`` is 12. The mesh stop's input buffer must
hold that many flits. The bench run ``+test=credits`` measures one flit a
cycle at L = 5 with 12 credits and at most 12 flits in every 13 cycles at
L = 6. No run builds the block with another ``MESH_CREDITS``, so the rule is
measured at L = 5 and at one loop beyond it, and the rest is the count
above. What you see at the pins with a longer loop is given in "Mynah-NTX
interface", section "Credits".

Configuration
-------------

``ntx_config`` takes configuration beats on the 32-bit valid/ready port in the
south band. It decodes a one-beat read or a two-beat write, updates or reads
its register, and asks the egress for a response message of length 2. It
keeps ``cfg_ready`` low from the last beat of a packet until that response
has left (the cycles are in "Mynah-NTX interface", section "Configuration
port"). The packet format, the response and the register map are given in
"Mynah-NTX interface", sections "Configuration port" and "Registers". With
``SLOTS_PER_CORE`` = 6, ``MESH_CREDITS`` = 12 and ``PORT_CREDITS`` = 4,
``PARAMS`` reads 0x40C6 (0x40E6 in rev B1, see "Rev B1").

Clocks, reset and test
----------------------

Clocks
~~~~~~

``clk_core`` (909 ps, 833 ps in the 1.2 GHz grade) and ``clk_scan`` (10 ns,
asynchronous, shift only) meet
in ``ntx_clock_mux``, which ``scan_mode`` selects. Its output is the root of
the one clock tree. The mux and the reset synchronizer sit beside the clock
and reset pins near the centre of the south edge, and the tree starts in the
middle of the strip. Because the mux is a plain select, you must change
``scan_mode`` only while the block is in reset or both clocks are stopped.

In ``func`` the constraints hold ``scan_mode`` and ``scan_en`` at 0. In
``shift`` they hold ``scan_mode`` at 1 and leave ``scan_en`` timed.

Reset
~~~~~

``rst_core_n`` is sampled by ``ntx_reset_sync``, two plain flip-flops on the
mux output that are kept off the scan chains. Its output resets the control
registers synchronously, and the reset reaches them at the third rising edge
after ``rst_core_n`` falls. Datapath registers (FIFO words, write registers,
flit registers) and the SRAMs have no reset. The cycle-exact behaviour at the
pins is given in "Mynah-NTX interface", section "Reset".

The block has one reset for its one functional clock. The test clock has no
reset. Because a shift leaves every register with arbitrary contents, you
must reset the block after ``scan_mode`` returns to 0 and before any
functional use.

A reset forgets every slot and every credit. The cores' store ports, the
mesh stop and the configuration sender must therefore be reset with the NTX
and leave reset no later than it does. "Integration notes" says how.

Clock gates
~~~~~~~~~~~

Register groups with one enable (FIFO entries, write registers, flit
registers, configuration registers) are clocked through ``ntx_clock_gate``, a
wrapper of one ICGx1 cell with SE tied to ``scan_en``. The enable of every
gate in front of reset registers includes the synchronized reset. Without
it, a register whose enable is low during reset would keep its old state,
for example a slot that stays COMMITTED while its queue is cleared.

SRAM clocks
~~~~~~~~~~~

``ntx_sram`` gates each SRAM's ``rclk`` on its read enable and ``wclk`` on
its write enable. The kit's Liberty charges 1.345 pJ on each rising and each
falling edge of both clock pins, which is 1.345 pJ x 2 x 2 x 1.1 GHz = 5.9 mW
a macro when the clocks run free. At the sustained rate each bank is read and
written in a quarter of the cycles, so the gated clocks cost about 1.5 mW a
macro, which is what the IR budget assumes.

Scan
~~~~

After the floorplan, every flip-flop except the two synchronizer flip-flops is
replaced by SDFHx1. This scan flip-flop has only an inverted output, and data
passes a chain inverted once for each flip-flop. After a first global
placement the flip-flops are stitched into 16 balanced chains by location,
from ``scan_in[i]`` to ``scan_out[i]``. Rev A's 13,741 scan flip-flops give
chains of 858 and 859 (run r07) and rev B's 13,776 chains of 861 (run b01),
so a full load takes about 8.6 us at 100 MHz. ``scan_en``
gets its own buffer tree, because it drives every scan flip-flop and clock
gate. No chain ends on a synchronizer stage.

Floorplan
---------

Outline
~~~~~~~

The outline is set for 44% utilization of rev A, counting standard cells,
taps and macros over the core area, at a fixed aspect ratio of 5:1. With W =
5H::

    W x H = (A_cells + A_taps + A_macros) / 0.44
    H     = sqrt((A_cells + A_taps + A_macros) / (5 x 0.44))
    W     = 5 x H

H is rounded to whole rows of 0.27 um and W to whole sites of 0.054 um.

.. list-table:: Outline inputs
   :header-rows: 1
   :widths: 22 22 56

   * - Term
     - Value
     - Basis
   * - A_macros
     - 3,745 um2
     - 16 x 8.36 x 28 um, exact
   * - A_cells
     - about 8,500 um2
     - estimate, to be replaced by the first placement with scan
       flip-flops (11,500 SDFHx1 at 0.365 um2 and about 43,500 other cells
       at about 0.1 um2)
   * - A_taps
     - about 250 um2
     - estimate, to be replaced by the first placement (TAPCELL at
       0.029 um2 every 25 um in every row, and at the macro edges)

With these estimates the three areas add up to about 12,500 um2, so the core
is about 28,400 um2, H about 75.4 um and W about 377 um. The figures below
were first worked out for 376 x 75 um. Until RTL freeze the floorplan
stage sized the core from the synthesized cell area with 6% for repair,
which gave 295 rows by 7,375 sites (398.25 x 79.65 um) for the layouts of
runs p04 and r01 to r04.

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of rev A is frozen from run r01, the first layout to reach GDS and a
whole sign-off. From then on an RTL change needs a reason from a report, a
review finding or a failing test, recorded in ``runs/``.

The outline is derived from the routed layout of run r04, the latest, where
the port buffers, the clock tree, hold and timing repair have added their
cells (r01, without the port buffers and
with a 5 ps hold margin, measured 46.5%). The floorplan check measured 47.9%
of r04's 31,720.6 um2 core, so cells, taps and macros take about
15,194 um2:

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Core area at 44%
     - 15,194 / 0.44
     - 34,532 um2
   * - Core height
     - sqrt(34,532 / 5), in rows of 0.27 um
     - 308 rows, 83.16 um
   * - Core width
     - 5 x 83.16 um, in sites of 0.054 um
     - 7,700 sites, 415.80 um
   * - Utilization
     - 15,194 / (415.80 x 83.16)
     - 43.9%
   * - Die
     - core and 1.08 um on each side
     - 417.96 x 85.32 um

Runs r02 to r04 kept r01's derived outline of 398.25 x 79.65 um while the
flow's fixes were made. The layouts after r04, of rev A and of rev B, take
the frozen outline, with the pins, macros and power grid placed in it as
described below. Run r06, the first whole sign-off in it, measured 40.0% at
placement and 43.8% routed (floorplan check). Rev B's first layout, run
b01, measured 41.5% at placement and 45.6% routed.

Macro band
~~~~~~~~~~

The 16 SRAMs stand in one row across the strip, 28 um tall, in 8 pairs.
Within a pair the two macros face a common channel, the west one mirrored
(MY) so that its pins face east and the east one unrotated (R0) so that its
pins face west. Pairs stand back to back, and the two end macros are flush
with the core's west and east edges. Bank b is the b-th macro from the west,
so pair p holds banks 2p and 2p + 1. The channel width follows from the
outline::

    channel = (W - 16 x 8.36) / 8 = (415.8 - 133.8) / 8 = 35.3 um

in the frozen outline (30.3 um in the first plan's 376 um).

Each channel holds the arbiters, write muxes and write registers of its two
banks, beside the pins that they drive.

Bands
~~~~~

.. list-table:: Bands, north to south
   :header-rows: 1
   :widths: 20 80

   * - Band
     - Contents
   * - North
     - 16 ports and trackers, core c in the c-th sixteenth from the west,
       under its own pins
   * - Macro
     - SRAM pairs with the bank logic in their channels
   * - South
     - gather bus along the whole strip, egress in the centre,
       configuration east of it, clock mux and reset synchronizer beside the
       clock pins, scan ports west of the egress

The north band holds about four fifths of the standard cells outside the
channels, so the macro band lies nearer the south edge. Its exact height is
set from the first placement.

Pins
~~~~

All signal pins are on M5 on the two long edges. The short edges have none.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Signals
     - Pins
     - Pitch on M5
   * - North
     - ``core_*`` of cores 0 to 15, west to east, 78 each (valid 1, op 2,
       slot 3, word 3, data 64, credit 1, free valid 1, free slot 3)
     - 1,248
     - 415.8 / 1,248 = 0.33 um, about one pin per seven tracks of
       0.048 um
   * - South
     - ``mesh_*`` 290 around the centre, ``cfg_*`` 34 east of them,
       ``clk_core`` and ``rst_core_n`` near the centre, ``clk_scan``,
       ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` 35 to the
       west
     - 361
     - 0.288 um (six tracks) in the egress group, wider elsewhere
   * - West, east
     - none
     - 0
     -

Each core's 78 pins fit in its 26.0 um sixteenth at six tracks (22.5 um).

Layers
~~~~~~

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1
     - vertical
     - inside cells, followpins (horizontal rails)
   * - M2, M4, M6
     - horizontal
     - signals
   * - M3, M5, M7
     - vertical
     - signals, pins on M5
   * - M8
     - horizontal
     - power straps
   * - M9
     - vertical
     - power straps, supply pins

Routing capacity
----------------

Both crossbars run east-west along the strip, so the critical figure is the
number of wires that cross a north-south cut against the horizontal tracks
there.

Each port drives its 64 data bits and its 6-bit row along the whole strip,
because the banks it writes lie at both ends. Every cut therefore carries
16 x 70 = 1,120 write crossbar wires, about 1,140 with their controls. The
gather is a 256-bit bus in two chains, banks 0 to 7 from the west end and
15 to 8 from the east, and each bank ORs its read lane into the bus as it
passes, so every cut carries 256 gather wires. The chain nets are kept
through synthesis. Without that, synthesis rebuilt the OR chain into a tree
and 604 to 710 nets crossed the cuts beside the egress. The first RTL joined
all 16 banks' lanes at the egress, and its first placement showed a hot spot
of 142% there (run p01). Requests and grants are point to point, and a
cut between the i-th and (i+1)-th sixteenth carries 2i(16 - i) of each,
which is 128 at the centre. With the commit queue heads and the read control,
which run from every core to the centred scheduler and back, the centre cut
carries about 350 request, grant, commit and address wires.

.. list-table:: Horizontal tracks at a cut through a macro (first plan, 75 um core)
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
     - Usable at the cut
   * - M6
     - 0.064 um
     - 1,171
     - 1,171
   * - M4
     - 0.048 um
     - 1,562
     - 979 (outside the 28 um macro band)
   * - M2
     - 0.036 um
     - 2,083
     - a small part, outside the band, between cell pin access

The worst cut carries about 1,140 + 256 + 350 = 1,746 wires. That is 81% of
the 2,150 tracks of M4 and M6, and about 77% if a tenth of M2 outside the
band (130 tracks) takes long wires. By this count the worst cut lies at the
centre, where banks 7 and 8 stand back to back and M4 is blocked across the
band. The power grid's via stacks take a few more tracks along each M9
strap. These figures are estimates. The congestion is judged at global route
of the first placement, before any other tuning, and the flow reports the
worst cut that global route finds rather than the centre line.

Power grid
----------

The standard cells are fed by M1 and M2 followpins along the rows. Straps run
on M8 (horizontal) and M9 (vertical), and via stacks join the M9 straps to the
rails where they cross. Each macro pair carries five VDD and VSS strap sets on
M9, repeated at the pair pitch: one over each SRAM's centre, one at the
channel's centre, and one 1 um inside each halo edge of the channel, since the
channel rows end at the halos and their rails are fed from one side there.
Run r04, with a set only at the channel's centre, dropped 3.79% of VDD at a
leaf clock buffer at such an end, 15 um from the strap; run r05, with sets
half-way between the centre and the halo edges, dropped 1.23% on VDD and
1.44% on VSS, at clock buffers 7 to 10 um from a strap. The macro grid's halo
is a row shorter than the rows' halo across the rows, so that the rails on
the band's edges keep their stacks under the over-macro straps (r05's worst
VSS drop was on such a rail). Each SRAM has its supply pins on M4, as horizontal
rails across the macro, and a macro grid joins them to the M8 straps through
via stacks. The M9 straps are the block's supply pins for both VDD and VSS.
Signals do not use M8 or M9. The M8 and M9 straps are 0.64 um wide, because
the pads of a via stack take the width of the straps that it joins, and the
sign-off deck allows M6 and M7 shapes no wider than that across their
direction (run r01 broke the rule with 0.8 um straps).

The static IR drop may be at most 3% of the supply on each rail. Sign-off
assumes 1.5 mW for each SRAM on top of its Liberty power (which is about
1.5 mW at the sustained rate with gated clocks), so 16 macros count as about
48 mW. This is conservative by about a factor of two.

Mynah-NTX sits in the chip's hierarchy, and the drop from the bumps to the
block's M9 straps adds to the block's own drop. The 3% is therefore divided
between the two levels.

.. list-table:: IR drop budget per rail
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (typical corner)
   * - Block, from its M9 straps to the cells
     - 1%
     - 7 mV
   * - Chip grid, from the bumps to the block's M9 straps
     - 2%
     - 14 mV
   * - Total
     - 3%
     - 21 mV

The block's sign-off, which feeds each rail over its M9 pins, must show at
most 1% on each rail. The locked sign-off limit is the whole 3%, and the
configuration can't tighten a limit that the locked file sets, so the
project's targets check holds sign-off's figure to 1%. Run r01 measured
2.06% (14.5 mV), r04 3.79% and r05 1.44%; r06, with the sets next to the
halos, 0.70% on VDD (4.9 mV) and 0.65% on VSS, within the block's share.

Timing budgets
--------------

Corners and margins
~~~~~~~~~~~~~~~~~~~

The period is 909 ps at SS (0.63 V, 100 C). Setup uncertainty is 27 ps and
hold uncertainty 8 ps. Cells and nets carry a derate of 5% early and late.
The SRAM has a typical view only, so its arcs carry 10% instead, which makes
the read 218 ps become 240 ps and the setup and hold times 50 ps become
55 ps. Setup and hold must be met at SS with these margins, and hold also at
FF. Figures that rest on the SRAM's typical view are estimates.

A register-to-register path has::

    (909 - 27 uncertainty - 33 setup - 15 clock OCV) / 1.05 = 794 ps

The 33 ps is the setup time of SDFHx1 in RVT at SS (LVT needs less). The
15 ps is the 5% derate on both sides of about 150 ps of clock tree below the
last common buffer (estimate).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. The budgets
outside the block are 40% of the period for the core ports and their credits,
45% for the mesh port and 50% for the configuration port.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Pin to register (inputs)
     - Register to pin (outputs)
   * - ``core_*``
     - 364 ps
     - 545 ps
     - 448 ps
     - 479 ps
   * - ``mesh_*``
     - 409 ps
     - 500 ps
     - 405 ps
     - 436 ps
   * - ``cfg_*``
     - 455 ps
     - 454 ps
     - 361 ps
     - 392 ps

The last two columns take off uncertainty, setup and clock OCV as above
(inputs) or uncertainty and clock OCV (outputs), and divide by 1.05. They
are ample for a buffer and a few microns of wire, but none of the block's
inner paths fits in them. Every input is therefore captured in a flip-flop at
its pin and every output is driven from one.

Two groups of inputs also reach other registers. In every configuration
``cfg_valid`` and ``cfg_data[31:30]`` reach ``cfg_ready`` and the
configuration unit's beat and packet state registers through its beat and
last-beat gates, so that ``cfg_ready`` falls in the cycle after a packet's
last beat; a registered copy of the opcode would leave it high for one more
beat. These gates count against the configuration port's 361 ps from pin
to register.

The other group is at the core ports of rev A and rev B. Each core port's
``core_op``, ``core_slot`` and ``core_word`` also reach the port's
candidate register through the bank decode and two selects, so that a store
that reaches an idle port is issued in the next cycle. Without it the store
would wait a cycle in the input register, and the commit latency would be 9
cycles instead of 8.
The path has the core port's 448 ps from pin to register. The decode and
selects take about 190 ps of it, and the hold delay that the pins need at the
fast corner sits on the same net and took about 200 ps more at SS in run
b02, where this path was the worst at sign-off (+7.9 ps). The 1.2 GHz grade
removes this group (section "1.2 GHz grade").

Path budgets
~~~~~~~~~~~~

.. list-table:: Main paths at SS (estimates)
   :header-rows: 1
   :widths: 44 18 12 13 13

   * - Path
     - Contents
     - Estimate
     - Allowed
     - Margin
   * - Port request register to bank grant register
     - 380 um, 16-way arbiter with loser priority
     - 540 ps (LVT)
     - 794 ps
     - 254 ps
   * - Bank grant register to bank write register
     - select buffer, 380 um of port data, 16:1 mux
     - 390 ps (LVT)
     - 794 ps
     - 404 ps
   * - Scheduler register to SRAM read pins
     - 190 um, decode, 55 ps setup, 60 ps early clock
     - 690 ps
     - 794 ps
     - 104 ps
   * - SRAM read to flit register
     - 240 ps read, 190 um, gather bus
     - 575 ps
     - 794 ps
     - 219 ps
   * - Commit queue head to egress scheduler
     - 240 um, 17-way arbiter
     - 690 ps
     - 794 ps
     - 104 ps
   * - Reset synchronizer to about 3,000 control registers
     - buffer tree across the strip
     - one cycle
     - 794 ps
     -

The crossbar path sets the threshold voltage. In one cycle it is 93 ps clock
to output, 216 ps for 380 um of repeated wire on M6, 270 ps for the arbiter,
60 ps for the select buffer and 160 ps for the mux, which is 799 ps against
794 ps in RVT and 864 ps where the wire runs on M4. At synthesis the first
RTL missed by 99 ps in LVT before any wire (run s03), so the plan's fallback
is built: the grant is registered beside the bank, and the port's data
follow one cycle later from a data register that holds the last request's
word. The SRAM write moves to cycle 3, which is still two cycles ahead of the
first read of a message, so the latency stays at 8. Synthesis reserves 250 ps
on both crossbar paths for the strip wire (the estimates above include it).

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

Each SRAM has 78 timed inputs (64 data, two 6-bit addresses and two
enables), 1,248 in all, and each needs 55 ps of hold. The SRAM clock gates
are tapped from the tree so that the gated clocks reach the SRAM pins about
60 ps before the registers' clock. A launching register then only needs its
data to arrive 55 + 8 - 60 = 3 ps after its own clock edge, which its
clock-to-output always covers. This costs 60 ps of setup on paths into the
SRAMs, which the scheduler path above includes, and gives 60 ps to the read
path. Without it each input would need a chain of about five delay buffers,
some 6,000 in all (estimate).

Threshold voltage policy
------------------------

LVT is the main threshold, because the crossbar cycle fails in RVT. RVT is
used on paths with slack, and SLVT only where a path still fails. SLVT may
make up at most 28% of the placed standard cells (taps, fill and decap not
counted) in both revisions. The flip-flops and the clock tree use the main
threshold.

Rev B
-----

Rev B adds CRC-32C (Castagnoli) over each message's words 0 to length - 1
into the tail flit's sideband, which rev A drives with zero. Every message
carries it, configuration responses included. The function, its bit order
and its initial and final values are given in "Mynah-NTX interface", section
"Flits". ``ID`` reads 0x4E545842.

CRC step
~~~~~~~~

The CRC is computed as the flits move from the flit register to the output
register, head in one cycle and tail in the next, so the latency stays 8
cycles and the step handles one flit a cycle. The CRC register S holds the
reflected remainder, before the final XOR.

The step takes all 256 bits of the flit register, bit 0 first. Words at or
beyond the length are zero there, so the step runs over 64(4 - k) zero bits
after the k message words of the flit. Those zero bits must not count, and
the step takes them back out with the inverse of the CRC's shift by 64, 128
or 192 bits. The shift is invertible because the polynomial has an x^0
term, so each inverse is a fixed 32 x 32 matrix. The step is therefore

* the head: S' = U(4 - k, M(0xFFFFFFFF, flit)) with k = min(length, 4);
* the tail: S' = U(4 - k, M(S, flit)) with k = length - 4, or S unchanged
  where the length is 4 or less;

where M is the fixed linear map of 32 state and 256 data bits and U(n, x)
takes back n zero words. The head's S' and the tail's word count are
registered in the partial CRC register. The tail's S', XORed with
0xFFFFFFFF, goes into the output register's sideband in place of the flit
register's zero. A configuration response takes the same step with length
2, because its words 2 to 7 are zero.

The partial CRC register is loaded only by heads and read only by tails. No
stage after the pick stalls, so a tail always follows its head in the next
cycle, and the partial register is free again when the next head arrives.
It has no reset, because every head loads it before its tail reads it. A
squash can't reach a message once it is picked (a squash of a LEAVING slot
is dropped as an error), and a reset clears the flit pipeline's valid bits
and the mesh stop's buffer together.

Each output bit of M is an XOR of 118 to 167 of the 288 inputs, eight
levels of two-input XORs, and U (up to 22 inputs) adds five more and a 4:1
select. At about 35 ps a level at SS in LVT the step takes some 500 ps,
inside the 794 ps of a register-to-register path. The review of rev B
(row B1) estimated about 770 ps once fanout buffering and wire are counted.
In run b01 synthesis sized the step to just meet the clock, 17 gates deep,
and the repair after the clock tree kept it met with SLVT cells on its XOR
trees, so no further pipeline stage was needed. The matrices are computed
from the polynomial by constant functions in the RTL, so that synthesis sees
one balanced XOR tree for each output bit instead of a serial chain of 256
bit steps.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The requirements plan rev B at about 8% more logic, near 54,000 placed
cells, and near 48% utilization in rev A's outline. Scaling the whole 44% by
54,000 / 50,000 gives 47.5%, and because the macros and taps do not grow
the cells alone add less, so 48% is an upper planning figure. The first rev
B layout (run b01) measured the real growth. Synthesis gave 63,040 standard
cells, 4,278 (7.3%) more than rev A's 58,762. Separate balanced trees for
every output bit would take about 6,100 two-input XORs, and synthesis shares
terms between the trees.
After the clock tree rev B has 78,533 cells against rev A's 74,395, and the
routed block fills 45.6% of the core against rev A's 43.8%.

Rev B is an RTL patch (``eco/``) that make applies to a copy of the rev A
sources under ``build/revb``. Its floorplan stage reads rev A's floorplan
database, so the outline, rows, pins, macros, taps and power grid are taken
as they are, not generated again. The rev B netlist then replaces rev A's
standard cells, and those are placed, scan-stitched, given a clock tree,
routed and repaired by rev A's scripts. Its abstract must match rev A's
outline and pins exactly.

Spare cells
~~~~~~~~~~~

Rev B's base layers (every cell and its place, fill included) are released
ahead of its metal, so a change after that must be made in the metal alone.
Rev B therefore carries groups of spare cells, placed with the logic and
wired to nothing but their own tie cells. Rev A and the grade have none.

A late change in this block is a few gates: a reset value, a register read
value, a decode term or a condition in the scheduler, the credit counter or
a slot tracker. A fix in the port or the tracker is needed sixteen times,
once beside each core's logic. Each group is therefore sized for a change of
up to six gates and one register, with buffers and hold cells to mend the
changed path's timing.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 15 45

   * - Cell (LVT)
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inversion, the select of a mux
   * - ``BUFx2``, ``BUFx4f``
     - 2, 1
     - repeaters on a changed path
   * - ``HB4xp67``
     - 2
     - hold delay, about 40 ps each at FF
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - gates, and AND and OR with an inverter
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - AND-OR terms, a reset or enable on a data bit
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares and counter bits
   * - ``AO22x1``
     - 1
     - 2:1 mux with an inverter on the select (the kit has no mux cell)
   * - ``SDFHx1``
     - 1
     - a register, the same cell as the block's own
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's ties, and a constant for a change

A group has 21 cells in one row 8.856 um long (2.39 um2). The logic gates
take the smallest drive that the flow's repairs use. The hold cells are the
ones that hold repair uses, since a metal change on a path from the pins may
need as much hold delay as the repair gave its neighbours. Every input of
the group's cells, the flip-flop's D, SI and SE included, is tied to the
group's ``TIELOx1``, and every output is left open. The ``TIEHIx1`` output
is open too, for a change that needs a constant one.

The spare flip-flop's clock pin is on the ungated functional clock tree, as
a leaf like any register, and the flip-flops stay outside the scan chains,
so a register added in metal is not scanned. In place of an ungated
register it costs nothing in skew, and its hold is that of its neighbours.
In place of a register behind a clock gate it is clocked from the ungated
tree, which reached rev B's 1.0 layout up to about 45 ps away from the
gated registers of the configuration, so such a use needs its own timing
check and an AO22 as a hold mux to stand for the gate.

Groups stand in three rows on a pitch of 26 um, one core's width, along the
whole strip, and one more beside each unit where a change is most likely:

* 16 in the south band, 4.5 um above the core's lower edge, and 32 in the
  north band, 50 and 72 um above it, at 13 + 26k um (k = 0 to 15);
* one beside the configuration, one beside the scheduler and credit
  counter, and one beside each core's slot tracker, 18 in all, each at the
  centre of the unit's registers after global placement. Where that centre
  lies in the macro band, the group moves to the band's nearer edge.

None stands in the macro band, whose channels carry the crossbars' wires to
the SRAM pins. The 66 groups hold 1,386 cells and 157.8 um2, 0.46% of the
core. On rev B's placement with spares the farthest standard-cell site lies
35.5 um (Manhattan) from a group's centre, in a channel, and the farthest
unit centre 13.0 um.

The groups are placed after global placement and scan stitching, before the
first repair, in the nearest row where the whole group fits between the
taps, and fixed there. The gates and tie cells are kept from repair,
resizing and removal. The flip-flops are left free for the tree builder,
which refuses a kept flip-flop, and no repair touches them, because they
lie on no timed path. The filler goes in after them. The floorplan check
holds the spares to this plan: the count of each kind, every input on its
group's tie and every flip-flop clocked, no spare output on a net but those
that a metal change lists, every site within 36 um and every unit within
16 um of a group.

What the spares can't take is a change to a per-slot rule in every tracker:
a one-gate fix to a slot's next state is 96 gates (6 slots in each of 16
trackers), against 66 of each gate kind on the block. Such a change needs a
new base.

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

Rev B's layout with spares (run b05) is closed with the margins that "Setup
margin" derives for the grade: its repairs aim at 10 ps of setup and 15 ps
of hold, and its ECO stage leaves a layout alone only with both. The flow
read +53.5 ps of setup at SS and +16.1 ps of hold at FF at the end, and
sign-off +65.1 ps and +15.2 ps. Rev B's 1.0 layout (run b01) repaired setup
to zero and closed at +7.9 ps at sign-off, without a stated margin.

Rev B1
------

Rev B1 is rev B for a mesh stop that checks the tail's CRC before it
returns the credit. Its credit loop is L = 7, so full rate needs L + 7 = 14
credits ("Mesh credits"), and its input buffer holds 14 flits.
``MESH_CREDITS`` is 14: the credit counter holds 14 after reset and
``PARAMS`` reads 0x40E6. The counter stays 4 bits wide. Everything else is
rev B's, ``ID`` included. With a loop of 8 the 14 credits give at most 14
flits in every 15 cycles, 2.14 cycles a message.

The RTL and testbench changes are patches in ``eco/revb1`` on top of rev B's.
Rev B1 is made from rev B's final layout in the metal alone, and you build
any target for it as ``make revb1-TARGET``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on rev B's base goes in four steps.

1. Derive. Synthesize the new RTL and read the fan-in cones of the
   registers whose next state changes. Write the change as a function of
   nets that the base already has, so that it needs as few gates as
   possible. A simplification may use only identities that hold for every
   value of those nets, never an unreachable state, because the equivalence
   checks compare each register's next state.
2. Map. Write the change as a Tcl script for the router's database, which
   finds the changed registers, their data nets and the nets that it reads
   by query, and takes the cells from the nearest group that has them. It
   adds, removes, moves and resizes no cell.
3. Route. Route the changed nets, with the filler in place, in a stage of
   its own on rev B's final database, with every other net held as special
   wires, so that the router moves no wire of another net. A changed net
   that only gains pins keeps its wires, and one that loses a pin is routed
   anew. Mend any timing that the change breaks with spare buffers and
   wiring only.
4. Check. Sign off the result whole, with its frozen table holding the base
   layers, the outline, the pins and the grid above M7 to rev B's, prove the
   netlist equal to the new RTL's, and compare the GDS with rev B's layer by
   layer to count the masks that change, and the nets' wiring layer by
   layer, which must show no net outside the change wired anew.

If the nearby groups lack a function that a change needs, the spare plan is
wrong, and the fix is a new base, so a new layout of rev B.

Rev B1's change
~~~~~~~~~~~~~~~

Two registers change their next state:

* Credit counter bit 1. Its reset value goes from 0 (12 = 1100) to 1
  (14 = 1110). Its data is ``!reset & next`` in rev B, so ``data | reset``
  gives ``reset ? 1 : next``. The active-high reset is the data net of
  ``egress.pin_reset``, which registers it. The change is one NOR2 and one
  inverter.
* Response value bit 5, which a read or write of ``PARAMS`` now sets. Its
  data becomes ``data | (done & hit_params)``. A response with status DONE
  has a known address (0x0, 0x4, 0x8, 0xC or 0x40 + 4c), and among those
  only 0x4 has bit 2 set and bits 3 and 6 clear, so ``done & hit_params``
  is ``!status[1] & !status[0] & !address[6] & !address[3] & address[2]``.
  The response header register captures status and address in the same
  cycle, so its data nets carry them. The change is two NOR2, one NAND2, two
  inverters and one AOI21.

The second term holds for every value of the nets that it reads, not only in
reachable states. The header's status and address data nets are both driven
by the configuration unit's response logic from the same packet address net
(``packet_address``): the address bits are that net, and the status is DONE
only where the same net decodes to a known register (``known``) and the
opcode is a read or a write. No value of the registers and inputs behind
that logic gives DONE with another address, so the identity is one of the
logic itself, with no assumption on the state. Sign-off's equivalence check
shows it, because it compares the next state of every register with each
register and input of the cone free, and it passed for rev B1's final
netlist against rev B1's synthesized one (runs m01 and m02, 6 of 6 items).
An identity that needed an unreachable state would fail there.

The change rewires 18 nets on 8 spare cells and changes 11 of the 40 GDS
layers, M1 to M6 and V1 to V5, with V6 and M7 and everything above them
rev B's (run m03). Routed without holding the other nets, the router also
moved 20 nets beside the change, and the change cost 13 layers (run m01).

1.2 GHz grade
-------------

The 1.2 GHz grade is rev B closed at 833 ps at the same slow corner (SS,
0.63 V, 100 C), with the same uncertainty (27 ps setup, 8 ps hold), the
same 5% derates and the same port budgets as shares of the period. Its
function, ``ID``, registers, flits and CRC are rev B's, and so is its
testbench, unchanged. Its floorplan stage starts from rev A's floorplan
database, as rev B's does, so the outline, pins, macros, taps and power grid
are rev A's, and the standard cells are placed anew. The grade's RTL is rev
B's with the patches in ``eco/revb1200`` on top, its layout settings are in
``flow/grade_1200.tcl``, and the constraints take its period from
``CORE_PERIOD``. You build any target for it as ``make revb1200-TARGET``.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

A register-to-register path has::

    (833 - 27 uncertainty - 33 setup - 15 clock OCV) / 1.05 = 722 ps

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Pin to register (inputs)
     - Register to pin (outputs)
   * - ``core_*``
     - 333 ps
     - 500 ps
     - 405 ps
     - 436 ps
   * - ``mesh_*``
     - 375 ps
     - 458 ps
     - 365 ps
     - 396 ps
   * - ``cfg_*``
     - 417 ps
     - 417 ps
     - 325 ps
     - 357 ps

Setup margin
~~~~~~~~~~~~

Three timers read the same layout: the flow's own extraction, which the
repairs and the ECO stage act on, sign-off's, and OpenROAD's on the hand-off
SDC and parasitics, which is what chip integration will use. On rev B's
layout (run b01) the flow read +3.1 ps at SS, sign-off +7.9 ps and the
hand-off timer +3.2 ps, gaps of 4.8 and 4.7 ps. Rev A and rev B repaired
setup to zero, so their margin was whatever the last repair left. The grade
repairs setup to 10 ps, twice the larger gap, after the clock tree, on the
global routes and in the ECO stage, and the ECO stage leaves a layout alone
only with at least 10 ps of setup and 15 ps of hold.

On the grade's layout (run g02) the flow read +32.8 ps of setup at SS,
sign-off +47.2 ps and the hand-off timer +34.4 ps. The repair after global
routing had reached +15.5 ps, and the detailed routes added the rest. Hold
at FF read +16.0 ps in the flow and +12.1 ps at sign-off, so the 15 ps hold
margin kept 12 ps in hand.

What 833 ps changes
~~~~~~~~~~~~~~~~~~~

Rev B's released layout timed at 833 ps (run g01) fails on 89 endpoints,
worst -44.1 ps. Two of its classes of failing paths are set by the RTL and
are changed in the grade.

The CRC step computes, for each word count k from 1 to 4, the data part of
the first k words of the flit (a fixed 32 x 64k matrix) and the start value
shifted across k words (a fixed 32 x 32 matrix), and the word count selects
their sum. Rev B ran the whole flit through one matrix and then took back
the zero words. The grade's form needs no undo matrix, the count selects only
32-bit results, and a result bit is 9 two-input XOR levels from the flit
register instead of 13. It never reads the words at or beyond the count, so it no longer rests
on their being zero. The grade's step is larger, about 12,100 two-input XORs
before sharing (10,200 for the data and 1,900 for the start value) against
rev B's 6,100, and the routed utilization is 0.6 points above rev B's (run
g02). ``make formal`` proves it equal to rev B's step for
every control setting by linearity, where the words at or beyond the count
are zero.

The core pins no longer reach the port's candidate register. The input
register holds the decoded store (op, slot, word, bank and static error),
and the candidate is the input register unless a FIFO entry waits
(``queued_valid``), in which case it is the waiting copy in the candidate
register. The input register's hold delay then stays on the pins' paths
alone, instead of sitting on the issue and retry paths into the candidate
register. A store at an idle port is still issued in the cycle after it
arrives, so the latency stays 8 cycles. Each port gains five flip-flops.
``make formal`` proves the grade's port equal to rev B's at every output in
every cycle after a reset, by k-induction.

Neither patch keeps rev B's registers with the same next state in every
state. The CRC's registers differ where a flit holds words beyond its count,
which the gather never gives, and the port has five more registers and a
candidate register that no longer copies the pins. The equivalence tool, run on
rev B's RTL against the grade's synthesized netlist, found no relation
between 492 unpaired registers and ended inconclusive (exit 2) after three
minutes, so the miters and the linearity check of ``make formal`` compare
the two RTLs instead. The equivalence tool proves the grade's placed netlist
equal to the grade's RTL (``make revb1200-eq``, 27 s), and sign-off's
equivalence check proves its final netlist against its synthesized one.
Sign-off's rtl check, which compares the final netlist with the RTL itself,
proves all but 66 of its 44,280 compare points and rests those on 20,000
random cycles: the CRC's partial register
(``egress.crc_step.partial[31:0]``), the output sideband register
(``egress.mesh_side[31:0]``) and ``configuration.drops[2:1]``. Rev B's
and rev B1's rtl checks rest 68 points the same way, the same two 32-bit
registers and ``configuration.drops[3:0]``.

The bank arbiter and the two configuration counters were synthesized for
909 ps as ripple chains. Synthesis for 833 ps builds them faster, and no RTL
change was needed. On the grade's layout the arbiter has 105 ps of slack at
sign-off's extraction, the counters 103 ps, the CRC step 59 ps and the pins
into the input register 60 ps (run g02).

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps rev B's placement scripts and settings, with the setup
margin as its only layout setting of its own. The first layout met the
period with those scripts, so no floorplan change was tried. The clock tree is built as for rev B. At 833 ps its mean
arrival at the registers is 312 ps at SS (37% of the period), the latest
arrival 343 ps, the skew 46 ps, the port registers lie within 7.7 ps of the
mean arrival and the slew at TT is 46 ps (run g02).

Size, power and drop
~~~~~~~~~~~~~~~~~~~~

Synthesis gives 62,600 standard cells and 13,858 registers, against rev B's
63,040 and 13,778. The routed block has 86,685 cells, 8.0% of them SLVT, and
fills 46.2% of the core, inside rev B's 48% +- 3 (run g02). Dynamic power
grows with the clock. Rev B read 0.90% of static drop on VDD at 1.1 GHz
against the block's 1% share, and the faster clock alone would take that
to 0.98%, so the drop was read on the first routed layout of the grade
before its whole sign-off. It read 0.83% on VDD and 0.94% on VSS (run g02).

8-slot derivative
-----------------

The 8-slot derivative is rev B1 for a processor that keeps eight messages in
flight per core. ``SLOTS_PER_CORE`` is 8, so every row of the 16 SRAMs is in
use (64 rows of 16 words, 1,024 words). Slots 6 and 7 of every core are
valid slots, and since the slot field has three bits, a slot at or above
``SLOTS_PER_CORE`` can't be encoded and that error can't occur. ``PARAMS``
reads 0x40E8 and ``ID`` reads rev B's value. Everything else is rev B1's:
the CRC-32C, 14 mesh credits, the latency of at most 9 cycles and 2.00
cycles a message with all 16 ports busy at a credit loop of 7.

The RTL is rev B1's with the patches in ``eco/s8`` on top, which set the
parameter in the top module, and the testbench is rev B1's with its own
patch there. Its layout settings are in ``flow/s8.tcl``, read after rev B's,
and its floorplan is its own, in rev A's width. You build any target for it
as ``make s8-TARGET``, in ``build/s8``.

.. list-table:: What differs from rev B1
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Rev B1
     - Derivative
   * - ``SLOTS_PER_CORE``, ``PARAMS``
     - 6, 0x40E6
     - 8, 0x40E8
   * - Cells at synthesis, registers
     - 62,575, 13,778
     - 66,091, 14,434
   * - Core outline
     - 308 rows x 7,700 sites, 415.80 x 83.16 um
     - 331 rows x 7,700 sites, 415.80 x 89.37 um
   * - Die
     - 417.96 x 85.32 um
     - 417.96 x 91.53 um
   * - Macro row
     - y = 9.72 um
     - y = 14.04 um
   * - Made by
     - a metal change on rev B's base
     - a layout of its own
   * - Sign-off configuration
     - ``[frozen]`` against rev B
     - no ``[frozen]`` table, pins held to rev A's by the project's pin check

Size
~~~~

The first synthesis at 8 slots gave 66,091 standard cells and 14,434
registers, 3,516 cells (5.6%) and 656 registers more than rev B1 (run d01).
The derivative's planned size is corrected to this count, about 66,100 at
synthesis, and about 90,000 routed (89,820 in run d02). The two extra slots
of each tracker cost the path from a port through the tracker's per-slot
check into the commit queue's head 33 ps against ideal clocks (from +21.4
to -11.4 ps), which the layout's repair took back, so no RTL change was
needed.

Outline
~~~~~~~

The derivative keeps rev A's width, so that each core's pins stay at rev A's
positions. Its height is derived by the outline formula of the section
"Outline" with W fixed, from the routed area of its own trial layout (run
d01), which the floorplan stage had sized at 44% from the synthesized cell
area::

    H = (A_cells + A_taps + A_macros) / (0.44 x W)

.. list-table:: Derivative outline
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Cells, taps and macros of the routed trial
     - floorplan check of run d01
     - 16,371.5 um2
   * - Core width
     - rev A's, 7,700 sites of 0.054 um
     - 415.80 um
   * - Core height
     - 16,371.5 / (0.44 x 415.80), in rows of 0.27 um
     - 89.49 um, 331 rows, 89.37 um
   * - Die
     - core and 1.08 um on each side
     - 417.96 x 91.53 um
   * - Utilization of run d02, routed
     - floorplan check
     - 44.3%

The core is 23 rows (6.21 um) taller than rev A's and no longer 5:1. The
floorplan check holds the derivative to rev A's width and to 331 rows in
place of the 5:1 item.

Floorplan
~~~~~~~~~

The floorplan stage places the derivative's pins, macros and grid by rev
A's rules, with the outline above.

* Pins. The north pins keep rev A's x positions, names, layer (M5) and
  shapes, on the die's upper edge, so each lies exactly 6.21 um higher than
  in rev A. The south pins are rev A's. The project's pin check
  (``make s8-pin-match``) compares the derivative's abstract with rev A's.
* Macro band. The macro row is placed where the cell density of the bands
  comes out even, as in rev A. At 331 rows that is y = 14.04 um, with the
  band's halo from 12.96 to 43.12 um, a south band of 12.96 um and a north
  band of 46.25 um. The channels stay 35.26 um wide.
* Power grid. The M9 strap sets stand at the same places as in rev A (five
  VDD and VSS sets for each macro pair) and run the core's full height, and
  the macro grid over each SRAM is rev A's, so every rail reaches a strap as
  far as in rev A.
* Clock tree. The tree starts at the clock mux beside the south clock pins
  and reaches 6.21 um further north. Run d02 has 1,131 clock buffers, 19.1
  ps of spread at the slow corner, 47.0 ps of slew at most (typical corner),
  and the SRAM clock pins 78.5 ps ahead of the registers.
* Routing. The slot count adds no wire across a north-south cut, since the
  tracker's interface to the egress does not depend on it. The trial's
  global route (run d01, 305 rows) found 2,544 wires on 3,828 tracks at the
  worst cut (66.5%), and the taller core has 8.5% more horizontal tracks.

Spare cells
~~~~~~~~~~~

The derivative carries rev B's spare groups, 66 groups of 21 cells, 1,386
cells and 157.8 um2. The three rows stand at rev B's distances from the
macro band, 8.82 um (4.14 um below its halo), 54.32 um (11.2 um above it)
and 78.21 um (11.16 um below the core's upper edge), at 13 + 26k um. The 18
unit groups stand at the centre of each unit's registers, as in rev B, but
where that centre lies in a channel of the macro band the group stays in the
channel. In the first layout, with the rev B rule, the scheduler's centre
lay in a channel 15 um from the band's edge and its group ended 16.9 um
away, over the 16 um reach. In run d02 the farthest site lies 35.5 um from a
group (in a channel), and the farthest unit centre 5.2 um. A one-gate fix to
a per-slot rule in every tracker is now 128 gates, so the spares can't take
it either.

Closure
~~~~~~~

Run d02 is the derivative's first closed layout, and ``make
s8-signoff-level`` gave it ``SIGNOFF PASS`` with every own check (run d03).
The derivative is closed with rev B's margins, 10 ps of setup and 15 ps of
hold, since it carries spares, to the same limits as rev B1 but its cells
ceiling (116,000). Its sign-off configuration includes the derivative's
limits, compares the final netlist with its synthesized one and with its
RTL, and runs rev B1's testbench with the derivative's patch. The project's
own checks are rev B1's, with the pin check in place of the revision match.

The derivative's testbench patch holds ``PARAMS`` to exactly 0x40E8, so that
every run learns 8 slots. The workload and random runs keep all eight slots
of every core committed at once, every slot of every core is committed,
squashed and returned in the free and slots runs, and the slots run queues 8
commits in a core in shuffled order before any word and checks that the
messages leave in commit order. The errors run checks that slots 6 and 7
count no error, and it checks the rule for slots above the count only where
``PARAMS`` gives fewer than 8. Each new check was seen to fail on rev B1's
RTL at 6 slots or on a broken expectation.

.. list-table:: Derivative's figures (run d02)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run d02
   * - Setup at SS, func (sign-off)
     - 10 ps in the flow, 0 at sign-off
     - +24.0 ps (flow), +30.4 ps
   * - Hold at FF, TT, SS (sign-off)
     - 15 ps in the flow, 0 at sign-off
     - +15.0, +23.6, +37.6 ps
   * - SLVT share
     - at most 28%
     - 6.5% of 89,820 cells
   * - Utilization, routed
     - 44% +- 3
     - 44.3%
   * - Static IR drop, VDD and VSS
     - block share 1%
     - 0.70%, 0.87%
   * - Power, sign-off workload
     - none set
     - 86.2 mW, 48.4 mW of it the SRAMs
   * - Clock slew at TT, port skew
     - 60 ps, 30 ps
     - 37.5 ps, 27.2 ps

Verification plan
-----------------

The self-checking testbench is written from "Mynah-NTX interface" alone,
independently of the RTL, with a transaction-level reference model. Each run
below is one entry of the bench, with a fixed seed, and prints its progress
and ``BENCH PASS`` or ``BENCH FAIL``. Note that the released bench ends
with ``$finish`` after ``BENCH FAIL`` too, so the simulator's exit status
is 0 on a failing run. Rev B's bench run on rev A's RTL with
``+test=workload`` shows it: ``BENCH FAIL: 1 errors in test workload`` and
exit status 0. Sign-off's bench check and the targets check read
the ``BENCH`` line, and any script that runs the bench must do the same.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=workload``
     - all 16 ports send eight-word messages with random word order at mesh
       loop 5 and 12 credits. The run prints ``FIGURE cycles_per_message``
       (at most 2.0) and gives the activity for power.
   * - ``+test=latency``
     - commits after stored words, right behind an eight-word message
       written as fast as the port's credits allow (writes in cycles -12 to
       -9 and -6 to -3, commit in cycle 0), right behind a one-word message's
       write, on every slot of every port, and with each port's last word
       in one bank just ahead of its neighbour's. The run prints the
       largest latency as
       ``FIGURE uncontended_commit_latency_cycles`` (at most 8, limit 9).
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - legal random traffic with words out of order, early commits and
       squashes, with every flit, the order per core, the owed returns,
       the credits and the final drain checked
   * - ``+test=errors``
     - every error case, the error counts, the credits, dropped writes that
       leave sent data unchanged, and the duplicate commit with its
       recovery by squash
   * - ``+test=config``
     - every register, unknown address, reserved opcode, ``cfg_ready``, the
       response format and its order against core messages
   * - ``+test=reset``
     - reset in mid-traffic with filling and committed slots, with the
       bench's cores, mesh stop and configuration sender reset too, reset
       inside a configuration packet, the outputs during reset and an
       access in the first cycle after it
   * - ``+test=credits``
     - one flit a cycle with loop 5 and 12 credits, and the rate with loop
       6
   * - ``+test=free``
     - two slots of one core freed in one cycle, a squash racing a
       departing message with its two returns on every core, and a squash
       right behind the commit on every slot
   * - ``+test=starve``
     - two ports rewriting one bank every second cycle against a third,
       whose write must be stored and whose commit must leave
   * - ``+test=slots``
     - every port writing to one bank in the same cycle, for each bank in
       turn, commits of every slot and length ahead of their words, and
       squashed messages dropped behind a blocked queue head, with each
       return timed against the cycle it falls due
   * - ``+test=crc`` (rev B)
     - messages of every length 1 to 8 from four cores at once, all-ones and
       all-zero messages, the interface's two example messages with their
       tail CRCs compared with the typed values, and configuration
       responses, with a count of the tails checked

The rev B testbench is the rev A one with a patch (``eco/revb``). Its
reference model expects the rev B ``ID`` and checks every tail's sideband
against its own CRC-32C from the first flit on, configuration responses
included. Every run first checks the model's CRC function against the
CRC-32C check value (the nine ASCII bytes "123456789" give 0xE3069283) and
the interface's two examples, and rev B adds the run ``+test=crc``. On the
rev A RTL every run of the rev B testbench fails on the first response's
tail (a sideband of zero), which shows that the check can fail. The 1.2 GHz
grade runs the rev B testbench unchanged, at the grade's period.

The other checks are these:

* Two Murphi models, run by ``make model`` outside CI, check the slot
  protocol's messages (``ntx_messages``) and the port, tracker and egress
  pipeline cycle by cycle (``ntx_pipeline``) for ownership, data, order,
  return counts and deadlock, and the pipeline model also for bounded wait
  at a bank. Their sizes, what they leave out and what they found are
  described with the models.
* Mutants and line and branch coverage are judged by sign-off on the runs
  above, mutants from the first landing whose testbench passes and coverage
  from RTL freeze on.
* Every run is repeated on the synthesized and the final netlist by
  sign-off's gate-level simulation.
* A short four-state simulation checks that no control output is unknown
  after reset.
* A scan shift simulation shifts a pattern through each of the 16 chains of
  the placed netlist and checks it at ``scan_out``, inverted once for each
  flip-flop of the chain.
* The equivalence checker proves the last netlist of the CI flow (placed,
  with scan) equal to the RTL, with ``scan_en`` held at 0, and sign-off
  repeats this on the final netlist.

Each check that the project writes is shown to fail once on a bad input
before it is relied on.

Surviving mutants
~~~~~~~~~~~~~~~~~

Run r06's whole sign-off caught 26 of 30 mutants over all modules and 19 of
20 in control logic, and a rerun of the mutant draw on the same RTL gave
the same five survivors. Rev B's draw takes the same five, numbered 17, 19,
27, 29 and 93 there because the CRC file joins the draw, and the 1.2 GHz
grade's draw takes the same five with the same numbers (run g02). The
miters below compare rev A's port, which rev B keeps. The grade's port
differs; ``make formal`` proves it equal to rev B's at every output and
also runs the miters of mutants 17, 27, 29 and 93 on the grade's own port
(runs ``grade_m17``, ``grade_m27``, ``grade_m29`` and ``grade_m93``, all
proved, each beside a nearby change that fails). ``grade_m27`` and the
matching rev A mutant 26 below close with the credit rule, scan enable low
and the power-up cycle not compared. Mutant 19 is in
the slot tracker, which the grade does not change, and rests on mutant 18's
argument below. On rev A, four of them are
proved unobservable by the miters of ``make formal`` (``formal/``), which
compare the unit with a copy that carries the mutant, under the stated rules
of the interface. The fifth, mutant 18, rests on a reading of the RTL.

.. list-table:: Survivors of the mutant draw
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no legal stimulus shows it
   * - 16
     - ``cores[0].port``: bit 2 of ``credits_owed`` stuck at 0 at the
       subtractor's input
     - Proved by k-induction with no rule of the core (run ``m16``). The
       count exceeds 3 only in the first cycle after reset, and from 3 and 7
       both copies step to the same value. Bit 1 stuck instead is seen
       (``m16_bit1`` fails).
   * - 18
     - ``cores[9].tracker``: slot 2 ready even when squashed
     - By hand. A squashed slot can only become complete through a store
       after the squash, which rule 3 of the interface forbids until the
       core holds the slot again, and the drop that returns it also clears
       the squash. The miter of the tracker with its port did not close, and
       without rule 3 it finds the store that shows the mutant
       (``m18_any_store``), so the argument rests on that rule.
   * - 26
     - ``cores[10].port``: the static error bit of the candidate read as 0
       in the logic of ``op_commit``
     - Proved by k-induction with the credit rule, scan enable low and the
       power-up cycle not compared (run ``m26``). A commit to slot 6 or 7 is
       dropped as an error by the port, and the mutant would also hand it to
       the tracker if it waited at the head of the queue. The proof shows
       that no store with a static error waits there, from the order of the
       queue, the core's credits and the requests in flight. Without the
       credit rule the core overfills the queue and the mutant is seen
       (``m26_any_store`` fails).
   * - 28
     - ``cores[6].port``: bit 1 of the presented bank stuck at 1 while the
       register holds
     - Proved by k-induction with no rule of the core (run ``m28``). The
       register holds only when nothing is presented in the next cycle, and
       every use of the bank is gated by the presented or awaited valid.
   * - 93 (control)
     - ``cores[8].port``: the presented valid loses its reset
     - Proved by k-induction for a reset of at least two cycles (run
       ``m93``), inside the interface's four. The request data do differ
       after a reset, but a bank reads them only in the cycle after a
       request. A one-cycle reset shows the mutant (``m93_short`` fails).

Each miter that must fail is kept beside its proof, so that ``make formal``
shows that the miter can see a difference. The runs take about two minutes
on two threads. For mutant 26 a directed test of the credit return at an
idle port was tried on the rev B testbench. It passed on the RTL and did not
catch the mutant, which moves no credit, so it was not kept. Sign-off's own
equivalence proof for mutant 16 stops at its limit of eight time frames,
which is why sign-off counts it as a survivor.

Sign-off
--------

The installed ``signoff`` command is the sign-off. Its configurations are
``signoff/mynah_ntx.toml`` for rev A, ``signoff/mynah_ntx_revb.toml`` for
rev B, ``signoff/mynah_ntx_revb_1200.toml`` for the 1.2 GHz grade,
``signoff/mynah_ntx_revb1.toml`` for rev B1 and ``signoff/mynah_ntx_s8.toml``
for the 8-slot derivative. Each includes the locked limits file of its own
name, which holds the specification's limits and goals (rev B's, the
grade's, rev B1's and the derivative's with a cells ceiling for their own
size, and the grade's with the 833 ps period; rev B1's and the derivative's
are rev B's otherwise). The rev B and
grade configurations add a frozen table that holds their outline, ports, pin
shapes and order, and the grid's wires on M8, M9 and the vias between M7 and
M9, to rev A's final layout. Rev B1's frozen table holds the same to rev B's
final layout, and its base layers too: every cell and its place, fill
included. Rev B1's equivalence check compares its final netlist with rev B1's
synthesized RTL. The derivative's configuration has no frozen table,
since its outline is its own, and the project's pin check holds its abstract
to rev A's. The grade's configuration gives
its modes ``CORE_PERIOD`` = 833. What is not met yet is listed with its
figure in ``signoff/pending``.

CI runs ``signoff run signoff/mynah_ntx.toml --only
lock,design,bench,coverage,mutants``, and ``--only lock,design,bench`` on
rev B's, the grade's, rev B1's and the derivative's configurations, the flow
through placement of rev A
with the floorplan check, the equivalence check of the placed netlist, the
scan shift simulation and the Vt census of the placed design, and ``signoff
run --early`` on rev A's placed DEF and on the synthesized netlists of rev B,
the grade, rev B1 and the derivative. ``make signoff`` rebuilds all five
from a clean checkout to GDS and runs the command and the project's own
checks for each, with the comparison of rev B1's GDS and nets with rev B's
for rev B1 and the pin check for the derivative. A configuration is signed
off when one such run gives ``SIGNOFF PASS``
for it and the project's own checks pass.

.. list-table:: Targets and where they are checked
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Checked by
   * - Setup and hold at SS, hold at FF, extracted, 5% OCV
     - no negative slack
     - sign-off timing
   * - Port budgets
     - 364, 409, 455 ps (grade 333, 375, 417 ps)
     - sign-off timing
   * - Cycles per message, sustained
     - at most 2.0
     - sign-off goal on ``+test=workload``
   * - Uncontended commit latency
     - at most 9 cycles
     - sign-off goal on ``+test=latency``
   * - Static IR drop per rail
     - 3%, block share 1%
     - sign-off IR drop (3%), targets script (1%)
   * - Signal layers
     - M7 at most
     - sign-off routing
   * - Outline and pins of rev B and the grade equal to rev A
     - exact
     - sign-off frozen check of rev B and of the grade
   * - Abstract and macro placement of rev B and the grade equal to rev A's
     - exact
     - revision match script, in ``make views`` and the sign-off of rev B
       and of the grade
   * - SLVT share of placed cells
     - at most 28%
     - threshold voltage census script
   * - Utilization, aspect ratio, pin sides, macro orientation, keep-outs,
       chains, routing layers
     - 44% (rev A and the derivative), 48% (rev B and the grade), +- 3
       points, 5:1 (the derivative: rev A's width and 331 rows), as in
       "Floorplan"
     - floorplan check script, in CI
   * - Spare cells of rev B: count of each kind, inputs tied, no spare on
       a function net, every site within 36 um and every unit within 16 um
       of a group
     - the plan in "Spare cells"
     - floorplan check script, in the targets check of rev B, rev B1 and
       the derivative
   * - Rev B1 changes nothing below the metal and no cell
     - exact
     - sign-off frozen check of rev B1 (base layers), GDS layer comparison
   * - Rev B1 rewires no net outside its change
     - exact
     - net comparison by layer (``checks/net_layer_diff.py --held``)
   * - The derivative's pins equal rev A's, the north pins lifted by the
       height difference
     - exact
     - pin check script, in ``make views`` and the derivative's sign-off
   * - Scan chains shift
     - every chain
     - scan shift simulation
   * - Control outputs after reset
     - never unknown
     - four-state simulation

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Contents
   * - 1.0
     - Rev A, the frozen RTL in the frozen outline (layout of run r06), and
       rev B, the CRC-32C drop as a patch of rev A's RTL and testbench in
       the same outline, pins, macro placement and power grid (layout of
       run b01). Both signed off from a clean checkout of commit
       ``453bdb9`` with the release bars (runs r08 and b02), with the
       hand-off views of both revisions: GDS, abstract, Liberty at SS, TT
       and FF, netlist, parasitics, a stand-alone SDC for each mode, and
       timing and IR summaries.
   * - 1.1
     - Rev B's 1.2 GHz grade (833 ps), as patches of rev B's RTL in the same
       outline, pins, macro placement and power grid (layout of run g02,
       signed off by its whole sign-off), with its hand-off views. A clean
       checkout of commit ``12e2dde`` rebuilt all three layouts byte for
       byte and signed off all three with the release bars (runs r10, b04
       and g04).
   * - 1.2
     - Rev B in a new layout with spare cells in its base layers, closed with
       the setup and hold margins (run b05), and rev B1, 14 mesh credits for
       a mesh stop with a loop of 7 cycles, made from it in the metal alone
       (run m01), with the hand-off views of both. Rev A and the grade are
       those of release 1.1. A clean checkout of commit ``f119b31``
       rebuilt all four layouts byte for byte and signed off all four with
       the release bars (runs r12, b06, g05 and m02).
   * - 1.3
     - The 8-slot derivative, rev B1 with ``SLOTS_PER_CORE`` = 8 in an
       outline of its own at rev A's width, 331 rows (layout of run d02),
       and rev B1 made again with every other net held, which changes 11
       masks in place of 13 (run m03), with the hand-off views of both. Rev
       A, rev B and the grade are those of release 1.2. Its release run,
       one ``make signoff`` with the release bars from a clean checkout, is
       still to be made.
