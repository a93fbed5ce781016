p04: placement density and the first detailed route
====================================================

Run p04 took the p03 netlist through the clock tree and routing for the
first time. The global route after the clock tree, which the routing stage
runs without reserve and stops on any overflow, failed by one track::

    [INFO GRT-9011] Tightest area (291.8, 13.7) (294.1, 16.0) um: 120% of
    what detailed routing can fill; 9.6% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The placement picture showed the cause. At a target density of 0.5 the
placer drew the logic towards the egress at the centre and left the south
halves of both ends of the strip empty, so the centre third carried about
90% of its horizontal tracks at the trial global route. At a target density
of 0.45 the cells spread into the ends. A trial with the egress pins pressed
into the middle third of the south edge also routed without overflow, but
lost 70 ps more at global route, and was dropped.

==================================  ===============  ===============
Figure (slow corner unless named)   density 0.50     density 0.45
==================================  ===============  ===============
Placed cells                        64,008           64,526
Utilization                         43.4%            43.5%
WNS at placement                    -15.4 ps         +15.1 ps
Setup WNS after the clock tree      +21.0 ps         +36.4 ps
Hold WNS after the clock tree, FF   +5.3 ps          +5.1 ps
Overflow, global route after tree   2 tracks         0
Setup WNS at global route           -121.4 ps        -114.9 ps
Setup WNS after repair on routes    +18.0 ps         +33.1 ps
Hold WNS after repair, FF           +5.0 ps          +4.2 ps
==================================  ===============  ===============

The trial global route before the tree, which keeps 25% of every layer in
reserve, still reports about 7,500 tracks of overflow in both cases. It
stays a map of where the wires crowd, and the global route after the tree
decides whether detailed routing starts.

Detailed routing on 8 threads took 23 minutes (907,145 um of wire, 959,139
vias) and left one spacing marker, which the ECO stage routes again. The
stage then stopped at the antenna check, because the kit's LEF carries no
antenna rules and the check says so. That note is now expected, and
sign-off judges antennas on the GDS.

Equivalence of the placed netlist ended without an answer after 17 minutes
(8,490 points left open), and so did that of the synthesized netlist. The
reference read x where the tracker indexed its six-entry slot arrays with
three-bit slot numbers, which only a power-up state that reset clears can
hold. The tracker now reads those arrays as zero past the last slot, and
equivalence of the synthesized netlist proves in 34 s. Because this changes
the netlist, the routed layout of p04 serves only to try the ECO, finishing
and sign-off scripts, and run r01 lays out the corrected RTL.
