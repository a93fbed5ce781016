d02: the 8-slot derivative's first closed layout
================================================

Run d02 is the 8-slot derivative in its own outline of 331 rows at rev A's
width (run d01), with rev B's margins (10 ps setup, 15 ps hold) and spare
plan, and the spare rows re-derived for the taller strip
(``flow/s8.tcl``). It is the derivative's layout for release 1.3, and its
whole sign-off wrote the derivative's figures into ``runs/signoff.csv``
(``signoff run signoff/mynah_ntx_s8.toml --record``).

Spares
------

The first layout in this outline put the 18 unit groups by rev B's rule and
closed timing, but the floorplan check failed one item::

    FAIL spares: every unit within 16 um of a group farthest 16.9 um scheduler:16.9 tracker_14:16.4

The scheduler's registers (``egress.credits``, ``egress.schedule``) and
those of tracker 14 straddle the macro band, so their centres lay in a
channel, 15 um from the band's edge, and rev B's rule had moved each group
to the band's edge. The derivative's groups now stay in the channel where a
unit's centre lies in one (``spare_units_in_channels`` in ``flow/s8.tcl``,
read by ``flow/spares.tcl``). Rev B's rule is unchanged, and a rerun of rev
A's, rev B's and the grade's placement gave the same DEF byte for byte. The
check on d02's routed layout::

    PASS spares: every unit within 16 um of a group farthest 5.2 um
    PASS spares: every site within 36 um of a group farthest 35.5 um at (182.142 32.535)
    47 passed, 0 failed

Closure
-------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer unless named)
     - Setup at SS
     - Hold at FF
   * - placed, 40.6%, 73,463 cells
     - -43.2 ps
     - not judged
   * - after the tree and its repair
     - +5.3 ps
     - +15.0 ps
   * - global route, before repair
     - -41.4 ps
     - -16.5 ps
   * - global route, after repair
     - +30.0 ps
     - +15.0 ps
   * - routed, after the ECO stage
     - +24.0 ps
     - +16.0 ps
   * - sign-off, func
     - +30.4 ps
     - +15.0 ps (TT +23.6, SS +37.6)

The route left no overflow and no marker. The tree has 1,131 buffers,
19.1 ps of spread at the slow corner and the SRAM clock pins 78.5 ps ahead
of the registers. The final layout has 89,820 standard cells, 6.5% of them
SLVT, and fills 44.3% of the core (16,450.1 um2 of 37,160.0 um2).

Sign-off
--------

``signoff run signoff/mynah_ntx_s8.toml --record`` ended::

    SIGNOFF FAIL mynah_ntx_s8 (not signed off): 26 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC and LVS could not run, because the run was started before the GDS was
written (``error run: files.gds: there is no file build/s8/final/mynah_ntx.gds``).
Every other check passed. The two ran on the GDS of the same layout with
``signoff run signoff/mynah_ntx_s8.toml --only drc,lvs``::

    PASS  lvs          7 of 7 items passed, 326 s
    PASS  drc          3 of 3 items passed, 566 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others

So every check of sign-off passed on d02's layout, but in two runs, not
one. Run d03 is the whole sign-off of the same layout in one run, ``make
s8-signoff-level`` (69 minutes), with its record check against d02's
figures and every own check::

    PASS  drc          3 of 3 items passed, 1309 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    targets: PASSED, 8 rows
    pin_match: PASSED, 1609 signal and 2 supply pins match, north pins lifted by 6.21 um

The scan shift, reset from X (three times) and Vt census passed in the same
run. The equivalence tool also proved the derivative's placed netlist (33 s)
and its final netlist (39 s) equal to its RTL (``make s8-eq``, and the same
with the final netlist).

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B1 (m01)
     - Derivative (d02)
   * - Setup at SS, func and shift
     - +65.2, +871.8 ps
     - +30.4, +874.1 ps
   * - Hold at FF, TT, SS
     - +15.2, +22.8, +36.0 ps
     - +15.0, +23.6, +37.6 ps
   * - Static IR drop, VDD and VSS
     - 0.89%, 0.72%
     - 0.70%, 0.87%
   * - Power at 1.1 GHz, sign-off workload
     - 85.3 mW
     - 86.2 mW (SRAMs 48.4 mW)
   * - Port skew (sign-off), clock slew at TT
     - 19.0 ps, 48.1 ps
     - 27.2 ps, 37.5 ps
   * - Mutants caught (all, control), coverage
     - 26 of 30, 19 of 20; 100%, 100%
     - 27 of 30, 19 of 20; 100%, 100%
   * - Throughput, latency
     - 2.00, 8 cycles
     - 2.00, 8 cycles
   * - Wire length
     - 962,671 um
     - 949,189 um

The rtl check rests 68 of 46,008 points on random runs, the same registers
as in rev B1 (``configuration.drops`` and 65 more). The surviving mutants
are the faults that survive in rev B1 (``credits_owed[2]`` in a port,
``squashed[2]`` in a tracker, ``candidate[0]`` in a port, and the reset
synchronizer's second stage among the control mutants), under other numbers.
``make formal`` now proves the three port mutants again with 8 slots (runs
``s8_m16``, ``s8_m93`` and ``s8_m26``, with the nearby mutants failing at the
same steps as at 6), and the tracker's mutant rests on rev A's argument by
hand, as before.

The project's own checks passed on d02: the scan shift through 16 chains of
902 flip-flops (14,432), reset from X on the RTL, the synthesized and the
final netlist, the Vt census (6.5% of 89,820), the targets (8 rows, IR share
0.87%), the views, and the pin check against rev A's abstract::

    pin_match: PASSED, 1609 signal and 2 supply pins match, north pins lifted by 6.21 um
