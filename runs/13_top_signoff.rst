.. ===========================================================================
.. 13_top_signoff.rst
.. Top sign-off runs and the last layout changes
.. ===========================================================================

=====================================
Run 13: top sign-off
=====================================

The first whole sign-off run of the routed top (no recorded figures) failed
at hold and slew, at IR drop, and at the shift-mode budgets of the DP ports,
and was stopped in DRC when the layout changed under it.

::

    fail hold/func/FF: -0.023673 ns, u_rbc7.dropped[5]/QN to u_core_regs.reg_err/SI;
                       194 of 21831 endpoints miss
    fail slew/func/SS: 4 pins over; worst rebuffer2907/A 0.39 ns (at most 0.32)
    fail drop/VDD: 22.671 % (at most 2.5), 159 mV at clkbuf_6_13__f__11621_ (324.432, 100.71)
    fail input_delay/shift: dp_ready: [1.042, 1.042] ns against the mean clock arrival

Hold and slew are now repaired on the extracted wires after detailed
routing, with 15 ps of hold in hand. The drop came from the bus strip, whose
supply vias had been taken out to free M6, and the strip has them again. The
shift budgets of the DP ports are set from the mean clock arrival in the
shift constraints. Flat timing then showed the top's 941 ps bound on the
reset ports reaching every register of a partition in shift, where the
resets bypass their synchronizers; the bound is now set in func only.

The first recorded run of the next layout passed slack, electrical,
crossings, LVS and power, and failed IR drop only.

::

    fail drop/VDD: 3.0459 % (at most 2.5), 21.3 mV at clkbuf_7_18__f__11621_ (152.658, 2.43)
    fail drop/VSS: 3.2864 % (at most 2.5), 23 mV at u_rb0.u_sram (9.44, 216.888)

The VDD point lies in the port strip under port 2, whose rows had lost every
M5 strap when the straps were kept off the partitions' south pins. The
straps now stop short only over the groups of HDMI pins. The VSS point is an
SRAM at the leg's west edge, 40 um from the only column of VSS bumps that
the 100 um leg held. Both rails now take the same bump columns, with their
rows half a pitch apart, so that the leg has two columns of each. That run
was stopped in DRC for the layout below.

The recorded run of the final layout passes 28 checks and fails DRC only.

::

    fail rule/M6.W.2: 626 of 'Max. vertical width of M6 : 640nm' at (61.68, 186.68) ...
    fail rule/V7.M7.EN.1: 165 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    note: the deck ran on 285 of the die's 1421 windows
    SIGNOFF FAIL secunda_mst (not signed off): 28 passed; failed: drc

The markers lie at the supply via stacks from M5 to M8, 5.4 um apart along
the M8 straps: each stack's M6 pad is as tall as the 1.6 um M8 strap, over
the 0.64 um limit of M6, and the V7 arrays under M8 lack their enclosure.
The partition, whose grid ends on M5, has none. The fix is in the grid (M8
straps of at most 0.64 um at a finer pitch, or M6 and M7 straps between),
with the top's routing and IR drop judged again; it was not run in this
pass and stands in the pending list.

=====================================  ==============  ==============
Figure (SS unless noted)               First routed    Final layout
=====================================  ==============  ==============
Setup slack, worst mode and corner     met             +30.4 ps
Hold slack, worst corner (FF)          -23.7 ps        +11.3 ps
Pins over their slew limit             4               0
IR drop, top share of 2.5%             22.7%           2.42%
Router violations                      0               0
DRC markers in judged rules            not reached     791
core_clk insertion and skew (flat)     582.4, 104.8    565.0, 50.9 ps
=====================================  ==============  ==============

The flat figures are those of flat runs flat-bffdb15e (first routed top)
and flat-2a1bcdb2 (final layout). The final run was made at commit
8997a79 on the layout built at commit 157217b.
