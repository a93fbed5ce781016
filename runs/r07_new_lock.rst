r07: rev A under the new limits
===============================

The specification's limits for rev A gained a goal on the die area at RTL
freeze (``die_area_um2`` between 35,660 and 35,661, for the frozen die of
417.96 x 85.32 um), and rev B got limits of its own. Run r07 is a whole
sign-off of run r06's layout under those limits, with ``make signoff`` at
the commit that copied the limits in, when the target still signed off rev A
alone. It ran on the working build, r06's database, byte for byte the one
that a clean checkout had rebuilt. It gave::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mynah_ntx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is r06's: setup +62.1 ps (func, SS), hold +11.3 ps (func,
FF), IR drop 0.70% on VDD and 0.65% on VSS, 80.2 mW, 80,403 cells, die
area 35,660.3 um2. The mean clock arrival at the registers in func mode
was 313 ps at SS, 236 ps at TT and 195 ps at FF (``clock_arrival``
figures). The sign-off took 71 minutes.

The layout scripts and the make include changed for rev B (the floorplan
stage can start from an earlier revision's database, and a hook takes on a
new netlist). Each stage's digest covers the make include, so the project's
own checks that followed the sign-off rebuilt rev A from placement to the
final database. The rebuilt final DEF is byte for byte r06's (MD5
``3da796a6...``), and so is the rebuilt floorplan DEF (``e5b9f80c...``), so
rev A's database is unchanged by the rev B work. The own checks then passed
on it: scan shift (16 chains, 13,741 flip-flops), reset from X on the RTL
and both netlists, the Vt census (SLVT 1.7%) and the targets table.
