d01: the 8-slot derivative's trial layout and outline
=====================================================

Run d01 is the first synthesis and trial layout of the 8-slot derivative:
rev B1's RTL with ``SLOTS_PER_CORE`` = 8 (``eco/s8``), rev B's layout
settings and spare plan, in rev A's width with a height sized by the floorplan
stage at 44% from the synthesized cell area. It was laid out to the final
database to measure the routed area, from which the derivative's outline is
derived as the specification's section "8-slot derivative" describes. The
spares stood at rev B's places (4.5, 50 and 72 um above the core's lower
edge) in this run, since the height was not known yet.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B1 (6 slots)
     - Derivative (8 slots)
   * - Standard cells
     - 62,575
     - 66,091
   * - Registers
     - 13,778
     - 14,434
   * - Synthesis area
     - 12,672.6
     - 13,148.9
   * - Ideal-clock slack, port to tracker
     - +21.4 ps
     - -11.4 ps (``cores[12].tracker.head_ready``)
   * - Ideal-clock slack, commit queue to scheduler
     - +4.3 ps
     - +34.3 ps
   * - Synthesis' layout estimate at 909 ps
     - met, 5 ps to spare
     - met, 5 ps to spare

Two more slots add 3,516 cells (5.6%) and 656 registers. The path from a
port through the tracker's per-slot check into the commit queue's head lost
33 ps against ideal clocks, which the layout's repair had to take back.

Trial layout
------------

The floorplan stage sized the core from 10,531.8 um2 of cells after the scan
swap, with 6% for repair, 0.43% for taps and 3,745.3 um2 of SRAMs, at rev A's
7,700 sites: 305 rows, 415.80 x 82.35 um, three rows lower than rev A's
frozen outline because rev A's came from a routed layout. The macro row
landed at y = 11.88 um.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Setup at SS
     - Hold at FF
     - Other
   * - placed
     - -22.6 ps
     - not judged
     - 74,274 cells, 44.1%
   * - global route of the placement
     - -106.0 ps
     - not judged
     - overflow 5,806 tracks, worst cut 66.5%
   * - after the tree and its repair
     - +1.4 ps
     - +14.9 ps
     - 83,424 cells, SLVT 7.8%
   * - global route, after repair
     - +19.3 ps
     - +15.0 ps
     - overflow 4 tracks at the last pass
   * - routed, after the ECO stage
     - +18.6 ps
     - +16.0 ps
     - 0 routing markers, 0 antenna faults

The global route of the placement overflowed around the centre of the south
edge, where the gather bus meets the egress and the mesh pins, and across the
middle of the strip. Detailed routing still ended clean in 169 s. The final
layout had 89,592 standard cells (SLVT 5.8%).

Outline
-------

The floorplan check on the routed trial measured::

    FAIL utilization of the routed block 47.8 % (16371.5 um2 of 34241.1 um2)

so cells, taps and macros take 16,371.5 um2. With the width fixed at
415.80 um::

    H = 16,371.5 / (0.44 x 415.80) = 89.49 um = 331.4 rows of 0.27 um

which gives 331 rows (89.37 um), a die of 417.96 x 91.53 um and 44.1% at the
trial's area. That is 23 rows (6.21 um) taller than rev A. The check's other
outline item failed too, as it must for a trial, since the derivative's
outline was not set yet. Every other item passed but one: the farthest unit
centre came 16.0 um from its group (``tracker_14``), on the limit.

The trial shows no need for an RTL change: its layout met setup with the
10 ps margin at the slow corner in a core 7% smaller than the derived one.

Not done
--------

No sign-off was run on the trial. Its layout is not kept in the project.
