.. ===========================================================================
.. 25_spares_release_1_3.rst
.. Spare cells, strip columns and the release 1.3 run
.. ===========================================================================

=============================================================
Run 25: spare cells in both levels, release 1.3
=============================================================

Release 1.3 is the base for metal-only fixes. Both levels now carry the
spare cell groups of the Secunda-MST design specification, section 8, the
hand-off views are written and read back in ``func`` and ``shift``, and
ECO 1 is replayed on the new base. The builds below were made in the
working tree on 8 threads, from the sources of release 1.2 (commit
49010b2, run 24) onward, and the release run of section 4 on a clean
checkout.

1 Spare insertion
=================

The groups go in after the last global placement of each level, before
legalization, so the legalizer, the tree builder, hold repair and the top's
scan restitch see them. The placement logs report them as planned.

::

    spare cells: 14 groups, 196 cells, 28 flops, 28 stitched
    spare cells: 36 groups, 504 cells, 72 flops, 72 stitched

The partition passed its placed-netlist equivalence check, its floorplan
checks (3,733 scan flops on four chains, every one on a chain) and a whole
sign-off run at once. The top's first build with the spares was routed
clean, but its hold repair after routing found 167 endpoints and inserted
1,867 buffers, against 22 and 889 in release 1.2. The worst hold endpoint
before that repair was a partition's ``scan_in[0]``, at -28.4 ps. The
global overflow fell from 7 to 6 tracks and moved from the column at
x 147.6 um to the column at x 136.8 um.

2 Strip columns (overflow, tenth attempt)
=========================================

Both columns of overflow, and the edges at x 99.2 um, lie on M5 straps of
the top's grid (pitch 5.4 um from x 2.34 um). Along the bus strip every
rail carries a via stack from M2 to M5 at each strap, which takes
horizontal tracks on M2 and M4 at exactly those columns, and the strip's
cells add their own pin access there. The overflowing edges had 16 to 24
tracks, one fewer than their usage.

::

    violation type: Horizontal congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (136.8000, 103.1700) - (137.3700, 103.7400) on Layer -

A soft placement blockage 0.54 um wide over each M5 strap across the bus
strip keeps the strip's cells out of those columns. A hard blockage was
tried first and stopped detailed placement, because the rows' tap cells
stand in the columns. The soft columns were judged at global route in a
build folder of their own and then taken into the top.

===========================  ===========  ===========  ===========
Top, at the route stage      Release 1.2  Spares       Spares and
                                                       columns
===========================  ===========  ===========  ===========
Global overflow (tracks)     7            6            5
Setup before repair (ps)     +64.1        +26.6        +56.0
Hold before repair (ps)      -13.4        -28.4        -26.6
Hold endpoints repaired      22           167          43
Hold buffers, tree stage     1,529        1,594        1,554
Hold buffers, route stage    889          1,867        727
Placed cells                 48,722       49,833       48,103
===========================  ===========  ===========  ===========

The setup and hold figures are the flow's own, extracted with the kit's
rules before the repair after routing. The five edges left over are all
at the strap column at x 99.2 um, four horizontal edges in the strip's top
half and one vertical edge at the corner where the bus strip meets the
west leg, through which every wire from the strip into the leg passes. The
overflow stays open in ``signoff/pending`` with this figure.

3 ECO 1 on the new base
=======================

The ECO script ran unchanged on the new routed top. It added the same 305
cells, routed the same 719 nets and moved no placed cell. Six new cells
were moved for the route where held wires shut in a pin, against four on
release 1.2's base, and the route left no marker. The ECO uses no spare.
Its goals stay as they were, since the counts did not move.

4 Hand-off views of both modes
==============================

Each level's Liberty views are now written in ``func`` and ``shift``, one
session a view at SS, TT and FF, and the read-back reads the shift views,
the SPEF and the hand-off SDC of each mode. The func views came out byte
for byte as before, so the top's layout did not depend on the change. The
hand-off SDC is now written with the SPEF read first, as sign-off reads
it: with the SPEF read after the constraints, each budget against the mean
clock arrival took its register on a timing without wire delay, 3.2 ps of
arrival from sign-off's choice at the partition and 6.6 ps at the top, and
the new SDC check failed on the views of the working tree until they were
written again.

