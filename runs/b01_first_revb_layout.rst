b01: the first rev B layout
===========================

Run b01 is the first layout of rev B, the CRC-32C drop. The patches in
``eco/revb`` were applied to a copy of the rev A sources, the copy was
synthesized, and the floorplan stage started from rev A's floorplan
database (run r06) instead of building a floorplan.

Before the patches were written, the same make targets ran on the unpatched
copy. Synthesis gave rev A's netlist byte for byte, and the reused
floorplan's DEF was byte for byte rev A's floorplan DEF (the same MD5,
``e5b9f80c...``), so the stage that takes on a new netlist keeps everything
else. The stage's own check, which holds the outline, rows, pins, macros,
taps and grid wires to the start's, was seen to fail twice on purpose: once
with a hook that moves one SRAM by a site after the netlist is taken on::

    Error: floorplan_reuse.tcl, 48 the outline, pins, macros, taps or grid differ from the start's

and once with no hook to take on the netlist::

    Error: floorplan_reuse.tcl, 39 no hook took on the netlist .../mynah_ntx.v

Synthesis and placement
-----------------------

Synthesis gave 63,040 standard cells, 4,278 more than rev A, and made the
CRC step
the block's critical path, met with 3 ps to spare by the synthesis
estimate::

    Path from egress.flit_data[250]$_DFF_P_/QN to egress.mesh_side[3]$_DFF_P_/D:
      starts at 14.962, arrives at 871.124, is needed at 874.077, slack 2.953

The path runs through 17 gates after the flip-flop, ten of them two-input
XORs or XNORs of the step and the undo matrix, the rest inverters and
AND-OR gates of the selects. The placed design read -61.1 ps (the
configuration drop counter, as in rev A) and -55.4 ps on the CRC
(``egress.flit_data[19]`` to ``egress.mesh_side[22]``), before any timing
repair. The trial global route read -122.4 ps, on the registered bank
grants back to the ports (as in rev A's p03) and -91.3 ps on the CRC from
``egress.flit_head``, which selects the start value and the undo matrix.

The CRC logic sits in the south band around the egress, between the
centre SRAM pairs (picture ``build/revb/place/mynah_ntx.place.png``). The
trial global route's worst east-west cut was 61.6% of the free horizontal
tracks (2,389 wires on 3,879 tracks at x = 199.6 um), against 63.3% for
rev A, because the CRC adds no east-west bus.

Clock tree, routing and ECO
---------------------------

The repair after the clock tree closed the CRC with SLVT on its XOR trees.
SLVT rose from 2.0% of the cells after rev A's tree to 6.9%, inside the 28%
limit.
The worst path after the tree was a core port input (``core_slot[44]`` to
``cores[14].port.candidate[4]``, +1.2 ps at the end of the stage), not
the CRC. The global route
after the tree had no overflow, and detailed routing ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A (r06)
     - Rev B (b01)
   * - Standard cells at synthesis
     - 58,762
     - 63,040
   * - Cells after the clock tree
     - 74,395
     - 78,533
   * - Utilization placed, routed
     - 40.0%, 43.8%
     - 41.5%, 45.6%
   * - Setup after the tree, SS (flow)
     - +16.1 ps
     - +1.2 ps
   * - Setup and hold at the end, SS and FF (flow)
     - +58.3 ps, +16.0 ps
     - +3.1 ps, +16.0 ps
   * - SLVT share after the tree
     - 2.0%
     - 6.9%
   * - Scan chains
     - 16 of 858 or 859
     - 16 of 861

The routed block passes the floorplan check, with the utilization target of
rev B (48% +- 3) at 45.6%.

Sign-off
--------

A quick ``--only slack,electrical,clocks`` run read +7.9 ps of setup at SS,
where the flow's own extraction had read +3.1 ps, on the same class of path
as the flow (``core_word[43]`` into ``cores[14].port.candidate[4]``, a core
port input under its 40% budget). The whole sign-off,
``signoff run signoff/mynah_ntx_revb.toml --record`` on the working build
(61 minutes), then passed every check::

    PASS  frozen       8 of 8 items passed, 685 s
    PASS  slack        36 of 36 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1722 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mynah_ntx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held rev B's outline, ports, pin shapes and order and the
grid's wires and vias on M8, M9, V7 and V8 to rev A's final layout. The
project's own checks then passed on the same build: scan shift through 16
chains of 861 flip-flops, reset from X on the RTL and both netlists, the
Vt census (SLVT 4.3% of the final cells) and the targets table (utilization
45.6% against rev B's 48% +- 3, port registers 4.3 ps from the mean
arrival, IR share 0.90% against 1%).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Rev A (r07)
     - Rev B (b01)
   * - Setup, func SS
     - +62.1 ps
     - +7.9 ps
   * - Hold, func FF
     - +11.3 ps
     - +15.2 ps
   * - Static IR drop, VDD and VSS
     - 0.70%, 0.65%
     - 0.90%, 0.67%
   * - Power on the workload
     - 80.2 mW
     - 85.3 mW
   * - Final standard cells
     - 80,403
     - 84,387
   * - Wire length
     - 879,752 um
     - 957,817 um
   * - Clock slew at TT, port skew
     - 37.3 ps, 27.7 ps
     - 47.8 ps, 30.1 ps

Rev B's setup margin is the thinnest of the two revisions. Its worst path
is a core port input into the port's candidate register, not the CRC, which
the repair after the clock tree left at the first slack that met. The IR
drop on VDD rose by 0.2 points with the CRC's switching under the egress,
at a leaf clock buffer (``clkbuf_leaf_8__014769_`` at (239.2, 4.6) um).

Testbench and checks
--------------------

The rev B testbench (the rev A one with ``eco/revb/02_crc_bench.patch``)
was run by sign-off's bench check on the rev A RTL first. Every one of its
12 runs failed on the first configuration response's tail, which rev A
sends with a zero sideband::

    run/test=workload fail BENCH FAIL: 1 errors in test workload, after:
      ERROR cycle 19: tail sideband 00000000, expected the CRC 37a04148

On the rev B RTL all 12 runs passed with the FIGURE lines of rev A
(2.00 cycles a message, 8 cycles from commit to head flit). Sign-off's
coverage and mutants on the rev B RTL gave 100% of lines and branches, 26
of 30 mutants and 19 of 20 in control logic, with rev A's five survivors
(17, 19, 27, 29 and 93 in rev B's draw). The only mutant drawn in the CRC
step, a bit of an undo matrix, was caught by ``+test=crc``. A directed check
that every store's credit returns within 5 cycles at an idle port (the
largest latency measured, on writes, commits and squashes) was tried
against survivor 27. It passed
on the RTL, and the survivor passed it too, because sign-off's mutant moves
no credit, so the check was not kept.

The revision match check (``checks/revision_match.py``) was seen to fail on
a copy of rev A's final DEF with one SRAM moved by one site, and on a copy
of rev A's abstract with one pin shape moved by 0.144 um::

    revision_match: macro banks\[0\].bank_unit.memory.macro differs:
      ('fakeregfile_64x64', 'FIXED', 1080, 10800, 'FN') against ('fakeregfile_64x64', 'FIXED', 1134, 10800, 'FN')
    revision_match: pin core_data[5] differs: ('INPUT', 'SIGNAL', [('M5', 3.216, 85.236, 3.24, 85.32)])
      against ('INPUT', 'SIGNAL', [('M5', 3.36, 85.236, 3.384, 85.32)])

and it fails with a plain message on a missing file.
