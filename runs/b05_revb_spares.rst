b05: rev B with spare cells
===========================

Run b05 is rev B's layout with the spare cells of the specification's
section "Spare cells" (``flow/revb.tcl``, ``flow/spares.tcl``), closed with
the grade's repair margins, 10 ps of setup and 15 ps of hold. Its RTL,
synthesized netlist and floorplan start are rev B's, so only placement and
what follows changed. It is the base of rev B1 (run m01) and rev B's layout
in release 1.2.

Spares
------

The 66 groups went in after global placement and scan stitching, each fixed
in one row. The place stage's timing barely moved: -61.1 ps and -2,060.2 ps
in total, against -61.1 ps and -2,060.3 ps without spares. The floorplan
check on the placed block::

    PASS spares: 66 groups of 21 cells 1386 spares
    PASS spares: every unused input on its group's tie, every flip-flop clocked
    PASS spares: none on a function net but 0 in use
    PASS spares: each one in use drives a net
    PASS spares: every unit within 16 um of a group farthest 13.0 um
    PASS spares: every site within 36 um of a group farthest 35.5 um at (130.14 28.215)

Each of the six items was seen to fail once, on a copy of the placed DEF
with one spare taken out, a spare input moved onto the clock net, a spare
output joined to it and a spare listed as used that drives nothing, checked
with reaches of 20 and 5 um (``41 passed, 6 failed``).

The first full try named each group's tie cell and tie net alike
(``spare_g00_low``). The layout was clean, but sign-off's gate simulation
stopped on the netlist (``Cannot add cell `\spare_g00_low' because a signal
with the same name was already created``), so the tie cells are now
``tie_low`` and ``tie_high`` and the net ``tie``. An earlier try connected
no spare flip-flop's clock, because the clock pin is a clock pin and not a
signal pin, which the place stage's constraint check caught (66 unclocked
registers).

Closure
-------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Setup at SS
     - Hold at FF
   * - placed, before repair
     - -61.1 ps
     - not judged
   * - after the tree and its repair
     - +0.5 ps
     - +15.0 ps
   * - global route, before repair
     - -113.9 ps
     - -9.7 ps
   * - global route, after repair
     - +40.0 ps
     - +15.0 ps
   * - ECO stage, extracted
     - +53.7 ps
     - -16.8 ps, repaired to +16.1 ps
   * - final
     - +53.5 ps
     - +16.1 ps

After the tree the block has 79,664 standard cells, 6.1% of them SLVT. The
detailed route left no marker, and the ECO stage mended the hold misses that
extraction showed. Both margins hold at the end of the flow.

Sign-off
--------

``signoff run signoff/mynah_ntx_revb.toml --record`` on this layout (75
minutes, beside other runs) gave ``SIGNOFF PASS mynah_ntx_revb: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record`` and wrote rev B's
figures to ``runs/signoff.csv`` in place of run b01's. The frozen check held
the outline, ports, pin shapes and order and the grid on M8, M9, V7 and V8
to rev A's (8 of 8). The equivalence check proved the final netlist, spares
included, against the synthesized one with no open point. The rtl check
rests 68 of 44,040 compare points on 20,000 random cycles:
``egress.crc_step.partial[31:0]``, ``egress.mesh_side[31:0]`` and
``configuration.drops[3:0]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B 1.0 (b02)
     - b05
   * - Setup, func SS
     - +7.9 ps
     - +65.1 ps (``egress.flit_data[128]`` to ``egress.crc_step.partial[28]``)
   * - Hold, func FF, TT, SS
     - +15.2, +23.4, +37.1 ps
     - +15.2, +22.8, +36.0 ps
   * - Static drop, VDD and VSS
     - 0.90%, 0.67%
     - 0.89%, 0.72%
   * - Power, sign-off workload
     - 85.3 mW
     - 85.2 mW
   * - Standard cells, SLVT
     - 84,387, 4.3%
     - 86,214 with 1,386 spares, 4.0%
   * - Cell area, utilization routed
     - 11,899.5 um2, 45.6%
     - 12,099 um2, 46.2%
   * - Clock slew at TT, port skew at SS
     - 47.8 ps, 30.1 ps
     - 48.1 ps, 19.0 ps

The targets check passed (8 rows: utilization 46.2%, port registers 6.3 ps
from the mean clock arrival, IR share 0.89%), and so did the Vt census. The
scan shift, reset from X, views and revision match were not run on b05 by
themselves; the release 1.2 run covers them. The equivalence tool's own run
on b05's placed netlist against rev B's RTL (``make revb-eq``, run later on
the same build) proved it equivalent in 26 s, the 66 spare flip-flops
included.
