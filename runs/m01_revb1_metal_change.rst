m01: rev B1, the first metal-only change
========================================

Run m01 makes rev B1 (``MESH_CREDITS`` = 14) from rev B's final layout of
run b05 in the metal alone (``make revb1-final``). The change was derived as
the specification's section "Rev B1's change" gives it, mapped onto rev B's
spares by ``eco/revb1/metal_change.tcl``, and routed incrementally in a
stage of its own (``flow/metal_eco.tcl``), with the filler in place.

Derivation
----------

Rev B1's RTL was synthesized (``make revb1-synth-only``) and the fan-in
cones of the two registers whose next state changes were read beside rev
B's. Synthesis names rev B1's counter bit ``egress.credits[1]$_SDFF_PP1_``
(reset to one) where rev B has ``$_SDFF_PP0_``, and restructures the
configuration's read mux, so no rev B net carries ``hit_params``. The change
therefore reads the response header register's data nets, which carry the
status and address that the response value is captured with.

.. list-table:: Gates changed
   :header-rows: 1

   * - Register
     - New data
     - Spares used
     - Group, distance
   * - ``egress.credits[1]``
     - NOR2 (old data, data of ``egress.pin_reset``), then INV
     - ``nor_0``, ``inv_0``
     - ``spare_g58`` at (282.6, 40.8) um, 12.0 um
   * - ``configuration.response_value[5]``
     - AOI21 (``address[2]``, INV (NAND2 (NOR2 (``status[1]``,
       ``status[0]``), NOR2 (``address[6]``, ``address[3]``))), old
       data), then INV
     - ``nor_0``, ``nor_1``, ``nand_0``, ``inv_0``, ``inv_1``, ``aoi21``
     - ``spare_g36`` at (325.5, 5.4) um, 7.9 um

``spare_g36`` is the group beside the configuration and ``spare_g58`` the
one beside tracker 8, which lies above the channel that holds the credit
counter. Both groups had every function that the change needed, so the
spare plan was not changed for it.

Layout
------

The stage took 35 s on 8 threads: 18 nets rewired on 8 spare cells, no
cell added, removed, moved or resized (the stage checks every cell's master
and place against the start), and the detailed router left no marker. The
flow's worst slacks are rev B's: setup +53.5 ps at SS, hold +16.1 ps at FF.
The two changed registers kept ample slack, so no path needed mending:

.. list-table:: Slack of the changed registers, flow's extraction (ps)
   :header-rows: 1

   * - Register, check, corner
     - Rev B (b05)
     - Rev B1 (m01)
   * - ``egress.credits[1]``, setup, SS
     - +219.9
     - +173.3
   * - ``egress.credits[1]``, hold, FF
     - +51.6
     - +68.5
   * - ``configuration.response_value[5]``, setup, SS
     - +165.1
     - +119.6
   * - ``configuration.response_value[5]``, hold, FF
     - +42.5
     - +47.9

Masks
-----

``make revb1-metal-layers`` compares rev B's and rev B1's GDS cell by cell
and layer by layer (``checks/layer_diff.py``). The change touched 13 of the
40 layers, every metal and via from M1 to M7, and no layer below the metal,
no cell instance and nothing on M8, M9, V7 or V8:

::

    19/0    M1 drawing                 67 shapes gone       76 new
    20/0    M2 drawing                270 shapes gone      352 new
    21/0    V1 drawing                 67 shapes gone       76 new
    25/0    V2 drawing                 78 shapes gone      126 new
    30/0    M3 drawing                188 shapes gone      313 new
    ...
    70/0    M7 drawing                  3 shapes gone       15 new
    13 of 40 layers differ
    layers below the metal that differ: none

The M2 and M3 lines are those of the same layout's comparison in run m02.
This record first gave 2,903 and 2,985 M2 shapes and 573 and 698 M3 shapes,
which no comparison of this layout reproduces. The M1 shapes are the lower
plates of the new and removed V1 vias. The
router moves wires of nets beside the changed ones, which is why every
routing layer changed. Holding the other nets as special wires while the
changed nets are routed could keep some layers, and that was not tried, so
the change costs 13 masks. The comparison was seen to fail on rev A against
the grade (``layer_diff: FAILED, not a metal-only change``, 15 base layers
and the cell instances).

Sign-off
--------

``signoff run signoff/mynah_ntx_revb1.toml --record`` (68 minutes, beside
other runs) gave ``SIGNOFF PASS mynah_ntx_revb1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` and wrote rev B1's figures to
``runs/signoff.csv``. The frozen check against rev B's final layout::

    frozen base_layers 0 changes
    frozen outline 0 changes
    frozen pins 0 changes
    frozen layer/M8 0 changes   (and M9, V7, V8, ports and pin order)
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

The equivalence check proved every output, register, clock, reset and
macro input of the final netlist equal to rev B1's synthesized netlist
(13,810 registers' next states, no open point). The rtl check against rev
B1's RTL rests the same 68 of 44,040 points as rev B's on 20,000 random
cycles (``egress.crc_step.partial``, ``egress.mesh_side`` and four bits of
``configuration.drops``) and found no difference in 64 runs. The bench ran
rev B1's testbench (16 of 16 items, 2.00 cycles a message, 8 cycles of
latency), coverage was 100% of lines and branches, and mutants 26 of 30 and
19 of 20, with rev B's five survivors.

.. list-table:: Sign-off before and after the change
   :header-rows: 1

   * - Figure
     - Rev B (b05)
     - Rev B1 (m01)
   * - Setup, func SS, TT, FF
     - +65.1, +200.2, +259.5 ps
     - +65.2, +200.2, +259.5 ps
   * - Hold, func SS, TT, FF
     - +36.0, +22.8, +15.2 ps
     - +36.0, +22.8, +15.2 ps
   * - Static drop, VDD and VSS
     - 0.89%, 0.72%
     - 0.89%, 0.72%
   * - Power, sign-off workload
     - 85.2 mW
     - 85.3 mW
   * - Wire length
     - 962,614 um
     - 962,671 um

The worst paths are the same at every corner, because neither changed
register lies near them. Sign-off's 38 rerouted nets are the 18 that the
change rewired and the neighbours that the router moved.

Not run on m01 by themselves: the scan shift, reset from X, Vt census,
targets, views and revision match, and the equivalence tool's own run. A run
of the equivalence tool on the netlist of a scratch copy of this stage (the
same DEF) ended inconclusive (exit 2) after 940 s, naming the 66 spare
flip-flops as registers without a partner, so sign-off's equivalence check
is the proof of rev B1's netlist. The release run covers the own checks.

Later runs of the equivalence tool, each in a scratch folder with the job
of ``make eq`` and the changes named below, show that the spare flip-flops alone do not
stop it: rev B's placed netlist of run b05 against rev B's RTL (``make
revb-eq``) and rev B's final netlist of b05 were both proved equivalent, in
26 s and 25 s, spares included. On rev B1's final netlist against rev B1's
RTL three more runs ended inconclusive (exit 2): with rev B's synthesis
stages as hints in place of rev B1's (1,002 s), with the reset named
(``rst_core_n`` low for 8 cycles, 765 s), and with the reset named and
registers that no reset sets chosen after it (993 s). The last reports no
difference found and 58,222 compare points that its hints left undecided
(the configuration's ``cfg_ready`` and the core credits first); its
suspects, ``configuration.cfg_ready`` and ``configuration.waiting``, come
from registers that it paired by behaviour, not from the two changed
registers. The equivalence tool's proof of rev B1's netlist stays open;
sign-off's equivalence and rtl checks are what covers it.
