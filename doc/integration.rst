Integration notes
=================

Mynah-NTX is a hardened ASAP7 block of 417.96 x 85.32 um (core 415.80 x
83.16 um, the frozen outline of the specification, section "RTL freeze and
the frozen outline") that you place as a strip between a cluster's 16 cores
(north) and its mesh stop in the mesh row (south). It takes the cores'
message stores on its north edge and sends flits to the mesh stop on its
south edge. It ships in two revisions with the same outline, pins, macro
placement and power grid: rev A (run r06, signed off again as r07) and
rev B, which adds a CRC-32C to every message (run b01). Release 1.0
rebuilt and signed off both from a clean checkout (runs r08 and b02), with
the same layouts and figures. Rev B also comes in a 1.2 GHz grade (run
g02) in the same outline, pins, macro placement and power grid, described
at the end of this page. Release 1.1 rebuilt all three byte for byte from a
clean checkout and signed off all three with the release bars (runs r10,
b04 and g04). This page lists
what the block needs from the chip around it and the views that you get.
The behaviour at the pins is specified in "Mynah-NTX interface".

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - What it must provide
   * - Core store ports
     - a credit counter per port that is zero in reset and is filled by the
       ``PORT_CREDITS`` (4) credit pulses that follow it, and the rules for
       the core in "Mynah-NTX interface", section "Store ports"
   * - Mesh stop
     - a credit loop of at most 5 cycles (flit on the pins to its credit
       pulse on ``mesh_credit``), an input buffer of ``MESH_CREDITS`` (12)
       flits, and one credit pulse for each flit it takes
   * - Configuration sender
     - one-beat reads and two-beat writes on the valid/ready port, and
       acceptance of the response messages on the mesh

With a longer mesh loop the block still works, but it sends less than one
flit a cycle. Full rate at a loop of L cycles needs ``MESH_CREDITS`` of at
least L + 7, and the mesh stop's input buffer must hold that many flits,
which is a new build of the block. The bench run ``+test=credits`` measures
full rate at L = 5 and the shortfall at L = 6 (12 flits in every 13 cycles).
No run measures another ``MESH_CREDITS``.

Reset
-----

``rst_core_n`` is asynchronous and active low, and you must hold it low for
at least four ``clk_core`` cycles. The block forgets every slot, partial
message and credit in a reset. You must therefore reset the cores' store
ports (credit counters, undrained stores and slot ownership), the mesh stop's
input buffer and credits, and the configuration sender's packet and response
state together with the block. Each of them must leave reset no later than
the block's first cycle after reset, which starts at the third rising edge of
``clk_core`` after ``rst_core_n`` rises.

Clocks and test
---------------

Connect ``clk_core`` (1.1 GHz) to the chip's functional clock tree. Its pin
lies near the centre of the south edge, and the block's own tree starts
there. The port budgets count from the mean clock arrival at the block's
registers, which sign-off measured as follows (``clock_arrival`` figures,
func mode):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Revision (run)
     - SS
     - TT
     - FF
   * - Rev A (r07)
     - 313 ps
     - 236 ps
     - 195 ps
   * - Rev B (b01)
     - 336 ps
     - 255 ps
     - 210 ps

The Liberty views carry the block's clock insertion delay, so you can
balance the chip's registers on the port paths against it.

``clk_scan`` (100 MHz, asynchronous to ``clk_core``) is used for scan shift
only. ``scan_mode`` selects it through a plain clock mux, so change
``scan_mode`` only while the block is in reset or both clocks are stopped.
Hold ``scan_mode`` and ``scan_en`` at 0 in functional mode, and reset the
block after every shift.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan
flip-flops have only an inverted output, so each chain inverts its data once
per flip-flop. The chain lengths, from the stitched netlists, are 858 and
859 flip-flops in rev A (13,741 in all, run r07's scan shift simulation)
and 861 in every chain of rev B (13,776 in all, run b01). The two reset
synchronizer flip-flops are on no chain.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Signals
     - Pins
     - Layer and pitch
   * - North
     - ``core_*``, core 0 at the west end to core 15 at the east end, each
       core's 78 pins within its sixteenth of the edge
     - 1,248
     - M5, about 0.33 um
   * - South
     - scan ports to the west, clock and reset near the centre, ``mesh_*``
       around the centre, ``cfg_*`` east of them
     - 361
     - M5, 0.288 um or more
   * - West, east
     - none
     - 0
     -

Place the block so that each core's ports face that core. The block's
signals use M1 to M7, so treat its outline as blocked on those layers. M8 and
M9 carry its power straps.

The port budgets outside the block are 364 ps for the core ports and their
credits, 409 ps for the mesh port and 455 ps for the configuration port,
counted from the mean clock arrival at the block's registers. Your
neighbour's register, its wires and any repeaters must fit in that time.
Every port is registered at its pin inside the block. In rev A and rev B the
core ports' ``core_op``, ``core_slot`` and ``core_word`` also feed a second
register through the bank decode and two selects, which keeps the commit
latency at 8 cycles. That path uses the block's whole share of the period
and was rev B's worst path at sign-off (+7.9 ps, run b02), so a core port
whose wires arrive later than its budget fails there first. The 1.2 GHz grade
captures those pins only in the input register, behind the bank decode. In
every configuration ``cfg_valid`` and ``cfg_data[31:30]`` also reach
``cfg_ready`` and the configuration unit's beat and packet state registers
through its beat and last-beat gates ("Mynah-NTX interface", first
section).

Power
-----

The supply pins are the block's vertical M9 straps for VDD and VSS, which run
the full height of the strip. Their positions and widths are in the LEF.
Connect them either by continuing the chip's M9 straps in line at the north
and south edges, or by landing bumps on them. The straps must be fed on both
rails, because the block has no other supply pins.

The static IR drop may be at most 3% of the supply on each rail, and the
drops of the chip and the block add. The block keeps its own drop, from its
M9 straps to its cells, within 1%. Your grid must therefore keep the drop
from the bumps to the block's straps within 2% at the block's power. There
are 40 strap shapes a rail, five VDD and VSS sets for each pair of SRAMs.
Sign-off's power counts 1.5 mW on top of the Liberty power of each of the
16 SRAMs, on its workload at 1.1 GHz (all 16 ports busy):

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Revision (run)
     - Power
     - Drop on VDD
     - Drop on VSS
   * - Rev A (r07)
     - 80.2 mW
     - 0.70% (4.9 mV)
     - 0.65% (4.5 mV)
   * - Rev B (b01)
     - 85.3 mW
     - 0.90% (6.3 mV)
     - 0.67% (4.7 mV)

Hand-off views
--------------

``make views`` builds the views of both revisions from a clean checkout, rev
A's into ``build/views/mynah_ntx/`` and rev B's into
``build/revb/views/mynah_ntx/``, and then checks that rev B's abstract and
macros are rev A's (``checks/revision_match.py``: the LEF's size and every
pin's name, direction, use, layer and shapes, and each SRAM's name, place
and orientation). Both folders hold the same files:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed layout, with the 16 SRAMs as empty cells named
       ``fakeregfile_64x64``, because the kit has no layout for them, so
       your merge must allow those cells
   * - LEF
     - the abstract with outline, signal pins on M5, M9 supply pins and
       obstructions
   * - Liberty
     - one file for each corner (SS, TT and FF), each written on its own
       from constraints without a driving cell, so the arcs count no input
       driver
   * - Netlist
     - the final Verilog netlist with the scan chains
   * - SPEF
     - the extracted parasitics (ASAP7 has one RC set)
   * - SDC
     - ``mynah_ntx.func.sdc`` and ``mynah_ntx.shift.sdc``, which stand alone
       and read no other file. Each port delay counts from the clock pin of
       the register nearest the mean clock arrival (``-reference_pin``), so
       you must time them with the block's netlist and SPEF. They are
       written from the project's constraints (``constraints/mynah_ntx.sdc``)
       on the revision's final layout with its parasitics and the three
       corners loaded, where the timer resolves the mean clock arrival to one
       register's clock pin. Each file is then read back in a fresh session
       and must give the same worst setup and hold slack at SS and the same
       slack at every port. The constraints themselves are not a view,
       because they source a script of the sign-off tools.
   * - Reports
     - ``reports/timing_summary.rpt`` (worst setup and hold slack of each
       mode and corner) and ``reports/ir_summary.rpt`` (worst static drop
       of each rail and its five worst cells) from the block's sign-off
       run, once one has run

Rev A and rev B
---------------

Rev B adds a CRC-32C of each message in the tail flit's sideband, which rev
A drives with zero, and its ``ID`` register reads 0x4E545842 instead of
0x4E545841. The mesh stop can check the CRC with rev B only. It computes the
CRC-32C of words 0 to length - 1 (the length is in the head's sideband,
bits [11:8]) as "Mynah-NTX interface", section "Flits", defines it, for
configuration responses too, and compares it with the tail's
``mesh_side``. What the mesh stop does on a mismatch is its own choice, as
the block neither sees nor repeats it.

Rev B's layout since release 1.2 (run b05) also carries 66 groups of spare
cells in its base layers, which are tied off and drive nothing, so that a
later change can be made in the metal alone (rev B1 below). They add 1,386
cells, 0.46% of the core, and no port, pin or timing arc.

Both revisions have the same outline, pins, macro placement and power grid.
Sign-off's frozen check holds rev B's outline, ports, pin shapes and pin
order, and every wire and via on M8, M9 and the via layers between M7 and
M9, to rev A's final layout, and ``make views`` compares the two abstracts
and the SRAM placements. To replace rev A with rev B, keep the chip's
floorplan, pin connections and grid, and swap in rev B's netlist, Liberty,
SPEF, SDCs and GDS. The standard cells are placed and routed again, so time
and check the chip with rev B's views, and switch the mesh stop's CRC check
on only with rev B.

The 1.2 GHz grade
-----------------

The grade is rev B closed at 1.2 GHz (833 ps) at the same slow corner, with
rev B's function, ``ID``, registers, flits and CRC, so the mesh stop checks
its CRC as for rev B. Its outline, pins, macro placement and grid are rev
A's, which sign-off's frozen check and the revision match check hold. What
differs for you is the clock and what follows from it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rev B (b05)
     - Grade (g02)
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - Port budgets outside the block (core, mesh, configuration)
     - 364, 409, 455 ps
     - 333, 375, 417 ps
   * - Mean clock arrival at the registers, SS, TT, FF
     - 326, 247, 204 ps
     - 312, 233, 190 ps
   * - Power on the sign-off workload
     - 85.2 mW
     - 91.0 mW
   * - Static drop, VDD and VSS
     - 0.89%, 0.72%
     - 0.83%, 0.94%
   * - Scan chains
     - 16 of 861 flip-flops
     - 16 of 866 flip-flops
   * - Setup at SS, hold at FF (sign-off)
     - +65.1 ps, +15.2 ps
     - +47.2 ps, +12.1 ps

The budgets are the same shares of the period (40%, 45% and 50%), so your
neighbours' registers and wires must fit in less time. The grade's block
drop reaches 0.94% of the supply on VSS, inside its 1% share, so your grid
must still keep its own share to 2% at the grade's power. Full rate assumes
the mesh stop's credit loop is still 5 cycles of the faster clock
(``MESH_CREDITS`` must be at least L + 7, see "Mynah-NTX interface",
section "Credits").

``make views`` writes the grade's views into
``build/revb1200/views/mynah_ntx/`` with the same files as rev B's, and
checks its abstract and macros against rev A's. To use the grade in place of
rev B, keep the chip's floorplan, pin connections and grid, swap in the
grade's netlist, Liberty, SPEF, SDCs and GDS, and time the chip at 1.2 GHz
with the grade's views.


Rev B1
------

Rev B1 is rev B for a mesh stop that checks the tail's CRC before it returns
the credit. Its loop is then L = 7 cycles, and it needs an input buffer of
14 flits. Rev B1 has ``MESH_CREDITS`` = 14, so its credit counter holds 14
after reset and ``PARAMS`` reads 0x40E6. Its function, ``ID``, registers,
flits, CRC, latency and throughput are otherwise rev B's.

.. list-table:: Mesh rate at a loop of 7 and 8 cycles
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - Credits
     - Loop
     - Flits, cycles a message
   * - Rev B1
     - 14
     - 7
     - one a cycle, 2.00
   * - Rev B1
     - 14
     - 8
     - at most 14 in 15, 2.14
   * - Rev B and the grade
     - 12
     - 7
     - at most 12 in 14, 2.33

The rev B1 rows are the bench run ``+test=credits`` with rev B1's testbench
(392 flits in 420 cycles at a loop of 8). The rev B row was measured once,
by the same test in a copy of that testbench set to 12 credits and a loop of
7, on rev B's RTL: 336 flits in 392 cycles, at most 12 in any 14. The grade
has rev B's 12 credits and the same pick, so it gives the same 2.33 cycles a
message at that loop, but that was not run. Keep a mesh stop with a loop of
7 on rev B1.

Rev B1 is rev B's layout with a change in the metal alone: every cell and
its place, fill included, are rev B's, and two of rev B's spare groups carry
the change. Its outline, pins, macro placement and grid are rev A's, as for
rev B. To replace rev B with rev B1, keep everything and swap in rev B1's
netlist, Liberty, SPEF, SDCs and GDS. ``make views`` writes them into
``build/revb1/views/mynah_ntx/``.

The 8-slot derivative
---------------------

The 8-slot derivative is rev B1 for a processor that keeps eight messages in
flight per core. ``SLOTS_PER_CORE`` is 8, so ``PARAMS`` reads 0x40E8, and a
core may use slots 0 to 7. ``ID``, the mesh side, the credits (14), latency
and throughput are rev B1's, so keep a mesh stop with a loop of 7 on it.

Its cluster has today's width and core port positions and gives the strip
the height that it needs. The derivative's abstract is 417.96 x 91.53 um
(core 415.80 x 89.37 um, 331 rows), 6.21 um taller than rev A's.

.. list-table:: Derivative's abstract against rev A's
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Rev A, rev B, the grade, rev B1
     - 8-slot derivative
   * - Die
     - 417.96 x 85.32 um
     - 417.96 x 91.53 um
   * - North pins (``core_*``, 1,248 on M5)
     - on the die's upper edge
     - the same names, x positions, layer and shapes, each 6.21 um higher
   * - South pins (361 on M5)
     - on the die's lower edge
     - unchanged
   * - Supply pins
     - M9 straps at the pair pitch
     - the same straps at the same x, running the taller core's height

The project's pin check (``make s8-pin-match``) holds every pin of the
derivative's abstract to rev A's, with the north pins lifted by exactly the
height difference. In the chip's floorplan, move the mesh row 6.21 um
further from the cores, or the cores 6.21 um further from the mesh, and keep
every other connection as for rev B1. ``make views`` writes the derivative's
views into ``build/s8/views/mynah_ntx/``.
