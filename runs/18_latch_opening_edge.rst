.. ===========================================================================
.. 18_latch_opening_edge.rst
.. Lockup latches clocked at their opening edge
.. ===========================================================================

===================================================
Run 18: lockup latches clocked at their opening edge
===================================================

The release-1.0 layout (run 17) missed the core_clk insertion limit of
595 ps at its 29 scan lockup latches. Flat run flat-caf30527 read 602.9 ps
at SS at ``scan_lockup_21``, which follows ``u_gate_port7.en_q`` on port
7's leaf tree, where the flops of the same leaf saw the rising edge at
553.5 ps. The same edge set the top's worst setup paths, which are
half-cycle paths from a latch to the next flop's scan input (+23.9 ps from
``scan_lockup_9/Q``).

1 Where the difference builds up
================================

A trace session in OpenSTA read the run 17 layout with the inputs of flat
run flat-caf30527 (functional mode, SS, sign-off's parasitics) and listed
the rising and falling arrival at every pin on the clock paths of all 29
latches. The tables sum the stages of two of them. Times are in
picoseconds from the clock port, without the late derate.

The first table is the worst latch, ``scan_lockup_21`` on port 7's leaf
tree.

=====================  =====  ======  ======  ===========
Stage group            Cells  Rise    Fall    Fall - rise
=====================  =====  ======  ======  ===========
Trunk spine and pair   5      220.3   237.4   17.1
Balance pads (BUFx2)   18     293.9   321.2   27.3
Leaf buffer            1      21.4    23.9    2.5
Leaf tree              1      17.5    19.8    2.3
At the latch                  553.6   602.9   49.3
=====================  =====  ======  ======  ===========

The second is ``scan_lockup_9`` in the region of rate buffers 4 and 5.

=====================  =====  ======  ======  ===========
Stage group            Cells  Rise    Fall    Fall - rise
=====================  =====  ======  ======  ===========
Trunk leg and tap      6      190.7   195.0   4.3
Balance pads (BUFx2)   5      83.6    91.6    8.0
Regional gate          1      24.5    23.7    -0.8
Region tree            8      239.5   254.1   14.6
At the latch                  539.7   565.8   26.1
=====================  =====  ======  ======  ===========

Every SLVT buffer of the tree passes the falling edge 1 to 2.5 ps later
than the rising edge at SS, and the regional gate about 1 ps sooner. The
tree builder and the balance steps equalize rising edges only, so the
difference grows with the number of cells in front of a sink. The port
leaf trees carry the most: 18 balance pads make up for the short
partition trees, and the spine's long M6 nets slow the falling edge by a
further 17 ps. The latches sat on their launching flop's leaf net and
opened 23 to 49 ps after the rising edge there.

2 Fix
=====

Each latch now takes its clock from the lowest net of its flop's tree
whose falling edge leaves the driving buffer no later than the rising
edge reaches the flop, and never from above the region's root (the
regional gate's output or the leaf buffer's output). The restitch step
reads both arrivals on placement estimates right after the tree, before
the repair behind it, so the repair sees the new clock pins. The tap
that each latch took is printed in the clock tree log (``scan restitch:
... clock NET``): 12 latches took the root net of their leaf tree, the
leaf buffer's output, and the other 17 a net one to four levels above
their flop's leaf.

A latch that takes a net above its flop's leaf is placed beside that
net's driver. In the first build of the fix every latch stayed at its
flop, and the release candidate's sign-off then failed the clock slew
limit at ``scan_lockup_11``, which took a net four levels up through a
branch across its region.

::

    FAIL  clocks       20 of 22 items passed, 2022 s
            fail slew/func/TT: 60.776 ps (at most 60), scan_lockup_11/CLK; 1 of 10389 pins over

An OpenSTA session at TT on the flow's parasitics put the worst latch
clock slew at 52.2 ps in that build and at 33.4 ps with the latches
beside their drivers. All other sign-off checks of that candidate that had
finished (slack, electrical, power, IR, LVS, gate-level simulation and
eleven more) had passed, and its run was stopped there.

This is the first of the attempts named for the miss. Trunk cells with
matched edges, or balance pads built as inverter pairs, would remove the
difference at its source for every sink, but they would change the
balance of all 13 regions and the trunk plan, and were not tried.

3 Results
=========

The first build of the fix, with every latch still at its flop, was built
by the flow at 8 threads in the project's build folder. Flat run
flat-e6f91040 timed it with the flow's own parasitics in functional mode at
SS and FF. The figures of the release build, with the latches beside their
drivers and on sign-off's parasitics, are in run 22.

================================================  ==============  ==============
Figure (SS unless named)                          Run 17          flat-e6f91040
================================================  ==============  ==============
core_clk insertion, latest sink                   602.9 (latch)   575.7 (latch)
core_clk insertion, latest flop                   569.8           568.2
Latches' opening edge, earliest to latest         549.5 to 602.9  509.0 to 575.7
core_clk skew, whole domain (worst corner)        97.8            72.7 (FF)
Worst setup, functional                           +23.9           +34.5
Worst hold, functional, FF                        +7.0            +10.4
Hold buffers of the routed repair                 2,612           2,525
Global overflow                                   2               6
================================================  ==============  ==============

The worst setup path is no longer a latch's half-cycle path but the
underflow counter of the core registers behind its synchronizer. The
latest latch is ``scan_lockup_21`` again, at the root of port 7's leaf tree,
which is as high as the rule lets it go there.

4 Global overflow
=================

The new clock pins moved the top's routing. The global route of the first
build of the fix ends 6 tracks over its adjusted capacity, against 2 in
run 17. Each of the six is one track on a horizontal gcell edge in the bus
strip (at x 99.8, 147.6 to 148.2 three times, 282.7 and 293.6) with free
tracks beside it, and detailed routing leaves no marker. The release build,
with the latches beside their drivers, ends 7 tracks over, five of them on
the column at x 147.6 (run 22). Four of the six edges
hold a VDD and VSS pair of M5 straps, whose stacks down to the rails take
horizontal tracks on M2 and M4, so one more attempt moved the VSS strap of
each pair half a pitch away (``-spacing 2.58`` in place of 0.072) in a
scratch build. The overflow stayed at 6 tracks and moved to other strip
edges (x 98.6 at the inner corner of the L, 141.9, 145.4 twice, 204.1 and
279.9), so the pairs are not its cause, and the grid was kept. Nine
attempts are now recorded, and the item stays open with its figure.

5 Not checked here
==================

The shift mode was not timed flat in this run, and the clock figures above
are on the flow's parasitics. Both are judged in the release run (run 22).
