Release 1.2: rev A, rev B, the 1.2 GHz grade and rev B1 from a clean checkout
==============================================================================

Release 1.2 was built from a fresh clone of commit ``f119b31``, with an
empty home folder, the lock beside the clone (so that sign-off's lock check
ran) and sign-off's release bars. The clone built all four layouts and their
views with ``make -j2 views-level revb1200-views-level && make
revb-views-level && make revb1-views-level`` (88 minutes, 02:56 to 04:24
UTC; rev B and rev B1 run one after the other, since rev B1 starts from rev
B's final database; beside runs of the equivalence tool on 4 threads), then
ran ``make signoff SIGNOFF_FLAGS=--release`` (4 hours 10 minutes, 04:24 to
08:34 UTC), which signs off rev A, rev B, the grade and rev B1 in that
order, each followed by its own checks, and last ``make views`` (29
seconds, everything up to date but the revision matches). Every step ended
with exit status 0. The runs are r12 (rev A), b06 (rev B), g05 (the grade)
and m02 (rev B1) in the table. The commits
after ``f119b31`` change documents and run records only.

=========  ==========================================  ================================================
Run        Verdict                                     Own checks
=========  ==========================================  ================================================
r12        ``SIGNOFF PASS mynah_ntx``, 29 checks       pass
b06        ``SIGNOFF PASS mynah_ntx_revb``, 30         pass, with views and revision match
g05        ``SIGNOFF PASS mynah_ntx_revb_1200``, 30    pass, with views and revision match
m02        ``SIGNOFF PASS mynah_ntx_revb1``, 30        pass, with views, revision match and masks
=========  ==========================================  ================================================

All four layouts came out byte for byte as the working builds: rev A as
releases 1.0 and 1.1 (run r06), rev B as run b05, the grade as run g02 and
rev B1 as run m01::

    3da796a665fbf55ec7a88cb7aa31effb  build/final/mynah_ntx.def
    6578c65b935e826a01f4715bc5b40bbc  build/revb/final/mynah_ntx.def
    528b9b978ad32fbb33cf0acf429b0b90  build/revb1200/final/mynah_ntx.def
    f002722996ae714334dc11985794037f  build/revb1/final/mynah_ntx.def

Rev A (r12)
-----------

::

    PASS  routing      6 of 6 items passed, 1872 s
    PASS  exceptions   3 of 3 items passed, 2972 s
    PASS  sdc          23 of 23 items passed, 2978 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r08's and r10's: setup +62.1 ps (func, SS), hold +11.3 ps
(func, FF), IR drop 0.70%, 80.2 mW, 80,403 cells. The own checks passed:
scan shift through 16 chains (13,741 flip-flops), reset from X on the RTL
and both netlists, the Vt census (SLVT 1.7%) and the targets table (8 rows,
utilization 43.8%, port registers 5.4 ps from the mean clock arrival).

Rev B (b06)
-----------

::

    PASS  frozen       8 of 8 items passed, 610 s
    PASS  ir           2 of 2 items passed, 1717 s
    PASS  exceptions   3 of 3 items passed, 3902 s
    PASS  sdc          23 of 23 items passed, 3907 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the first verdict with the release bars for rev B's layout with
spare cells, and its record check holds it to run b05's figures, which it
equals: setup +65.1 ps (func, SS), hold +15.2 ps (func, FF), +22.8 ps (TT)
and +36.0 ps (SS), IR drop 0.89% on VDD and 0.72% on VSS, 85.2 mW, 86,214
cells, 12,099 um2 of cell area. The frozen check held the outline, ports,
pin shapes and order and the grid on M8, M9, V7 and V8 to rev A's final
layout. The own checks passed: scan shift through 16 chains (13,776
flip-flops, the spare flip-flops off the chains), reset from X on the RTL
and both netlists, the Vt census (SLVT 4.0% of 86,214 cells), the targets
table (8 rows: utilization 46.2%, the floorplan check with its spare-cell
items 47 of 47, port registers 6.3 ps from the mean clock arrival, IR share
0.89%), rev B's views and the revision match against rev A (16 macros,
417.96 x 85.32 um, 1,611 pins, 1,689 pin shapes equal). Excerpt of
``reports/timing_summary.rpt`` in rev B's views::

    Mode   Corner  Check  Slack (ps)  Startpoint                                    Endpoint
    func   SS      setup  65.1        egress.flit_data[128]$_DFF_P_                 egress.crc_step.partial[28]$_DFF_P_
    func   FF      hold   15.2        cores[10].port.fifo[1].data[45]$_DFF_P_       cores[10].port.fifo[1].data[48]$_DFF_P_
    shift  SS      setup  871.8       rst_core_n                                    reset_sync.first_stage$_DFF_P_

