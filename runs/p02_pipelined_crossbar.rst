s03 and p02: registered grant, chained gather, 6 slots
======================================================

The RTL now registers each bank's grant and lets the port's data follow a
cycle later, runs the gather as two kept 256-bit chains through the banks,
and has ``SLOTS_PER_CORE`` = 6. Synthesis reserves 250 ps for the strip wire
on both crossbar paths.

=========================  ==================  ===================
Figure                     s02, p01 (8 slots)  s03, p02 (6 slots)
=========================  ==================  ===================
Cells at synthesis         56,478              58,554
Flip-flops                 13,097              13,743
Worst slack at synthesis   -143 ps             -40 ps
Placed cells               63,444              63,967
Utilization                43.8%               43.7%
LVT, RVT, SLVT             29.8, 68.3, 2.0%    25.5, 74.5, 0.1%
WNS / TNS at placement     -97.5 ps / -1.2 ns  -287.9 ps / -3.8 ns
WNS / TNS at global route  -202.7 ps / -41 ns  -322.9 ps / -4.2 ns
Overflow                   19,356              4,996
Worst cut                  75.6%               63.3% (x = 199 um)
=========================  ==================  ===================

The chained gather took the overflow from 19,356 to 4,996 and the worst cut
from 75.6% to 63.3% of the free tracks (M2 659 of 1,333, M4 797 of 1,070,
M6 850 of 1,240). What overflow remains lies at the south centre, where the
two chains, the flit register and the mesh pins meet.

The crossbar no longer appears among the failing paths. Every failing
endpoint at placement now lies on one class, from a tracker's queue head
across the strip into the egress scheduler::

    cores[5].tracker.head_ready/QN   131.6   131.6 ^  (SDFHx1_L)
    load_slew6690/Y                  106.6   238.1 ^  (BUFx4f_R)
    ... 17 levels of arbitration and field select
    egress.schedule_slot[0]/D               1145.6 v
    required                                 857.7
    slack                                   -287.9

The class had only +33 ps at synthesis, before the 240 um of wire from the
outer cores to the centre. The scheduler's round robin, the credit check
and the winner's field select run in series there, and are being rebuilt to
run in parallel. Hold was not judged before the clock tree (ideal clocks).

Both runs cost little more than four minutes from synthesis to global route
on four threads. The placed count is 63,967 with 6 slots, so the planned
size of the specification is corrected to the measured count.
