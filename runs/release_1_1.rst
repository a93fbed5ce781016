Release 1.1: rev A, rev B and the 1.2 GHz grade from a clean checkout
=====================================================================

Release 1.1 was built from a fresh clone of commit ``12e2dde``, with an
empty home folder and sign-off's release bars. The clone built all three
layouts and their views with ``make -j3 views-level revb-views-level
revb1200-views-level`` (17 minutes), then ran ``make signoff
SIGNOFF_FLAGS=--release`` (92 minutes), which signs off rev A, rev B and
the grade in that order, each followed by its own checks, and last ``make
views`` (12 seconds, everything up to date but the revision matches). Every
step ended with exit status 0. The runs are r10 (rev A), b04 (rev B) and g04
(the grade) in the table. The commits after ``12e2dde`` change documents,
run records and the mutant proofs of ``make formal`` only.

=========  ========================================  ======================================
Run        Verdict                                   Own checks
=========  ========================================  ======================================
r10        ``SIGNOFF PASS mynah_ntx``, 29 checks     pass
b04        ``SIGNOFF PASS mynah_ntx_revb``, 30       pass, with views and revision match
g04        ``SIGNOFF PASS mynah_ntx_revb_1200``, 30  pass, with views and revision match
=========  ========================================  ======================================

All three layouts came out byte for byte as the working builds: rev A and
rev B as release 1.0 (runs r06 and b01), the grade as run g02::

    3da796a665fbf55ec7a88cb7aa31effb  build/final/mynah_ntx.def
    68af23649f428494fa3405ee7d74c5f1  build/revb/final/mynah_ntx.def
    528b9b978ad32fbb33cf0acf429b0b90  build/revb1200/final/mynah_ntx.def

Rev A (r10)
-----------

::

    PASS  sdc          23 of 23 items passed, 1669 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r08's: setup +62.1 ps (func, SS), hold +11.3 ps (func,
FF), IR drop 0.70%, 80.2 mW, 80,403 cells. The own checks passed: scan
shift through 16 chains (13,741 flip-flops), reset from X on the RTL and
both netlists, the Vt census (SLVT 1.7%) and the targets table (8 rows).

Rev B (b04)
-----------

::

    PASS  sdc          23 of 23 items passed, 1766 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal b02's: setup +7.9 ps (func, SS, ``core_word[43]`` into
``cores[14].port.candidate[4]``), hold +15.2 ps (func, FF), IR drop 0.90%,
85.3 mW, 84,387 cells. The own checks passed: scan shift through 16 chains
(13,776 flip-flops), reset from X on the RTL and both netlists, the Vt census
(SLVT 4.3%), the targets table (8 rows), rev B's views and the revision
match.

The grade (g04)
---------------

::

    PASS  slack        36 of 36 items passed, 517 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  sdc          23 of 23 items passed, 1721 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the grade's first verdict with the release bars, and its record
check holds it to run g02's figures, which it equals: setup +47.2 ps (func,
SS), hold +12.1 ps (func, FF), IR drop 0.83% on VDD and 0.94% on VSS, 91.0
mW, 86,685 cells, 12,120 um2 of cell area. The own checks passed: scan shift
through 16 chains of 866 flip-flops, reset from X on the RTL and both
netlists, the Vt census (SLVT 8.0%), the targets table (8 rows, utilization
46.2%, port registers 7.7 ps from the mean clock arrival), the grade's views
and the revision match against rev A (16 macros, 417.96 x 85.32 um, 1,611
pins, 1,689 pin shapes equal). Sign-off's rtl check notes that 66 of its
44,280 compare points rest on 20,000 random cycles, among them the CRC's
partial register; the grade's placed netlist is proved in full by the
equivalence check of ``make revb1200-eq`` (run g02). Excerpt of
``reports/timing_summary.rpt`` in the grade's views::

    Mode   Corner  Check  Slack (ps)  Startpoint                            Endpoint
    func   SS      setup  47.2        configuration.beat_second$_SDFF_PP0_  configuration.response_value[3]$_DFF_P_
    func   FF      hold   12.1        core_word[4]                          cores[1].port.input_store[6]$_DFF_P_
    shift  SS      setup  797.3       rst_core_n                            reset_sync.first_stage$_DFF_P_

Earlier attempts
----------------

The first attempt built a clean clone of commit ``0396cd6`` (runs r09, b03
and g03). Its three layouts had the MD5 sums above, and rev A and rev B
gave ``SIGNOFF PASS`` with 29 and 30 checks and every own check passing.
The grade's sign-off started 2 hours 15 minutes into ``make signoff`` on
that machine and had passed 23 checks with none failing (lock, bench,
mutants, equiv, frozen, lvs, slack, drc and ir among them) when the run was
cut, so it gave no verdict for the grade. A second attempt from commit
``04ce5ce`` was cut when the build machine was replaced, and its logs went
with the machine, so no figure of it is used.

Timing
------

On the current build machine the three layouts and their views take 17
minutes and ``make signoff`` of all three takes 92 minutes, each whole
sign-off about 28 minutes before its own checks. The first attempt's
machine took 29 minutes and about 65 minutes a revision.
