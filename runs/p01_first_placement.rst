p01: first placement
====================

The first floorplan sized the strip from the scan-swapped cell area
(9,198 um2), 6% growth for repair, the 16 macros (3,745 um2) and the taps, at
44% utilization: 292 rows by 7,300 sites, 394.2 x 78.84 um. The macro row
sits at y = 9.72 um with 32.55 um channels.

============================  =============
Figure                        p01
============================  =============
Placed cells                  63,444
Utilization                   43.8%
Vt mix (LVT, RVT, SLVT)       29.8, 68.3, 2.0%
WNS / TNS at placement        -97.5 ps / -1.19 ns
WNS / TNS at global route     -202.7 ps / -41.4 ns
Overflow                      19,356
Worst east-west cut           x = 194.4 um, 2,730 wires on 3,609 tracks (75.6%)
Scan                          13,095 flops in 16 chains of 818 or 819
============================  =============

At placement the worst paths were logic depth in the tracker
(``head_slot`` to ``head_ready``) and the port's head into the tracker. At
global route they were the egress scheduler's skew decode (-216 ps) and the
write crossbar from a port's ``request_banks`` to a bank's write register
(-215 ps).

The congestion map shows a hot spot of up to 142% at the south centre, where
the gather meets the flit register. The RTL formed the gather as one 16-way
OR of every bank's four 64-bit lanes at the egress, so about 4,000 wires
converge there. The plan's gather is a 256-bit bus that each bank joins in
turn, which carries 256 wires at every cut. The placer also pulled the bank
logic to the middle of the strip instead of the channels.

Confining the bank logic to the channels was tried with fences on the
earlier netlist at a density of 0.6. Each variant was worse, because the
placer treats a region as a hard fence for all other cells:

========================================  ========  ========  ========
Variant                                   WNS       TNS       Overflow
========================================  ========  ========  ========
Bank logic free                           -124 ps   -0.6 ns   17k
Banks and cores confined                  -329 ps   -110 ns   401k
Banks confined                            -460 ps   -83 ns    67k
Bank registers only, at the SRAM pins     -384 ps   -108 ns   43k
========================================  ========  ========  ========

A placement density of 0.5 instead of 0.6 cut the overflow from 36.7k to
13.3k for about 10 ps of slack and was kept. Not run: clock tree, detailed
routing, hold.
