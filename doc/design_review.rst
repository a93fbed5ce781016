Design review
=============

Each row is a fault that a review showed with a concrete failing case (R1 to
R11 in the plan, C1 to C5 in later changes to the slot protocol, C6 to C8
from the protocol models and the design's own runs, B1 to B5 in the rev B
change, G1 and G2 in the 1.2 GHz grade, S1 to S6 in rev B's spare cells
and rev B1's metal change, D1 to D5 in the 8-slot derivative), with its fix
and the run that covers it.

The rev B change had its own review of the specification and the interface
alone. It worked the CRC through bit and byte order, the initial and final
values, every length from 1 to 8, configuration responses, a squash or a
reset between head and tail, and a head right behind a tail. Those cases
held, and both example CRCs of the interface were recomputed. The faults it
showed are rows B1 to B5.

The 1.2 GHz grade had its own review of the requirements, the specification,
the interface and the grade's two RTL patches, with the failing classes of
run g01. It recomputed the budgets at 833 ps, ran rev B's port and the
grade's side by side for 400,000 cycles of random stores, refusals, retries
and resets in mid-traffic with no difference at the outputs, and checked the
grade's CRC step against a bitwise CRC-32C model on 400 messages of every
length, 200 of them with words beyond the length that are not zero. Those
cases held. The faults it showed are rows G1 and G2.

Rev B's spare cells and the metal-only procedure had their own review of the
requirements and the specification's first spare plan, before the layout
work. It enumerated both gate-level changes of rev B1 against the RTL over
every opcode and address and every counter state, timed the two changed
registers on rev B's 1.0 layout at SS (+136.7 and +141.9 ps before the
change), placed the units' registers from that layout's DEF, and recomputed
the group's size, the area and the largest distance. Those cases held. The
faults it showed are rows S1 to S6, and the plan in the specification is the
one after them.

