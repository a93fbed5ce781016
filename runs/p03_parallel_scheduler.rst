s04 and p03: parallel scheduler
===============================

Run p02 failed at placement on one class only, from a tracker's queue head
into the egress scheduler (-288 ps). The scheduler now makes its two
round-robin searches side by side, takes the credit check and the
configuration-first rule off the path from the queue heads, and selects the
winner's fields by AND-OR in parallel. Synthesis reserves 300 ps for the
wire from the outer cores to the centre, as it does for the crossbar.

==============================  ==================  ==================
Figure                          p02                 p03
==============================  ==================  ==================
Cells at synthesis              58,554              58,809
Placed cells                    63,967              64,009
Utilization                     43.7%               43.4%
LVT, RVT, SLVT                  25.5, 74.5, 0.1%    25.3, 74.7, 0.1%
WNS / TNS at placement          -287.9 / -3,753 ps  -15.9 / -34.7 ps
WNS / TNS at global route       -322.9 / -4,239 ps  -59.5 / -726 ps
Overflow                        4,996               7,445
Worst cut                       63.3%               65.3% (x = 201.8 um)
==============================  ==================  ==================

Placed timing at the slow corner is now within 2% of the period. At global
route the worst paths are the registered grants going back across the strip
to the ports (bank 14 to core 3, -59.5 ps). The grant leaves its flip-flop
with a 238 ps slew into a long wire, and the port then decides its next
request from it in about ten levels::

    banks[14].bank_unit.grant[3]/QN        149.7   149.7 ^
    _070286_/Y  (AND3x2_L)                   82.5   318.2 ^
    rebuffer2411/Y  (INVx3_L)               101.0   419.2 v
    ...
    cores[3].port.request_banks[7]/D                915.9 v
    required                                         856.4
    slack                                            -59.5

This is for repair after the clock tree and for the next placement: the
grant's flip-flop needs a stronger drive or a buffer near it, and the port
can precompute both outcomes of the grant. The overflow rose with the
denser scheduler logic at the south centre (the tightest area is at x = 203
um, y = 6 um, 116% of what detailed routing can fill, and 3.2% of the die is
above 100%). Hold was not judged (ideal clocks).