On release 1.3's layouts every level passed all 35 checks. The partition's
lines of the new checks are these.

::

    check spef: PASS 18802 D_NETs, one for each of the 18802 netlist nets with a driver and a load ...
    check sdc-func: PASS read by the timer without a message, and alike with the committed SDC ...
    check liberty-shift-ss-inputs: PASS 75 inputs with setup and hold, 3 clocks, 4 listed exceptions
    handoff hdmi_port: 35 passed, 0 failed
    handoff secunda_mst: 35 passed, 0 failed

Each of the 19 spoiled cases failed at its own check, the seven new ones
among them: a shift view without the scan input's checks and one without
the scan output's arc, a SPEF without a net's D_NET and one without a
resistor on a path, a hand-off SDC with a wrong period, one with an
unknown port and one without the scan enable's case analysis.

5 Release run
=============

Commit b09609e was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_RELEASE=1`` ran
once in it, on 15 cores. It built both levels of release 1.3 from RTL to
GDS, then ECO 1 from the top's routed database, with the hand-off views
and pictures of all three. It signed off the partition and then the top
and the ECO side by side, each with the release bars and compared with
``runs/signoff.csv``, and then ran the project's own checks on both
revisions in two chains side by side. It started at 17:45 and ended
without error at 20:44 (179 minutes): 20 minutes of builds, 13 for the
partition's sign-off, 77 for the top's and the ECO's, and 69 for the own
checks, whose hand-off read-backs now take about half an hour at each top. CI's run of the same commit ran beside it for its first 18
minutes and passed.

The routed DEFs were bit for bit those of the working tree's builds, whose
sign-off runs had written the figures of ``runs/signoff.csv``.

======================  ===================================  ==========
Level                   Routed DEF                           sha256
======================  ===================================  ==========
hdmi_port               ``final.def``                        dc05e6bd
secunda_mst (rev. 1)    ``final.def``                        19209188
secunda_mst_eco1        ``final.def``                        92564522
======================  ===================================  ==========

The three runs passed with the release bars. Their last lines are these.

::

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS secunda_mst_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check compared its main figures with
``runs/signoff.csv`` and passed, and nothing was open: ``signoff/pending``
holds only the project's own row for the top's global overflow. The
figures are listed below against release 1.2 (run 24).

====================================  ======================  ======================  ======================
Figure, release 1.2 and 1.3           hdmi_port               secunda_mst             secunda_mst_eco1
====================================  ======================  ======================  ======================
Worst setup, SS (func and shift)      +305.2, +297.0 ps       +52.8, +47.7 ps         +44.4, +47.6 ps
Worst hold, FF (func and shift)       +13.6, +13.5 ps         +9.1, +6.7 ps           +8.1, +3.1 ps
Static IR drop, worst rail            0.18%, 0.22%            2.42%, 2.46%            2.42%, 2.46%
Judged DRC markers, router markers    0, 0                    0, 0                    0, 0
Cells at synthesis                    15,999, 15,999          38,685, 38,674          38,842, 38,827
Cells placed, spares among them       18,617, 18,831 (196)    48,706, 48,087 (504)    49,011, 48,395 (504)
Utilization                           63.5%, 64.1%            37.5%, 37.4%            37.5%, 37.5%
Workload power                        2.85, 2.87 mW           101.0, 100.9 mW         101.0, 100.9 mW
Lines and branches covered            100%, 100% both         94.3%, 93.0% both       94.3%, 92.9% both
Mutants killed, all and control       96.7%, 90.0% both       90.0%, 90.0% both       90.0%, 90.0% both
Cells added, moved, removed, resized  n/a                     n/a                     305, 0, 0, 0 and
                                                                                      308, 0, 0, 0
