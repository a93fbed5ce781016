r02 to r04: the fixes from r01's sign-off
=========================================

Runs r02, r03 and r04 repeat r01's RTL and floorplan with the flow changes
that r01's whole sign-off called for (see the r01 record). Each was built
in a clone of main from the first stage whose inputs had changed, and was
judged by sign-off with ``--only`` on the checks that the change touches.

r02 (port buffers, hold margin of 15 ps, 0.64 um straps)
--------------------------------------------------------

The clock tree stage put 1,203 buffers between the ports and the logic, and
the routed layout closed in the flow at +12.3 ps setup (SS) and +15.8 ps
hold (FF). Sign-off then passed ``drc`` (no M6 or M7 width marker in the
windows it drew) and ``slack`` (36 of 36 items, hold met at every corner in
both modes), and failed on two new counts::

    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    FAIL  parasitics   0 of 3 items passed
      fail SS: 5 of 84187 loaded nets have no or partial parasitics (unrouted
      or open?): scan_out_0__port, scan_out_1__port, ...
    ERROR power  (yosys: Failed to detect width for identifier \scan_out_0__port)

The new output buffers and the nets behind them had the same name, which a
netlist can't hold, and timing repair had removed the buffer behind
``rst_core_n`` (``Removed 1257 buffers`` in the clock tree stage's log). On
the first try the finishing stage had also stopped because the port
``cfg_ready`` lost its own net name to the driver's net.

r03 (nets behind port buffers named apart)
------------------------------------------

The nets now end in ``_port_net``, and the port's own net keeps the port's
name. r03 closed at the same figures as r02 in the flow. Its whole sign-off
passed its first 15 checks (lock to LVS) and was then stopped after 25
minutes, before timing, DRC and power, because it ran beside r04's checks
and a CI run and the machine had 1 GB of memory left. Its timing checks
were not run.

r04 (port buffers kept from repair)
-----------------------------------

The port buffers are marked do-not-touch, so that repair keeps them. The
layout closed in the flow at +36.9 ps setup and +15.5 ps hold after the ECO,
with 81,320 cells, 869,301 um of wire and no router marker. Sign-off was
run with ``--only`` on every check but the four constraint audits (sdc,
constrained, exceptions, clocks, which took 79 minutes on r01 and passed
there), and with ``--record``, which wrote ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
      fail drop/VDD: 3.7894 % (at most 3), 26.5 mV at clkbuf_leaf_12__014770_ (238.842, 12.69)
    SIGNOFF FAIL mynah_ntx (not signed off): 23 passed; failed: ir

==============================  ===============  ===============
Figure (sign-off)               r01              r04
==============================  ===============  ===============
Setup WNS, func SS              +77.6 ps         +35.0 ps
Hold WNS, func FF               -4.9 ps          +14.8 ps
Ports meeting logic             6                0
M6 and M7 width markers         1,521            0
IR drop VDD, VSS                1.99%, 2.06%     3.79%, 2.83%
Power                           79.3 mW          80.0 mW
Cells, final                    73,769           81,320
==============================  ===============  ===============

The narrower straps mend the width rule but carry less current: the drop
on VDD rose from 1.99% to 3.79%, worst under the clock leaf buffers in the
south band. The grid needs more M9 straps at the 0.64 um width, which is
the next layout change. The scan shift, reset from X and Vt census checks
passed on r04's final netlist and layout (SLVT 2.7%). The targets table
failed on two rows: the routed utilization of 47.9%, above 44% by more than
the 3 points allowed, from which the frozen outline is derived, and the IR
drop against the block's 1% share.
