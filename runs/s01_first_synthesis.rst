s01 and s02: first synthesis
============================

The first complete RTL was synthesized flat at the slow corner with LVT,
RVT and SLVT libraries and registers kept by name.

========================  ============  =======
Figure                    s01           s02
========================  ============  =======
Cells                     64,148        56,478
Flip-flops                15,161        13,097
Inverters                 about 12,100  11,325
Worst slack, ideal clock  -84 ps        -143 ps
Total negative slack      -2.5 ns       -2.1 ns
========================  ============  =======

The flip-flop count was 3,700 over the plan's 11,500 in s01. Each port held a
64-bit request register beside its FIFO, and several valid-qualified
registers had a reset. The request register was removed (the FIFO entry
drives the crossbar through a 4:1 mux in parallel with the arbiter), bank
indices are stored in the FIFO, and the resets were taken off registers
that a valid bit qualifies. That gave s02.

About 11,000 inverters remain because every ASAP7 flip-flop has only an
inverted output and synthesis keeps each register's polarity, so most
register outputs need an inverter. They are part of the count and are not
padding.

In s02 the worst path runs from a port's issue pointer through the 4:1 entry
mux, the tracker's per-slot check and the commit-queue bypass into the
tracker's queue head register (21 levels, 1,009 ps). The loser-priority bank
arbiter came within 1.3 ps of the period before any wire. Both were handed
to the RTL for restructuring.

The synthesized count is about 15% over the plan's 49,000. With
``SLOTS_PER_CORE`` = 6 the same RTL gave 52,659 cells.
