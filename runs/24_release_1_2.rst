.. ===========================================================================
.. 24_release_1_2.rst
.. Release 1.2, make signoff from a clean checkout with ECO 1
.. ===========================================================================

=============================================================
Run 24: release 1.2, make signoff with ECO 1
=============================================================

Commit 49010b2 was cloned into an empty folder, with ``build/`` linked to
an empty folder on a newly set up machine of 15 cores, and ``make signoff
NUM_CORES=8`` ran once in it. It built the partition and the top of
release 1.1 from RTL to GDS, then ECO 1 from the top's routed database,
with the hand-off views and pictures of all three. It signed off the
partition, then the top (recorded) and the ECO (compared with its recorded
figures) side by side, and then ran the project's own checks on both
revisions in two chains side by side. It started at 10:00 and ended
without error at 12:18 (138 minutes): 15 minutes of builds, 9 for the
partition's sign-off, 79 for the top's and the ECO's, and 34 for the own
checks. CI's run of a later commit with the same sources (2e0bad0) ran
beside it for its first 14 minutes.

An earlier start of the same run, on another machine, was cut off by the
machine's shutdown during the top's and the ECO's sign-off runs, after the
partition had signed off; nothing of it is used here.

1 Builds
========

The routed DEFs were bit for bit those of runs 22 and 23.

======================  ===================================  ==========
Level                   Routed DEF                           sha256
======================  ===================================  ==========
hdmi_port               ``final.def``                        12bbefd0
secunda_mst (rev. 1)    ``final.def``                        f1977a9b
secunda_mst_eco1        ``route.def``, the script's last     a5a9a3a4
                        stage
secunda_mst_eco1        ``final.def``                        f8af9d6b
======================  ===================================  ==========

2 Sign-off
==========

The three runs passed. Their last lines are these.

::

    SIGNOFF PASS hdmi_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS secunda_mst: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS secunda_mst_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's run, which does not record, compared its 16 main figures with
``runs/signoff.csv`` and found them equal (the record check, 16 of 16). The
recorded runs of the partition and the top wrote ``runs/signoff.csv``
again with the figures that it held, so the file did not change.

====================================  ==============  ==============  ==============
Figure                                hdmi_port       secunda_mst     secunda_mst_eco1
====================================  ==============  ==============  ==============
Worst setup, SS (func and shift)      +305.2 ps       +52.8 ps        +44.4 ps
Worst hold, FF (func and shift)       +13.6 ps        +9.1 ps         +8.1 ps
Static IR drop, worst rail            0.18%           2.42% (VDD)     2.42% (VDD)
Judged DRC markers, router markers    0, 0            0, 0            0, 0
Cells at synthesis, placed            15,999, 18,617  38,685, 48,706  38,842, 49,011
Cell area, utilization                2,750.4 um2,    7,417.7 um2,    7,447.1 um2,
                                      63.5%           37.5%           37.5%
Workload power                        2.85 mW         101.0 mW        101.0 mW
Lines and branches covered            100%, 100%      94.3%, 93.0%    94.3%, 92.9%
Mutants killed, all and control       96.7%, 90.0%    90.0%, 90.0%    90.0%, 90.0%
Bench run time                        2.6 s           16.2 s          22.3 s
Cells added, moved, removed, resized  n/a             n/a             305, 0, 0, 0
Nets routed again                     n/a             n/a             719
====================================  ==============  ==============  ==============

The frozen check of the ECO found ports, pins, pin order, outline,
placement and clock tree unchanged against release 1.1's routed DEF, and
the goals check passed 7 of 7, the ECO's five among them. The DRC deck ran
on 285 of the top's 1,421 windows at both revisions and on 36 of the
partition's 50, as the command draws them. The bench run times
(``rtl_simulation_s``) differ from runs 22 and 23 (12.7 and 21.2 s at the
top and the ECO) with the machine, and the sign-off command does not judge
them.

3 Project's own checks
======================

