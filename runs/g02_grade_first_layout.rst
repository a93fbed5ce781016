g02: the first layout of the 1.2 GHz grade
==========================================

Run g02 is the first layout of rev B at 833 ps, with the grade's two RTL
patches (``eco/revb1200``), synthesis at 833 ps, and repairs that aim at a
setup margin of 10 ps (``flow/grade_1200.tcl``). The floorplan stage started
from rev A's floorplan database, as for rev B.

The rev B testbench passed on the patched RTL before layout (16 of 16 runs,
2 cycles a message, 8 cycles of latency), and ``make formal`` proved the
grade's port equal to rev B's and its CRC step equal to rev B's by linearity.

Synthesis and placement
-----------------------

Synthesis for 833 ps gave 62,600 standard cells and 13,858 registers (rev B
63,040 and 13,778). The 80 new registers are each port's decoded bank and
static error in the input register. The bank arbiter and the configuration
counters, which run g01 showed as ripple chains, came out fast enough to
leave about 100 ps at sign-off (below). Synthesis' own estimate put the worst path on the port
request to the bank arbiter, met with 1 ps to spare.

Placement, with SLVT held back for the repair after the tree, read -95.0 ps
and -737.7 ps in total, on the configuration drop counter (32-bit sum),
a tracker's queue head and the CRC (-35.2 ps). A trial global route of the
grade with only the CRC patch read -132.1 ps on the commit queue heads to
the scheduler's pick register and -114.0 ps on the SRAM read to the flit
register. Rev B at 909 ps had read -122.4 ps at the same stage (run b01), so
the grade started closure from about where rev B did.

Clock tree, routing and ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Setup at SS
     - Hold at FF
     - Cells, SLVT
   * - placed, before repair
     - -95.0 ps
     - not judged
     - 70,852, 0.2%
   * - after the tree and its repair
     - +6.9 ps
     - +14.6 ps
     - 80,041, 6.3%
   * - global route, before repair
     - -107.5 ps
     - -15.7 ps
     -
   * - global route, after repair
     - +15.5 ps
     - +15.0 ps
     -
   * - ECO stage, extracted
     - +32.8 ps
     - +8.3 ps, repaired to +16.0 ps
     -
   * - final
     - +32.8 ps
     - +16.0 ps
     - 86,685, 8.0%

The global route after the tree ended with no overflow, and detailed
routing with no marker. The ECO stage found hold at the fast corner 6.7 ps
under the 15 ps margin and repaired it on the extracted wires, which left
setup as it was.

Figures at sign-off's extraction
--------------------------------

Before the whole sign-off, sign-off's slack, electrical, power and IR checks
ran on this layout (``--only slack,clocks,electrical,power,ir``). They passed,
and the IR drop read 0.83% on VDD and 0.94% on VSS, inside the block's 1%
share (review row G1). The classes of run g01 at sign-off's SS extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - g01 (rev B at 833 ps)
     - g02
   * - CRC, flit register to output sideband and partial register
     - -44.1 ps
     - +59.2 ps
   * - Core pins to the register they reach first
     - -37.7 ps (candidate)
     - +59.7 ps (input register)
   * - Bank arbiter to itself
     - -35.3 ps
     - +105.5 ps
   * - Configuration counters
     - -22.1 ps
     - +102.7 ps
   * - Into the port's candidate register
     - -19.9 ps
     - +71.5 ps

The input register's hold delay is still on the pins' paths (181 ps at SS on
``core_word[28]``), but no other path shares it now.

Whole sign-off
--------------

The whole sign-off ran on this layout with ``--record``, which wrote the
grade's figures to ``runs/signoff.csv``::

    signoff run signoff/mynah_ntx_revb_1200.toml --record
    SIGNOFF PASS mynah_ntx_revb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 63 minutes. The project's own checks passed: the scan shift through
16 chains of 866 flip-flops (13,856), reset from X on the RTL, the
synthesized and the final netlist, the Vt census (SLVT 8.0%), the targets
table (8 rows: utilization 46.2%, port registers 7.7 ps from the mean clock
arrival at SS, IR share 0.94%) and the revision match of the grade's views
against rev A's (16 macros, 1,611 pins, 1,689 pin shapes equal).

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B (b02)
     - Grade (g02)
   * - Period
     - 909 ps
     - 833 ps
   * - Setup at SS, func
     - +7.9 ps
     - +47.2 ps (flow +32.8 ps, hand-off timer +34.4 ps)
   * - Hold at FF, func
     - +15.2 ps
     - +12.1 ps (flow +16.0 ps)
   * - Standard cells, synthesis and final
     - 63,040 and 84,387
     - 62,600 and 86,685
   * - Utilization, SLVT
     - 45.6%, 4.3%
     - 46.2%, 8.0%
   * - Power on the workload
     - 85.3 mW
     - 91.0 mW
   * - Static drop, VDD and VSS
     - 0.90%, 0.67%
     - 0.83%, 0.94%
   * - Clock slew at TT, port skew
     - 47.8 ps, 30.1 ps
     - 46.1 ps, 24.7 ps
   * - Mutants (all, control), coverage
     - 26 of 30, 19 of 20, 100%
     - 26 of 30, 19 of 20, 100%

The worst setup path at sign-off is in the configuration unit
(``configuration.beat_second`` to ``configuration.response_value[3]``), and
the worst hold is a core pin into the input register at FF
(``core_word[4]`` to ``cores[1].port.input_store[6]``). Sign-off's rtl
check notes that 66 of 44,280 compare points, among them the CRC's partial
register, rest on 20,000 random cycles instead of a full proof. The grade's
CRC step is proved equal to rev B's by ``make formal`` instead, and the
equivalence tool proved the grade's placed netlist, with its chains, equal
to the grade's RTL (``make revb1200-eq``: EQUIVALENT, exit 0, 27 s).

Rev A and rev B after the shared changes
----------------------------------------

The grade changed files that rev A and rev B also read: the constraints (a
period from ``CORE_PERIOD``), the layout settings and stage scripts (a setup
margin passed to the repairs only where a grade sets one) and the make
include (the period and the grade's settings file in the digests). Their
digests changed, so both were rebuilt from synthesis on the working build.
Both final DEFs came out byte for byte release 1.0's: rev A MD5
``3da796a665fbf55ec7a88cb7aa31effb`` (9 minutes from placement) and rev B
``68af23649f428494fa3405ee7d74c5f1`` (11 minutes from synthesis).