Nets routed again                     n/a                     n/a                     719 and 722
====================================  ======================  ======================  ======================

The ECO's worst hold, +3.1 ps at FF, runs from
``u_core_regs.shadow_table[33]`` to ``u_packer.u_slot_alloc.active_table[29]``
and from the gate controller to the packer's region reset, base paths that
read +6.7 ps or more at revision 1. The frozen check found ports, pins, pin
order, outline, placement and clock tree unchanged against release 1.3's
routed DEF. The DRC deck ran on 285 of the top's 1,421 windows and on 36
of the partition's 50.

6 Project's own checks
======================

Every own check passed on both revisions, and each failing case failed as
it should. The four-state reset check passed at the partition, the top and
on the ECO's patched RTL. The scan shift simulation passed through all 4
partition chains (3,733 flops) and all 38 top chains (40,249 flops) at
both revisions. The hand-off views of the partition, the top and the ECO
passed all 35 read-back checks, and each of the 19 spoiled cases failed at
its own check. The ECO's counters bench passed on the patched RTL and
failed on release 1.1's RTL with 5 mismatches.

========  ============================  ============================
Session   Revision 1, flat-2b92bdf1     Revision 2, flat-9c07f393
          setup and hold WNS (ps)       setup and hold WNS (ps)
========  ============================  ============================
func SS   +47.7, +32.1                  +47.6, +33.2
func FF   +197.7, +5.9                  +197.7, +3.1
shift SS  +790.9, +32.1                 +790.9, +33.2
shift FF  +1019.9, +5.9                 +1019.9, +3.1
========  ============================  ============================

No endpoint failed and no register was without a clock in any session.

::

    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-2b92bdf1)
    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-9c07f393)
    shares: PASS (gated 93.00%, SLVT 1.17%, run flat-163dcf89)
    shares: PASS (gated 93.00%, SLVT 1.16%, run flat-1d6fabc8)
    clock-table: PASS (33 checks, run flat-2b92bdf1)
    clock-table: PASS (33 checks, run flat-9c07f393)
    COUNTERS PASS
    test-eco1-counters: fails on release 1.1 as it should: COUNTERS FAIL: 5 mismatches

The clock figures are listed below.

=============================================  ==============  ==============
Figure (ps)                                    Revision 1      Revision 2
=============================================  ==============  ==============
core_clk insertion, latest sink, worst corner  537.1           537.1
core_clk skew, whole domain, worst corner      79.9 (FF)       80.1 (FF)
Gate enable setup slack, SS                    461.6 to 640.8  461.6 to 640.8
rx_clk insertion and skew, worst               185.4, 8.6      185.4, 8.6
link_clk insertion and skew, worst             60.8, 1.8       60.8, 1.8
=============================================  ==============  ==============

The share runs counted 93.00% of 13,272 core_clk flops behind a regional
gate at both revisions, and 1.17% of 198,743 (revision 1) and 1.16% of
199,051 (revision 2) cells SLVT. The power baseline, *Secunda-MST power
baseline*, was generated from this run's power checks by ``make
power-table``.

7 Failed on the way, and not run
================================

The first full sign-off run of ECO 1 on the new base, before the
repeaters, failed the electrical check on one pin, and its record was
renewed by a run of the checks that carry the recorded figures on the
build with the repeaters. The top's first build with the spares passed
its stage but took 1,867 hold buffers after routing (section 2), and the
first try of the strip columns, as hard blockages, stopped detailed
placement on the tap cells in them. The first read-back of the new SDC
check failed on hand-off constraints written before the SPEF was read
first (section 4). A stricter reading of the constraints in the SDC check
(commit ebc3c19) was merged after the release commit and passed on the
same views.

The DRC deck ran on sampled windows only. The flat checks ran at SS and
FF, not at TT. The counters bench of the 32-bit counters ran on the
patched RTL only. Capture timing and test patterns were not produced. No
fix has yet used a spare, so the spares' reach rests on the count and
placement of section 1 and the review table.

