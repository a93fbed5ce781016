m03: rev B1 with every other net held
=====================================

Run m03 is rev B1's metal change (``eco/revb1/metal_change.tcl``) made again
on rev B's final database of run b05, with every net outside the change held
in place while the change is routed. It is rev B1's layout from release 1.3
on. The change itself, its spare cells and its netlist are run m01's: the
final netlist is byte for byte m01's.

Which nets moved in m01
-----------------------

``checks/net_layer_diff.py`` compares every net's wires and vias layer by
layer between two DEFs. A via counts on its cut layer and on both metal
layers that it joins. On rev B and m01 it found the change's 18 nets and 20
other nets that the detailed router had ripped up and routed anew around
them, the 38 rerouted nets that sign-off's frozen check counted. Those 20
nets are the cause of the many shapes on the lower layers and of the changes
on V6 and M7:

.. list-table:: Nets wired anew, by layer (change's own / other)
   :header-rows: 1

   * - Layer
     - m01
     - m03
   * - M1, V1
     - 18 / 2
     - 18 / 0
   * - M2
     - 18 / 16
     - 18 / 0
   * - V2, M3
     - 15 / 16
     - 17 / 0
   * - V3
     - 13 / 12
     - 14 / 0
   * - M4
     - 13 / 15
     - 14 / 0
   * - V4, M5
     - 8 / 5 and 8 / 6
     - 5 / 0
   * - V5, M6
     - 5 / 6
     - 3 / 0
   * - V6, M7
     - 2 / 2
     - unchanged

The supply nets' 265,805 shapes are equal in all three layouts. The script
was seen to fail on a missing file, on a DEF cut short, on a DEF with a
broken point and, with ``--held``, on m01 itself (``20 nets outside the
change's own are wired anew``).

The held route
--------------

The final stage (``flow/metal_eco.tcl``) now makes the change, then turns
every other routed net (87,201 nets, 2,174,578 shapes) into a special net
whose special wires copy its wires, so that neither router can move it, and
sets its own wire aside. A net of the change that only gains pins keeps its
wires (6 nets: the reset net and the five status and address nets), and one
that loses a pin loses them (4 nets). The global route gives the new nets
guides on M2 and M3, and the detailed router runs with the flow's M2 to M7.
Afterwards every held net gets its own wire back, so its wiring is rev B's
exactly. The stage took 45 s::

    Metal change: 87201 nets held with 2174578 shapes, 4 nets cut
    Metal change: 18 nets rewired on 8 spare cells, other nets held, base layers kept
    Worst slack after, slow corner: setup 53.5 ps, hold 35.9 ps (mux select -4721.4 ps)
    Worst slack after, fast corner: setup 262.3 ps, hold 16.1 ps (mux select -4830.4 ps)

Three tries came first, in a scratch session. Routing all 18 nets anew on
M2 and M3 with the other nets held still changed 13 layers, because the
change's own old wires ran up to M7 (``_033033_``, status bit 1) and their
removal changes those masks. Keeping them with the router's top layer at M3
failed, because the detailed router routes anew every net with wire above
its top layer (``DRT-9675``). Holding them as fixed shapes of their own net
stopped the router (``DRT-0073``, no access point), since it takes a net's
own fixed shapes for obstacles at its pins. The stage therefore keeps those
wires and gives the detailed router the flow's top layer, and the new
branches join them between M4 and M6. M4 and V3 change in every try,
because the four cut nets had wire on M4.

Masks
-----

``make revb1-metal-layers`` (``checks/layer_diff.py`` on the GDS, then
``checks/net_layer_diff.py --held`` on the DEF)::

    11 of 40 layers differ
    layers below the metal that differ: none
    net_layer_diff: 11 layers differ (M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6), 18 nets of the change's own, 0 other nets wired anew
    net_layer_diff: PASSED, only the change's own nets are wired anew

.. list-table::
   :header-rows: 1

   * - Figure
     - m01
     - m03
   * - GDS layers changed
     - 13 (M1 to M7, V1 to V6)
     - 11 (M1 to M6, V1 to V5)
   * - Nets wired anew
     - 38
     - 18
   * - M2 shapes gone, new
     - 270, 352
     - 113, 183
   * - M3 shapes gone, new
     - 188, 313
     - 30, 122
   * - Final DEF MD5
     - ``f0027229...``
     - ``648d60df...``

So rev B1 costs 11 masks, and V6 and M7 keep rev B's.

Sign-off
--------

``signoff run signoff/mynah_ntx_revb1.toml --record`` on m03's layout::

    PASS  frozen       9 of 9 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1179 s
    SIGNOFF PASS mynah_ntx_revb1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its record item wrote rev B1's figures to ``runs/signoff.csv`` in place of
m01's, which differ only in the setup slack (+65.094 against +65.162 ps)
and the wire length (962,670 against 962,671 um). The frozen check counts
18 nets rerouted (38 in m01), 0 cells added, removed, resized or moved, and
no change to the base layers, the outline, the pins or M8, M9, V7 and V8.

.. list-table::
   :header-rows: 1

   * - Figure
     - m01
     - m03
   * - Setup at SS, func and shift
     - +65.2, +871.8 ps
     - +65.1, +871.8 ps
   * - Hold at FF, TT, SS
     - +15.2, +22.8, +36.0 ps
     - +15.2, +22.8, +36.0 ps
   * - Static IR drop, VDD
     - 0.89%
     - 0.89%
   * - Power
     - 85.3 mW
     - 85.3 mW

The equivalence check of the final netlist with rev B1's synthesized one
passed (6 of 6), and the rtl check rests the same 68 of 44,040 points on
random runs as before. The project's own checks passed: scan shift (16
chains, 13,776 flip-flops), reset from X three times, the Vt census (4.0%
of 86,214), the targets (8 rows, floorplan check 47 of 47 with the spares
in use, IR share 0.89%), the views, the revision match and both
comparisons with rev B.
