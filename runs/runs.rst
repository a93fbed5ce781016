Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the SDC's uncertainty, in ps.
Overflow is the global router's total. Area is standard-cell area without
macros. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s01
     - synthesis, first RTL
     - 64,148
     - -84
     - -2,512
     - not run
     - not run
     - not run
     - 9,328
     - `s01 and s02: first synthesis <s01_first_synthesis.rst>`_
   * - s02
     - synthesis, registers trimmed
     - 56,478
     - -143
     - -2,065
     - not run
     - not run
     - not run
     - 8,168
     - `s01 and s02: first synthesis <s01_first_synthesis.rst>`_
   * - p01
     - global route, first floorplan
     - 63,444
     - -203 (-97.5 placed)
     - -41,400 (-1,190 placed)
     - not run
     - 19,356
     - not run
     - 9,198
     - `p01: first placement <p01_first_placement.rst>`_
   * - s03
     - synthesis, registered grant, chained gather, 6 slots
     - 58,554
     - -40
     - -1,224
     - not run
     - not run
     - not run
     - 8,377
     - `s03 and p02 <p02_pipelined_crossbar.rst>`_
   * - p02
     - global route
     - 63,967
     - -323 (-288 placed)
     - -4,239 (-3,753 placed)
     - not run
     - 4,996
     - not run
     - not measured
     - `s03 and p02 <p02_pipelined_crossbar.rst>`_
   * - s04
     - synthesis, parallel scheduler
     - 58,809
     - -21
     - -201
     - not run
     - not run
     - not run
     - 8,387
     - `s04 and p03 <p03_parallel_scheduler.rst>`_
   * - p03
     - global route
     - 64,009
     - -59.5 (-15.9 placed)
     - -726 (-34.7 placed)
     - not run
     - 7,445
     - not run
     - not measured
     - `s04 and p03 <p03_parallel_scheduler.rst>`_
   * - p04
     - detailed route, ECO and GDS (netlist of p03)
     - 64,526 placed
     - +48.6 after ECO (+15.1 placed)
     - 0 after ECO
     - +7.2 (FF)
     - 0 (after the tree)
     - 1 marker after routing, 0 after ECO
     - not measured
     - `p04: first route <p04_first_route.rst>`_