The grade (g05)
---------------

::

    PASS  frozen       8 of 8 items passed, 734 s
    PASS  ir           2 of 2 items passed, 2022 s
    PASS  exceptions   3 of 3 items passed, 3501 s
    PASS  sdc          23 of 23 items passed, 3506 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check holds it to run g02's figures, which it equals, as g04 did
in release 1.1: setup +47.2 ps (func, SS), hold +12.1 ps (func, FF), IR
drop 0.83% on VDD and 0.94% on VSS, 91.0 mW, 86,685 cells, 12,120 um2 of
cell area. The own checks passed: scan shift through 16 chains (13,856
flip-flops), reset from X on the RTL and both netlists, the Vt census (SLVT
8.0%), the targets table (8 rows, utilization 46.2%, port registers 7.7 ps
from the mean clock arrival, IR share 0.94%), the grade's views and the
revision match against rev A.

Rev B1 (m02)
------------

::

    PASS  equiv        6 of 6 items passed, 451 s
    PASS  frozen       9 of 9 items passed, 792 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  exceptions   3 of 3 items passed, 3134 s
    PASS  sdc          23 of 23 items passed, 3137 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is rev B1's first verdict with the release bars, and its record check
holds it to run m01's figures, which it equals: setup +65.2 ps (func, SS),
hold +15.2 ps (func, FF) and +36.0 ps (SS), 85.3 mW, 86,214 cells. The
frozen check held rev B1 to rev B's final layout: base layers, outline,
pins, pin order, ports, M8, M9, V7 and V8 with 0 changes each; cells added
0, removed 0, resized 0 and moved 0; nets rerouted 38. The own checks
passed: scan shift through 16 chains (13,776 flip-flops), reset from X on
the RTL and both netlists, the Vt census (SLVT 4.0%), the targets table (8
rows, the floorplan check with its spare-cell items 47 of 47, IR share
0.89%), rev B1's views, the revision match against rev A and the comparison
of rev B1's GDS with rev B's (``make revb1-metal-layers``)::

    layer_diff: 13 of 40 layers differ, instances differ in 1 cells: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    layer_diff: PASSED, metal and vias only

The instances that differ are the via cells of the rerouted wires in the
top cell, as in run m01; no standard cell or macro differs.

Earlier attempt
---------------

A first attempt built a clean clone of commit ``9b3ded0`` with an empty home
folder (all four final DEFs with the MD5 sums above), was fast-forwarded to
commit ``ba714ca``, whose later commits change documents, run records and
``runs/signoff.csv`` only, and ran ``make signoff SIGNOFF_FLAGS=--release``.
Rev A (run r11) gave ``SIGNOFF PASS mynah_ntx: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` and passed every own check, with
the figures above. The run was cut by the end of the working session during
rev B's sign-off, so it gave no verdict for rev B, the grade or rev B1.

Timing
------

On the build machine of this run the four layouts and their views take 88
minutes, and each whole sign-off took 50 to 65 minutes before its own
checks (rev A 50, rev B 65, the grade 58, rev B1 52). Its last checks,
exceptions, clocks, constrained and sdc, ended 18 to 30 minutes after the
routing check. Release 1.1's machine took 28 minutes a whole sign-off.