The 8-slot derivative's plan had its own review of the requirements and the
plan, with the derivative's RTL and the first synthesis and trial placement
of run d01 at hand, before its layout work. It checked ``PARAMS`` (0x40E8),
the slot error rule at 8 slots, the buffer map (all 64 rows of the 16 SRAMs
in use), the register and chain counts, the pin pitch in each core's
sixteenth, the channel width, the grid's reach, the clock slew and the cells
ceiling, and found the port to tracker and commit queue paths in line with
rev B's at the same stages. Those cases held. The faults it showed are rows
D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a mesh loop of 8 and 8 credits, each credit reaches the counter
       a cycle late and allows a flit a cycle after that, so only 8 flits
       leave in 10 cycles. Taking credits one flit at a time at the
       scheduler gives 8 flits in 15.
     - serious
     - The scheduler reserves both credits of a message when it picks it.
       ``MESH_CREDITS`` is derived from the loop plus the NTX's own 7
       cycles, which gives 12 for the mesh stop's loop of 5.
     - ``+test=workload`` at exactly 12 credits, ``+test=credits`` (full
       rate at loop 5, lower rate at loop 6)
   * - R2
     - Core 4 stores word 6 in cycle -2, word 7 in cycle -1 and the commit in
       cycle 0 on an idle block. A port that issues a write every two cycles
       retires word 7 in cycle 3, and the head flit reaches the pins in
       cycle 10, or 16 behind an eight-word burst.
     - serious
     - The port issues one operation a cycle with two bank requests
       outstanding and retires in order, and the scheduler register drives
       the SRAM read pins. The worst uncontended case is 8 cycles.
     - ``+test=latency`` (commit after stored words, right behind an
       eight-word message written as fast as the port's credits allow and
       right behind a one-word message's write, the largest printed as
       ``uncontended_commit_latency_cycles``)
   * - R3
     - The tail read of core 5's slot 2 and a squash of its slot 6 free two
       slots in the same cycle, but one ``core_free_valid`` carries one
       return, so one is lost for good. A squash of a slot that is still FREE
       gave no return at all.
     - serious
     - Each tracker keeps its owed returns and delivers one a cycle. Every
       accepted squash is returned once (extended by C2).
     - ``+test=free``, ``+test=random +seed=1``, ``+test=random +seed=2``
   * - R4
     - Reset is asserted while core 0's slot 3 is COMMITTED. Its state
       register loads only under an enable that stays low in reset, so it
       stays COMMITTED while the queue pointers clear, and the slot is
       never sent or freed.
     - serious
     - The enable of every clock gate in front of reset registers includes
       the synchronized reset.
     - ``+test=reset`` (mid-traffic, filling and committed slots), the
       four-state simulation after reset
   * - R5
     - Core 5 has stored words 0 to 3 of slot 2 when the NTX alone is reset.
       Its store buffer then drains words 4 to 7 and the commit, and slot 2
       waits at the queue head with mask 0xF0 forever.
     - serious
     - The cores' store ports and the mesh stop are reset with the NTX and
       leave reset no later than it does. The interface states what a
       reset of the NTX alone does.
     - ``+test=reset`` (bench cores reset with the NTX, an access on each
       port in the first cycle after reset)
   * - R6
     - Core 2's slot 0 leaves and is returned, and then a duplicate commit
       of slot 0 arrives. It is taken as a new commit with an empty mask and
       holds core 2's queue until the slot is used again.
     - serious
     - None to the rule. Dropping a commit to a FREE slot would also drop a
       legal commit that drains before its words. The interface states the
       outcome, and a squash of the slot recovers.
     - ``+test=errors`` (duplicate commit and its recovery)
   * - R7
     - Opcode 3 gets neither a grant nor a tracker action, so the port never
       retires it. With ``SLOTS_PER_CORE`` = 6, a store to slot 6 has no
       tracker state.
     - minor
     - Both are dropped as errors and retire, and their credits return.
     - ``+test=errors`` (error counts and credits)
   * - R8
     - The crossbar path in RVT is 93 ps clock to output, 216 ps of wire on
       M6, 270 ps of arbiter, 60 ps of select buffer and 160 ps of mux, 799
       ps against 794 ps allowed, or 864 ps on M4.
     - serious
     - LVT is the main threshold (about 680 ps), RVT serves paths with slack
       and SLVT only failing ones, up to 28%. If the path still fails, the
       requests are registered beside each bank.
     - first placed timing report read by path class, threshold voltage
       census
   * - R9
     - The kit's Liberty charges 1.345 pJ on every edge of ``rclk`` and
       ``wclk``, about 6 mW a macro at 1.1 GHz, against the 1.5 mW that the
       IR target assumes.
     - serious
     - Each SRAM clock is gated on its own enable in ``ntx_sram``, about
       1.5 mW a macro at the sustained rate. Sign-off adds 1.5 mW a macro on
       top, which is conservative.
     - sign-off power and IR drop on the activity of ``+test=workload``
   * - R10
     - With each gather half built as one 8:1 block, the cut beside it
       carries 512 gather wires, about 1,960 in all against about 2,150
       tracks on M4 and M6.
     - minor
     - The gather is one 256-bit bus into which each bank steers its lane,
       so every cut carries 256 gather wires.
     - congestion map of the first global route and the worst cut's wire
       count
   * - R11
     - 48,000 cells at synthesis, 3,200 scan hold buffers, 2,800 repeaters
       and 600 clock buffers make about 55,000 placed cells against the
       planned 50,000.
     - minor
     - ``SLOTS_PER_CORE`` is set from the count at the first placement, and
       the specification corrects the planned size if it is still off.
     - cell counts of the first synthesis and placement in the run table
   * - C1
     - A core squashes a slot while one of its writes is still in the store
       buffer. The write drains after the squash and is sent with the slot's
       next message.
     - serious
     - Rule 3 for the core requires a squash to follow every earlier write
       to its slot, and no store to the slot until it is held again.
     - protocol model ``ntx_messages``, random runs (which keep the rule)
   * - C2
     - A squash racing a departing message returned the slot once or twice
       depending on timing, and two pending returns of one slot merged into
       one bit.
     - serious
     - Returns are counted, one per accepted commit and one per squash,
       dropped squashes included, and delivered once the slot is FREE. Two
       owed returns give two pulses, and the core holds the slot again after
       all of them.
     - ``+test=free``, random runs
   * - C3
     - A core's commits drain from its store buffer out of order, so its
       messages leave out of order.
     - serious
     - Rule 1 for the core requires its commits and squashes to reach the
       NTX in program order relative to each other.
     - protocol model ``ntx_messages``
   * - C4
     - Two cores write one bank every second cycle, and a third core whose
       requests fall in the same cycles as one of them never wins, despite
       round robin.
     - serious
     - The bank arbiter serves ports that have lost ahead of the others
       (loser priority).
     - ``+test=starve``, protocol model ``ntx_pipeline``
   * - C5
     - A reset falls between the two beats of a configuration write. After
       reset the sender offers the data beat, which is decoded as a new
       packet.
     - minor
     - The configuration sender's packet and response state is reset with
       the NTX (interface, section "Reset").
     - ``+test=reset`` (reset inside a configuration packet)
   * - C6
     - A core writes word 1 of a slot, commits the slot with length 1, and
       the message leaves. The store buffer drains a second write of word 1
       afterwards. It lands in the FREE slot, and the slot's next message
       leaves with it, while that message's own word 1 is dropped as an
       error.
     - serious
     - Rule 5 for the core: a second write of a word, or a write at or beyond
       the length, reaches the NTX before the message's commit.
     - protocol model ``ntx_messages`` (a run that breaks the rule must
       fail)
   * - C7
     - The interface claimed that with a mesh loop of 6 the block sends at
       most 12 flits in 14 cycles. The scheduler may pick in any cycle two
       after its last pick, so it sends 12 flits in 13 cycles, and the first
       credits run failed on "13 flits in 14 cycles".
     - minor
     - The interface now states 12 flits in any 13 cycles (2.17 cycles a
       message), derived from the credit loop, and the run's window is 13.
     - ``+test=credits``
   * - C8
     - With six slots a core, the tracker read its commit queue, ready,
       squash and last-word arrays with three-bit slot numbers. A number
       past the last slot, which only a power-up state before reset holds,
       read x in simulation and any value in the netlist, and equivalence
       of the synthesized netlist ended without an answer.
     - minor
     - Those reads return zero past the last slot.
     - equivalence of the synthesized and the placed netlist (CI), run p04
   * - B1
     - A tail of five to eight words runs from the flit and partial CRC
       registers through M (8 XOR levels), U (5 more) and a 4:1 select into
       the output register. With the clock-to-output, the buffering of flit
       bits that feed 11 to 23 XORs each and about 84 um of wire, the
       estimate is 770 ps against the 794 ps of a register-to-register path.
     - serious
     - The step was kept and measured first. The first rev B synthesis made
       it the block's critical path (17 levels, 3 ps to spare by the
       synthesis estimate), the placement read -55.4 ps and the trial global
       route -91.3 ps before any repair, and the repair after the clock tree
       closed it with SLVT on the XOR trees (worst setup at SS +1.2 ps, on a
       port input path). Sign-off of the routed block passed setup at SS
       with +7.9 ps, again on a port input path. Moving the message words to
       the top lanes, so that no U is needed, remains the fix if a later
       layout misses on the CRC.
     - run b01 and its whole sign-off (setup at SS)
   * - B2
     - One balanced tree per output bit needs about 4,660 two-input XORs for
       M and 1,460 for U, so with the selects and registers rev B adds about
       6,300 cells, not about 4,000.
     - minor
     - The specification now gives the measured growth: 4,278 cells at
       synthesis and 4,138 after the clock tree (run b01), where the
       synthesis shares terms between the trees.
     - run b01, the targets check of rev B's utilization
   * - B3
     - The specification gave ``PARAMS`` as 0x40C8, which assumes 8 slots a
       core, while the block has 6 (0x40C6). A read of ``PARAMS`` then has
       a different word 1 and a different CRC in the two documents.
     - minor
     - The specification gives 0x40C6.
     - ``+test=config`` (``PARAMS`` fields), and the CRC of every response
       in the rev B testbench
   * - B4
     - Neither document said in which cycle a register read takes its value,
       so a read of ``MSG_COUNT`` while messages leave can differ by one, and
       its response's CRC with it.
     - minor
     - The interface states that a read returns the register as it stands
       in the cycle after its beat moves, and when to read the error and
       drop counts.
     - the rev B testbench checks each response's CRC against the words it
       received. No run reads ``MSG_COUNT`` while messages leave, so the
       cycle rule itself is not tested.
   * - B5
     - The verification plan had no run for rev B, so a rev B netlist that
       drives zero in the tail sideband, or takes the wrong U for lengths 5
       to 7, failed no named run.
     - minor
     - The rev B testbench checks every tail against the CRC from the first
       flit, checks its CRC function against the CRC-32C check value in
       every run, and adds ``+test=crc`` with every length.
     - rev B bench in CI; every run of the rev B testbench fails on the
       rev A RTL
   * - G1
     - The block's IR share has almost no room at 1.2 GHz. Rev B read 0.90%
       at 1.1 GHz with leaf clock buffers at the worst spots, whose power is
       all dynamic, so the faster clock alone gives 0.98% of the 1% share,
       before the grade's larger CRC step and repairs. The grid is frozen.
     - serious
     - The drop was read on the grade's first routed layout before its
       whole sign-off: 0.83% on VDD and 0.94% on VSS (run g02), so no change
       was needed. The targets check holds it to 1% at every sign-off.
     - run g02 (sign-off's IR check and the targets check)
   * - G2
     - The grade's CRC step is about 1.75 times rev B's (12,100 two-input
       XORs before sharing against 6,100), which the plan did not count, so
       its area and SLVT share were unknown.
     - minor
     - Kept, because it met the period with 59 ps to spare. The
       specification gives its size, and run g02 measured 46.2% routed
       utilization (rev B 45.6%) and 8.0% SLVT. The smaller form that the
       review proposed, which turns the flit by 4 - k words so that one tree
       serves every count, was not tried.
     - run g02, the targets check of utilization and the Vt census
   * - S1
     - The denser groups of the first plan stood in a row at the south edge,
       but the scheduler and credit counter lie in a channel of the macro
       band and the trackers far from their cores' columns, so
       ``egress.credits[1]`` was 27.7 um from a group, no nearer than the
       worst site of a channel, and the check bounded only the worst site.
     - serious
     - One group beside each unit (configuration, scheduler and credits,
       each tracker) at the centre of its registers after global placement,
       moved to the macro band's nearer edge, and the floorplan check holds
       every unit within 16 um of a group.
     - floorplan check item "every unit within 16 um of a group" (13.0 um
       on rev B's placement)
   * - S2
     - The first group had no hold cell, and three buffers give about 50 ps
       at FF against the 60 ps that a port input needed, so a change on a
       pin path could not be mended for hold in metal. The plan also said
       that a spare flip-flop costs nothing in skew, which is wrong beside a
       gated register.
     - serious
     - Two ``HB4xp67`` in each group. The specification states the skew
       against gated registers (about 45 ps in the configuration) and the
       AO22 hold mux.
     - spare plan in the specification; floorplan check counts each kind
   * - S3
     - A change to a per-slot rule in every tracker needs 96 gates of one
       kind (6 slots in 16 trackers), more than the block holds.
     - minor
     - Stated in the specification as a change that needs a new base; the
       groups are sized for changes of up to six gates once per core.
     - none (a sizing limit, stated)
   * - S4
     - The first plan counted 20 cells in a group and 1,120 in all, where
       its table held 19 and 1,064.
     - minor
     - Corrected with the hold cells: 21 in a group, 1,386 in 66 groups.
     - floorplan check item "66 groups of 21 cells"
   * - S5
     - The procedure allowed any don't-care that the RTL gives, but the
       equivalence checks compare each register's next state, so a change
       that rests on an unreachable state fails them.
     - minor
     - The procedure allows only identities that hold for every value of the
       nets read. Rev B1's change uses one (status DONE implies a known
       address), which the review enumerated.
     - sign-off equivalence and rtl checks of rev B1
   * - S6
     - The groups were left movable, so later legalization could split a
       group across rows, and the distance bound had 0.3 um to spare.
     - minor
     - Each group is placed in one row on free sites between the taps and
       fixed there before legalization.
     - floorplan check of every group's cells and distances on the final
       layout
   * - D1
     - The derivative's outline is no longer 5:1. At rev A's width and
       about 333 rows the core is 4.62:1, and the floorplan check's items
       "outline: 5:1" and "frozen rows x sites" (308 x 7,700) fail on it.
       Keeping rev A's 308 rows would put the worst cut at 98% of the usable
       M4 and 97% of the usable M6 tracks.
     - serious
     - The derivative's cluster fixes the width and gives the strip the
       height it needs, so the ratio follows from the area. The check holds
       the derivative to rev A's width and to its own derived outline (331
       x 7,700) in place of the 5:1 item, and the specification states the
       outline and its derivation.
     - run d01 (derivation), floorplan check items "rev A's width" and
       "frozen rows x sites" on every derivative layout
   * - D2
     - Spare rows placed at fractions of the taller bands leave a channel
       site 36.9 um from a group, over the 36 um reach, because the south row
       and the lower north row move 47.8 um apart (45.5 um in rev B).
     - moderate
     - The rows keep rev B's distances from the macro band: 4.14 um below its
       halo, 11.2 um above it, and 11.16 um below the core's upper edge.
     - floorplan check item "every site within 36 um of a group" on the
       derivative's layouts
   * - D3
     - The pre-trial size estimate scaled the cell area by a ratio that
       included the macros (1.038 in place of 1.053), so it gave 333 rows
       where the same estimate gives 336.
     - minor
     - The outline comes from the routed trial's measured area, not from
       the estimate.
     - run d01
   * - D4
     - The plan said that all the extra height goes to the north band, while
       the floorplan places the macro row by the bands' areas, which puts
       it at 12.96 um rather than 11.88 um at about 333 rows.
     - minor
     - The band's rule is the one of rev A (even density by the bands'
       areas). The specification gives the macro row that it yields at 331
       rows (14.04 um) and the spare rows follow from it.
     - floorplan report of the derivative's layouts
   * - D5
     - The routing section quoted the first plan's 1,746 wires at the worst
       cut where the trial's global route measured 2,544, and counted wires
       for two more slots that the tracker's interface to the egress does
       not have.
     - minor
     - The specification's derivative section gives the measured cut and
       says that the slot count adds no wire across it.
     - run d01 global route report
