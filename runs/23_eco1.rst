.. ===========================================================================
.. 23_eco1.rst
.. ECO 1 on release 1.1, error counters that hold at all ones
.. ===========================================================================

=============================================================
Run 23: ECO 1, error counters that hold at all ones
=============================================================

ECO 1 makes revision 2 of the top from the routed top of release 1.1 (run
22, routed DEF f1977a9b), as *ECO 1: error counters that hold at all ones*
describes. It is an all-layer ECO that keeps every placed cell, since the
base layout has no spare cells: 305 cells were added into free sites, no
cell of the base moved, changed size or went, and only the 719 nets whose
pins changed were routed again. The script reached that in five builds,
and the sign-off command passed on the fifth.

1 Builds
========

Each build ran the whole script on release 1.1's routed database, in about
half a minute on 8 threads up to the last one, which took 2.5 minutes for
the route with held nets. The flow's own timing after each build is listed
below, extracted with the kit's RC rules at both corners, with the sign-off
command's figures where it ran. The base reads +63.8 ps and +12.4 ps in the
same session.

=====  ===========================================  ===========  =========  ======================================
Build  Change                                       Setup (ps)   Hold (ps)  Result
=====  ===========================================  ===========  =========  ======================================
1      gates at their registers, resets taken       -60.1        +12.4      a base path slowed by 124 ps
       directly
2      taps at the reset and port drivers           +36.0        +12.4      880 nets rerouted, 161 of them
                                                                            untouched
3      every untouched net held for the route       +35.5        +12.4      new cells shut in, a marker left
4      shut-in cells moved, markers cleared         +44.4 (SO)   +7.8 (SO)  3 pins over the slew limit
5      taps of BUFx4 in place of BUFx2              +44.4 (SO)   +8.1 (SO)  sign-off passed
=====  ===========================================  ===========  =========  ======================================

(SO) marks the sign-off command's figures, the worst over both modes and
all corners.

1.1 A reset copy on a critical path
-----------------------------------

The first build took each counter's reset from the register's own net. The
rate-buffer controller's reset copy also drives the write queue's push,
and the branch to the new hold gate at the drop counter was long.

::

    Startpoint: u_rbc7.local_reset$_DFF_P_
    Endpoint: u_rbc7.queue[59]$_DFFE_PP_
    Fanout    Cap   Slew  Delay   Time   Description
         3   52.3  676.9  284.5  802.2 ^ u_rbc7.local_reset$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            -60.1   slack (VIOLATED)

The base had +63.8 ps on the same path. Every reset and port net that the
new gates read is now taken from a tap, a buffer placed at the net's
driver, so the base net gains one pin beside its driver and no wire.

1.2 The router moved untouched wires
------------------------------------

The second build met timing, but the frozen check counted 880 nets routed
again, where 719 nets had changed pins. Of the 161 others, 4 were clock
nets (``clknet_2_3_0__11618_``, ``clknet_3_0_0__11621_``,
``clknet_7_3__f__11620_``, ``clknet_leaf_25__11618_``). The detailed router
moves sound wires aside to make way for new ones. The script now sets the
wire of every net without a changed pin apart, puts its shapes in as
special wiring, which the router neither moves nor routes, routes the
changed nets, and puts the wires back.

1.3 Pins shut in by held wires
------------------------------

With 50,481 nets held, the router found no access point for two pins of
new cells (``eco1_id_address_low/A`` and the reset tap of rate buffer 3),
which the held wires covered, and later left two end-of-line markers on M2
beside a new OR4. Each such cell now moves to another free site, with a
blockage over the site that it left until the route is done, and the route
starts again. The first version of this loop released each blockage after
one move, and the tap went back and forth between two sites until the loop
gave up. In the last build 6 cells moved 12 times in all.

1.4 Slew on the taps' long wires
--------------------------------

The sign-off command's electrical check of build 4 failed on three pins.

::

    fail slew/func/SS: 3 pins over; worst eco1_rbc7_dropped_full0/C 0.3958 ns (at most 0.32),
                       eco1_rbc4_dropped_full0/C 0.3657 ns (at most 0.32)

Each tap drives the wire from the reset copy to the hold gate at the drop
counter, which is long in the far rate-buffer pairs. The taps are now
BUFx4, and the check passes.

2 Result
========

The figures of the ECO are listed below against the base. The frozen
comparison is the sign-off command's, from release 1.1's routed DEF.

===============================  ==================  ==================
Figure                           Release 1.1         ECO 1
===============================  ==================  ==================
Cells added, moved, removed,     n/a                 305, 0, 0, 0
resized
Nets routed again                n/a                 719 of 51,395
Worst setup, SS                  +52.8 ps            +44.4 ps
Worst hold, FF                   +9.1 ps             +8.1 ps
===============================  ==================  ==================

The worst setup path of the ECO is a new one, from the underflow
synchronizer through the old incrementer and the new OR gate to
``u_core_regs.underflow_count[31]``. In release 1.1 it was a half-cycle
scan path from ``scan_lockup_13`` (+52.8 ps). The worst hold path is from ``u_core_regs.shadow_table[112]`` to the
slot allocator's table, where release 1.1's was from ``shadow_table[227]``
to the same table. Neither has a new cell on it, and the cause of the
1 ps was not traced.

The sign-off run of the fifth build, with the patched bench, is given in
section 3.

3 Sign-off
==========

The sign-off command ran once on the fifth build, with the patched RTL and
tests, in the project's build folder at ``-j 8`` in 70 minutes, and
recorded its figures. Its last line is this.

::

    SIGNOFF PASS secunda_mst_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The checks that bear on the change gave the items listed below.

==================  ==================================================================
Check               Result
==================  ==================================================================
frozen              ports, pins, pin order, outline, placement and clock tree unchanged;
                    305 cells added, 0 moved, 0 removed, 0 resized, 719 nets rerouted
goals               7 of 7, the five ECO goals among them
equiv, rtl          the ECO's netlist equals the synthesized copy and the patched RTL,
                    with ``scan_en`` and ``test_mode`` at 0
bench               12 runs pass, ``rtl_simulation_s`` 21.2 (12.7 for release 1.1)
gatesim             each run passes on the synthesized copy and on the ECO's netlist,
                    from three random starts and from all ones
coverage            94.3% of lines and 92.9% of branches
mutants             90.0% of all and 90.0% of control mutants; the five survivors of
                    release 1.1
placement           49,011 cells, 7,447.1 um2 of cells (7,417.7 in release 1.1), 37.5%
drc, lvs            0 judged markers on 285 of 1,421 windows; pins on their nets
ir                  2.42% on VDD and 2.09% on VSS, at ``u_rb0.u_sram``
power               101.0 mW on the workload
==================  ==================================================================

Run 24 repeats the run from a clean checkout of release 1.2, side by side
with the top of release 1.1, and runs the project's own checks on the ECO's
layout.

4 Not run
=========

The counters bench of the 32-bit counters ran on the patched RTL only,
not on the ECO's netlist, since it reaches inside the design by RTL names.
The DRC deck ran on sampled windows, as for release 1.1. The ECO's global
route was not judged for overflow, and the flow's own estimate of timing
was taken only at the end of each build.
