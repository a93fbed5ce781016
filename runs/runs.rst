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
   * - r01
     - whole sign-off: FAIL on electrical, slack, drc, record
     - 58,762 synth, 73,769 final
     - +77.6 (sign-off, func SS)
     - 0
     - -4.9 (sign-off, func FF)
     - 0
     - 0 router, 1,521 deck (M6/M7 width)
     - 10,875
     - `r01: first full pass <r01_first_full_pass.rst>`_
   * - r02
     - sign-off --only: drc and slack pass; electrical, parasitics fail
     - 74,641 after the tree
     - +12.3 (flow, SS)
     - 0
     - +15.8 (flow, FF); sign-off met
     - 0
     - 0 router, 0 deck
     - not measured
     - `r02 to r04: sign-off fixes <r02_signoff_fixes.rst>`_
   * - r03
     - whole sign-off: stopped after 15 checks passed (lock to LVS), timing not run
     - 74,641 after the tree
     - +12.3 (flow, SS)
     - 0
     - +15.8 (flow, FF)
     - 0
     - 0 router, deck not run
     - not measured
     - `r02 to r04: sign-off fixes <r02_signoff_fixes.rst>`_
   * - r04
     - sign-off --only --record: FAIL on IR drop alone (3.79%), 23 checks pass, constraint audits not run
     - 58,762 synth, 74,703 after the tree
     - +35.0 (sign-off, func SS)
     - 0
     - +14.8 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 11,316
     - `r02 to r04: sign-off fixes <r02_signoff_fixes.rst>`_

   * - r05
     - frozen outline; sign-off --only power, ir, slack, parasitics: IR 1.44% (within 3%, above the 1% share)
     - 74,300 after the tree
     - +24.3 (sign-off, func SS)
     - 0
     - +15.3 (sign-off, FF)
     - 0
     - 0 router, deck not run
     - not measured
     - `r05 and r06: frozen outline <r05_frozen_outline.rst>`_
   * - r06
     - whole sign-off from a clean checkout (make signoff): SIGNOFF PASS, 28 checks; own checks pass
     - 58,762 synth, 74,395 after the tree, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `r05 and r06: frozen outline <r05_frozen_outline.rst>`_
   * - r07
     - whole sign-off of r06's layout under the new limits (die area goal): SIGNOFF PASS, 29 checks; own checks pass on a byte-identical rebuild
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `r07: rev A under the new limits <r07_new_lock.rst>`_
   * - b01
     - rev B, from rev A's floorplan database: whole sign-off with --record: SIGNOFF PASS, 29 checks, frozen included; own checks pass
     - 63,040 synth, 78,533 after the tree, 84,387 final
     - +7.9 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0 after the tree
     - 0 router, 0 deck
     - 11,900
     - `b01: the first rev B layout <b01_first_revb_layout.rst>`_
   * - r08
     - release 1.0 from a clean checkout, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 29 checks; own checks and views pass
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `release 1.0 <release_1_0.rst>`_
   * - b02
     - release 1.0, same run: SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 63,040 synth, 84,387 final
     - +7.9 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,900
     - `release 1.0 <release_1_0.rst>`_
   * - g01
     - rev B's released layout timed at 833 ps, sign-off's slack check alone
     - 84,387 final
     - -44.1 (sign-off, func SS)
     - -1,345
     - +15.2 (sign-off, func FF)
     - not run
     - not run
     - 11,900
     - `g01: rev B's released layout at 833 ps <g01_revb_at_833.rst>`_
   * - g02
     - the 1.2 GHz grade, from rev A's floorplan database: whole sign-off with --record: SIGNOFF PASS, 29 checks, frozen included; own checks pass
     - 62,600 synth, 80,041 after the tree, 86,685 final
     - +47.2 (sign-off, func SS); -95.0 placed, -107.5 at global route
     - 0
     - +12.1 (sign-off, func FF)
     - 0 after the tree
     - 0 router, 0 deck
     - 12,120
     - `g02: the first layout of the 1.2 GHz grade <g02_grade_first_layout.rst>`_
   * - r09
     - release 1.1, first attempt, from a clean checkout of ``0396cd6``, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 29 checks; own checks pass
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `release 1.1 <release_1_1.rst>`_
   * - b03
     - release 1.1, first attempt, same run: SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 63,040 synth, 84,387 final
     - +7.9 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,900
     - `release 1.1 <release_1_1.rst>`_
   * - g03
     - release 1.1, first attempt, same run: layout byte for byte g02's; the run was cut during the grade's sign-off, 23 checks passed, none failed, no verdict
     - 62,600 synth, 86,685 final
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 12,120
     - `release 1.1 <release_1_1.rst>`_
   * - r10
     - release 1.1 from a clean checkout of ``12e2dde``, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 29 checks; own checks pass
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `release 1.1 <release_1_1.rst>`_
   * - b04
     - release 1.1, same run: SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 63,040 synth, 84,387 final
     - +7.9 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,900
     - `release 1.1 <release_1_1.rst>`_
   * - g04
     - release 1.1, same run: layout byte for byte g02's; SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 62,600 synth, 86,685 final
     - +47.2 (sign-off, func SS)
     - 0
     - +12.1 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,120
     - `release 1.1 <release_1_1.rst>`_
   * - b05
     - rev B with 66 spare groups, closed with 10 ps of setup and 15 ps of hold margin; whole sign-off with ``--record``: SIGNOFF PASS, 29 checks
     - 63,040 synth, 86,214 final
     - +65.1 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,099
     - `b05: rev B with spare cells <b05_revb_spares.rst>`_
   * - m01
     - rev B1 from b05 in the metal alone, 8 spare cells on 2 groups, 18 nets; whole sign-off with ``--record``: SIGNOFF PASS, 29 checks, frozen base layers included
     - 62,575 synth, 86,214 final
     - +65.2 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,099
     - `m01: rev B1, the first metal-only change <m01_revb1_metal_change.rst>`_
   * - r11
     - release 1.2, first attempt, from a clean checkout of ``9b3ded0`` moved to ``ba714ca``, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 29 checks; own checks pass; cut during rev B's sign-off
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `release 1.2 <release_1_2.rst>`_
   * - r12
     - release 1.2 from a clean checkout of ``f119b31``, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 29 checks; own checks pass
     - 58,762 synth, 80,403 final
     - +62.1 (sign-off, func SS)
     - 0
     - +11.3 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 11,266
     - `release 1.2 <release_1_2.rst>`_
   * - b06
     - release 1.2, same run: layout byte for byte b05's; SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 63,040 synth, 86,214 final
     - +65.1 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,099
     - `release 1.2 <release_1_2.rst>`_
   * - g05
     - release 1.2, same run: layout byte for byte g02's; SIGNOFF PASS, 30 checks, frozen and record included; own checks, views and revision match pass
     - 62,600 synth, 86,685 final
     - +47.2 (sign-off, func SS)
     - 0
     - +12.1 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,120
     - `release 1.2 <release_1_2.rst>`_
   * - m02
     - release 1.2, same run: layout byte for byte m01's; SIGNOFF PASS, 30 checks, frozen with rev B's base layers and record included; own checks, views, revision match and the metal-only comparison (13 layers) pass
     - 62,575 synth, 86,214 final
     - +65.2 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,099
     - `release 1.2 <release_1_2.rst>`_
   * - d01
     - trial layout of the 8-slot derivative, 305 rows at rev A's width, to the final database; outline derived from it (331 rows)
     - 66,091 synth, 89,592 final
     - +18.6 (flow, func SS)
     - 0
     - +16.0 (flow, FF)
     - 5,806 at the placement's global route, 0 after the repair
     - 0 router
     - 11,244 placed
     - `d01: the 8-slot derivative's trial layout and outline <d01_s8_trial_outline.rst>`_
   * - d02
     - first closed layout of the 8-slot derivative, 331 rows; sign-off passed every check but DRC and LVS, which had no GDS at the start and passed in a run of their own; own checks and pin check pass; figures recorded
     - 66,091 synth, 89,820 final
     - +30.4 (sign-off, func SS)
     - 0
     - +15.0 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,575
     - `d02: the 8-slot derivative's first closed layout <d02_s8_first_layout.rst>`_
   * - d03
     - the 8-slot derivative, same run d02 layout: make s8-signoff-level, SIGNOFF PASS, 29 checks, record against d02 included; own checks and pin check pass
     - 66,091 synth, 89,820 final
     - +30.4 (sign-off, func SS)
     - 0
     - +15.0 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,575
     - `d02: the 8-slot derivative's first closed layout <d02_s8_first_layout.rst>`_
   * - m03
     - rev B1's metal change with every other net held: 18 nets rewired, 11 masks (13 in m01); SIGNOFF PASS, 29 checks, frozen with 18 nets rerouted; own checks, net and layer comparisons pass; figures recorded
     - 62,575 synth, 86,214 final
     - +65.1 (sign-off, func SS)
     - 0
     - +15.2 (sign-off, func FF)
     - 0
     - 0 router, 0 deck
     - 12,099
     - `m03: rev B1 with every other net held <m03_revb1_held_nets.rst>`_

``runs/signoff.csv`` holds the figures that sign-off's record check compares
with, a set for each revision. It is written by ``signoff run CONFIG
--record``: rev A's by run r06's whole sign-off (``make signoff
SIGNOFF_FLAGS=--record``), rev B's by run b01's whole sign-off
(``signoff run signoff/mynah_ntx_revb.toml --record``), and the grade's by
run g02's (``signoff run signoff/mynah_ntx_revb_1200.toml --record``).
Rev B's set is now run b05's, rev B1's run m03's and the 8-slot
derivative's run d02's, each written by ``signoff run CONFIG --record`` on
that layout.
