r01: first full pass to GDS and sign-off
========================================

Run r01 built the frozen rev A RTL (the tracker reading zero past its last
slot) from a clean checkout to GDS with ``make route``, ``make gds`` and
``make signoff``. Synthesis gave 58,778 cells, placement 64,818 (43.6%),
and the clock tree 70,661 with 1,022 clock buffers. The global route after
the tree had no overflow, detailed routing on 8 threads ended with no marker
after 9 minutes, and the ECO stage found nothing to mend on the extracted
layout.

==========================================  ==========================
Figure                                      r01
==========================================  ==========================
Setup WNS at placement, SS (no repair yet)  -60.4 ps
Setup / hold after the tree (SS; FF hold)   +27.5 / +5.2 ps
Setup after repair on global routes, SS     +60.9 ps
Setup at the end, flow's extraction, SS     +74.1 ps
Hold at the end, flow's extraction, FF      +0.6 ps
Setup WNS at sign-off, func, SS             +77.6 ps
Wire, vias                                  865,108 um, 922,937
Insertion delay, SS (mean, largest)         345.6, 354.7 ps
Port registers from the mean arrival        2.6 ps (SS), 3.4 ps (FF)
SRAM clock pins ahead of the registers      100 ps (SS), 52 ps (FF)
Largest clock slew at TT                    44.2 ps
Utilization of the routed layout            46.5%
==========================================  ==========================

The worst placed paths were the configuration unit's drop counter
(``configuration.drops[0]`` to ``drop_count[31]``, -60.4 ps) and the queue
heads into the scheduler (``cores[0].tracker.head_ready`` to
``egress.read_row[0]``, -54.7 ps). Repair after the tree closed both.

The whole sign-off passed lock, design, size, structure, coverage, bench,
placement, crossings, equivalence, gate-level simulation, mutants, grid,
macros, LVS, RTL, parasitics, corners, power, routing and IR drop, and failed
on three counts::

    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 6 ports meet logic with no buffer or pad between:
      rst_core_n, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 1 more
    FAIL  slack        33 of 36 items passed
      fail hold/func/FF: -0.004945 ns (at least 0), core_word[18] to
      cores[6].port.input_word[0]$_DFF_P_/D; 4 of 28842 endpoints miss
    FAIL  drc          3 of 5 items passed
      fail rule/M7.W.2: 1487 of 'Max. horizontal width of M7 : 640nm'
      fail rule/M6.W.2: 34 of 'Max. vertical width of M6 : 640nm'

Each has one cause:

* The clock tree stage buffered only inputs that met logic other than
  flip-flops. The reset pin reaches its synchronizer directly, and the last
  flip-flop of a chain drives ``scan_out`` and its functional loads. The
  stage now puts a buffer between every switching port and the logic, and
  behind every output that a buffer or inverter does not drive alone.
* The flow repaired hold to 5 ps and read +0.6 ps at FF at the end, where
  sign-off's extraction read -4.9 ps on the same input paths. Every repair
  now leaves 15 ps, and the ECO stage repairs whenever hold is below that.
* The via stacks from the rails to the M9 straps, and from the SRAM grid's
  M5 to its M8 straps, took the straps' 0.8 um width on M6 and M7, where the
  deck allows 0.64 um. The straps are now 0.64 um wide.

The flow's own checks that ``make signoff`` runs after the command did not
run as part of this record: the scan shift check could not give the
simulator its file list from a relative work folder, which has been fixed
and then passed on the placed netlist of a clean checkout. Run r02 repeats
the pass with these fixes.