Every own check passed on both revisions, and each failing case failed as
it should. The four-state reset check passed at the partition, at the top
and on the ECO's patched RTL. The scan shift simulation passed through all
4 partition chains (3,705 flops) and all 38 top chains (39,953 flops) at
both revisions. The hand-off views of the partition, the top and the ECO
passed all 20 read-back checks, and each of the 12 spoiled cases failed at
its own check. The ECO's counters bench passed on the patched RTL and
failed on release 1.1's RTL with 5 mismatches.

Flat timing read the sign-off runs' netlists and parasitics of the top
and, for each of the eight copies, of the unchanged partition.

========  ============================  ============================
Session   Revision 1, flat-ecd84a5b     Revision 2, flat-41598468
          setup and hold WNS (ps)       setup and hold WNS (ps)
========  ============================  ============================
func SS   +52.8, +21.4                  +44.4, +21.2
func FF   +195.1, +9.1                  +195.0, +7.4
shift SS  +709.4, +21.4                 +709.4, +21.2
shift FF  +943.5, +9.1                  +943.5, +7.4
========  ============================  ============================

No endpoint failed and no register was without a clock in any session.
The ECO's worst flat hold, +7.4 ps at FF, is from the port ``scan_in[37]``
to ``ring_return[1]/SI``, a path that read +9.5 ps in revision 1 and has
no new cell on it. The sign-off command times ports against their
budgets, and its worst hold at the ECO is +8.1 ps, from
``u_core_regs.shadow_table[112]`` to the slot allocator's table, as in
run 23. The ECO's worst setup path runs from
the underflow synchronizer to ``u_core_regs.underflow_count[31]``, as in
run 23.

::

    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-ecd84a5b)
    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-41598468)
    shares: PASS (gated 93.05%, SLVT 1.24%, run flat-4ddadb82)
    shares: PASS (gated 93.05%, SLVT 1.24%, run flat-1c8617c4)
    clock-table: PASS (33 checks, run flat-ecd84a5b)
    clock-table: PASS (33 checks, run flat-41598468)
    COUNTERS PASS
    test-eco1-counters: fails on release 1.1 as it should: COUNTERS FAIL: 5 mismatches

The share runs counted 93.05% of 13,161 core_clk flops behind a regional
gate at both revisions, and 1.24% of 197,650 (revision 1) and 197,955
(revision 2) cells SLVT. The clock figures are listed below.

=============================================  ==============  ==============
Figure (ps)                                    Revision 1      Revision 2
=============================================  ==============  ==============
core_clk insertion, latest sink, worst corner  575.2 (latch)   575.4 (latch)
core_clk skew, whole domain, worst corner      79.2 (FF)       79.0 (FF)
Gate enable setup slack, SS                    437.3 to 640.2  437.3 to 640.2
rx_clk insertion and skew, worst               180.1, 6.0      180.1, 6.0
link_clk insertion and skew, worst             62.7, 1.0       62.7, 1.0
=============================================  ==============  ==============

The clock table of the integration notes' companion, *Secunda-MST clock
figures*, is generated by this run (flat-ecd84a5b) for revision 1; its
figures are those of run 22, and only the run's name and the inputs' dates
changed. The ECO's table is written into its build folder.

4 Release bars
==============

``signoff run signoff/secunda_mst_eco1.toml --release`` passed on the
clean checkout and its build folder after ``make signoff``, at ``-j 8`` in
79 minutes, with its own output folder so that the ordinary run's reports,
which the flat checks had read, stayed as they were.

::

    SIGNOFF PASS secunda_mst_eco1: 31 passed; not applicable: antenna, rebuilt, faults

It judged the same items as the ordinary run, the record check's
comparison with ``runs/signoff.csv`` (16 of 16) among them, since the ECO's
ordinary run compares rather than records. No item was open:
``signoff/pending`` holds only the project's own row for the top's global
overflow. The release bars of the partition and of the top of revision 1
were not run again; they passed in run 22 on layouts that are bit for bit
those of this run.

5 Not run
=========

The DRC deck ran on sampled windows only. The flat checks ran at SS and
FF, not at TT. The counters bench of the 32-bit counters ran on the
patched RTL only. Capture timing and test patterns were not produced.
