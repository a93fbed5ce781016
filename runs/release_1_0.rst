Release 1.0: both revisions from a clean checkout
=================================================

Release 1.0 was built and signed off from a fresh clone of commit
``453bdb9``, with an empty home folder and sign-off's release bars. The
clone built both revisions with ``make -j3 views-level revb-views-level``
(32 minutes), which takes each through synthesis, layout, GDS and its
hand-off views, and then ran ``make signoff SIGNOFF_FLAGS=--release``
followed by ``make views``. The commit that started the build, ``4478a99``,
differs from ``453bdb9`` only in documents, run records and
``runs/signoff.csv``, so the build was the release commit's, and the signoff
step redid no stage. The runs are r08 (rev A) and b02 (rev B) in the table.

Both layouts came out byte for byte as the working builds of runs r06 and
b01 (final DEF MD5 ``3da796a6...`` for rev A and ``68af2364...`` for rev B).

Rev A (r08)
-----------

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off took 43 minutes. The own checks passed: scan shift through 16
chains (13,741 flip-flops), reset from X on the RTL and both netlists, the
Vt census (SLVT 1.7%) and the targets table (8 rows). Excerpt of
``reports/timing_summary.rpt`` in rev A's views::

    Mode   Corner  Check  Slack (ps)  Startpoint                         Endpoint
    func   SS      setup  62.1        configuration.drops[0]$_SDFF_PP0_  configuration.drop_count[31]$_SDFF_PP0_
    func   FF      hold   11.3        core_word[17]                      cores[5].port.input_word[2]$_DFF_P_
    shift  SS      setup  873.1       rst_core_n                         reset_sync.first_stage$_DFF_P_
    shift  FF      hold   11.9        core_word[17]                      cores[5].port.input_word[2]$_DFF_P_

Rev B (b02)
-----------

::

    PASS  frozen       8 of 8 items passed, 521 s
    PASS  slack        36 of 36 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off took 49 minutes, and its figures equal b01's: setup +7.9 ps
(func, SS), hold +15.2 ps (func, FF), IR drop 0.90% on VDD and 0.67% on
VSS, 85.3 mW, 84,387 cells. The own checks passed: scan shift through 16
chains of 861 flip-flops, reset from X on the RTL and both netlists, the Vt
census (SLVT 4.3%), the targets table (8 rows), rev B's views and the
revision match::

    revision_match: 16 macros in build/final/mynah_ntx.def, 16 in build/revb/final/mynah_ntx.def
    revision_match: abstract 417.96 x 85.32 um, 1611 pins, 1689 pin shapes in build/views/mynah_ntx/mynah_ntx.lef
    revision_match: PASSED, macros and abstract equal

Excerpts of rev B's ``reports/timing_summary.rpt`` and
``reports/ir_summary.rpt``::

    Mode   Corner  Check  Slack (ps)  Startpoint                 Endpoint
    func   SS      setup  7.9         core_word[43]              cores[14].port.candidate[4]$_DFFE_PP_
    func   FF      hold   15.2        cores[11].port.fifo[3]...  cores[11].port.fifo[3].data[47]$_DFF_P_
    shift  SS      setup  873.3       rst_core_n                 reset_sync.first_stage$_DFF_P_

    Rail  Worst drop (mV)  Drop (% of 0.7 V)
    VDD   6.278            0.897
    VSS   4.686            0.669

The whole ``make signoff`` of both revisions, own checks and rev B's views
included, took 98 minutes, and ``make views`` then wrote the sign-off
summaries into both views folders and passed the revision match again.

Hand-off SDCs
-------------

Each revision's ``mynah_ntx.func.sdc`` and ``mynah_ntx.shift.sdc`` were
written in the build and read back in a fresh session. For rev A::

    Hand-off SDC func: SS setup 63.353 ps with the constraints, 63.353 ps read back
    Hand-off SDC func: SS hold 31.774 ps with the constraints, 31.774 ps read back
    Hand-off SDC func: 1611 ports compared, slacks moved: 0

For rev B the func file read back 3.2 ps of setup at SS, as the
constraints did, and both shift files matched as well. These slacks come
from the views' parasitics and OpenROAD's timer. They lie 1.3 ps from
sign-off's for rev A, and 4.7 ps below it for rev B (3.2 against 7.9 ps),
so the hand-off views are slightly pessimistic there. The check was seen to fail once, on a written SDC with one
port's minimum input delay removed (``core_word[17]``), which moved that
port's hold slack.

