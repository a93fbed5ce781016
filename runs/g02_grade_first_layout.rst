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
