Release 1.1: rev A, rev B and the 1.2 GHz grade from a clean checkout
=====================================================================

Release 1.1 was built from a fresh clone of commit ``0396cd6``, with an
empty home folder and sign-off's release bars. The clone built all three
layouts and their views with ``make -j3 views-level revb-views-level
revb1200-views-level`` (29 minutes), and then ran ``make signoff
SIGNOFF_FLAGS=--release``, which signs off rev A, rev B and the grade in
that order, each followed by its own checks. The commits after ``0396cd6``
change documents and run records only. The runs are r09 (rev A), b03 (rev
B) and g03 (the grade) in the table.

All three layouts came out byte for byte as the working builds: rev A and
rev B as release 1.0 (runs r06 and b01), the grade as run g02::

    3da796a665fbf55ec7a88cb7aa31effb  build/final/mynah_ntx.def
    68af23649f428494fa3405ee7d74c5f1  build/revb/final/mynah_ntx.def
    528b9b978ad32fbb33cf0acf429b0b90  build/revb1200/final/mynah_ntx.def

Rev A (r09)
-----------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off took 65 minutes, and its figures equal r08's: setup +62.1 ps
(func, SS), hold +11.3 ps (func, FF), IR drop 0.70%, 80.2 mW, 80,403 cells.
The own checks passed: scan shift through 16 chains (13,741 flip-flops),
reset from X on the RTL and both netlists, the Vt census (SLVT 1.7%) and the
targets table (8 rows). Excerpt of ``reports/timing_summary.rpt`` in rev A's
views::

    Mode   Corner  Check  Slack (ps)  Startpoint                         Endpoint
    func   SS      setup  62.1        configuration.drops[0]$_SDFF_PP0_  configuration.drop_count[31]$_SDFF_PP0_
    func   FF      hold   11.3        core_word[17]                      cores[5].port.input_word[2]$_DFF_P_

Rev B (b03)
-----------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off took 64 minutes, and its figures equal b02's: setup +7.9 ps
(func, SS, ``core_word[43]`` into ``cores[14].port.candidate[4]``), hold
+15.2 ps (func, FF), IR drop 0.90%, 85.3 mW, 84,387 cells. The own checks
passed: scan shift through 16 chains of 861 flip-flops, reset from X on the
RTL and both netlists, the Vt census (SLVT 4.3%), the targets table (8
rows), rev B's views and the revision match.

The grade (g03)
---------------

The grade's sign-off started after rev B's, 2 hours 15 minutes into
``make signoff``, and had not ended when this record was written, about 40
minutes later, so the release run gives no verdict for the grade and ``make
views`` was not reached. By then 23 of its checks had passed and none had
failed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  frozen       8 of 8 items passed, 833 s
    PASS  lvs          7 of 7 items passed, 1105 s
    PASS  slack        36 of 36 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 2156 s

The routing, exceptions, constrained, clocks, sdc, goals and record checks
and the grade's own checks had not reported. The grade's layout in the release build is byte for byte the
layout of run g02 (MD5 above), whose whole sign-off with the same
configuration gave ``SIGNOFF PASS`` with every own check passing. What the
release run adds for the grade, its verdict with the release bars and the
record check against g02's figures, is open.

Timing
------

Building the three layouts and their views took 29 minutes on the clean
clone, and each whole sign-off took about 65 minutes with its own checks,
so ``make signoff`` of all three takes about 3 hours 15 minutes.
