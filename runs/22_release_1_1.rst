.. ===========================================================================
.. 22_release_1_1.rst
.. Release 1.1, make signoff from a clean checkout and the release bars
.. ===========================================================================

=============================================================
Run 22: release 1.1, make signoff and the release bars
=============================================================

Commit f9c7667 was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make signoff`` ran once in it on 15 cores, with CI's
run of the same commit beside it for its first 13 minutes. It built both
levels from RTL to GDS with their hand-off views and pictures, ran the
sign-off command on each level with ``--record``, and then the project's
own checks, in 108 minutes, and ended without error. The
routed DEFs were bit for bit those built by the flow in the project's build
folder at the same thread count (sha256 f1977a9b for the top, 12bbefd0 for
the partition, which is the partition of release 1.0).

A first candidate, commit e322d1b, was stopped during its top sign-off,
which failed the clock slew limit at one lockup latch (run 18, section 2).

1 Sign-off
==========

Both levels signed off. The last lines of the two runs are these.

::

    SIGNOFF PASS hdmi_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS secunda_mst: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are listed below. All of them are in
``runs/signoff.csv``.

====================================  ==============  ==============  ==============
Figure                                hdmi_port       secunda_mst     secunda_mst,
                                                                      run 17
====================================  ==============  ==============  ==============
Worst setup, SS (func and shift)      +305.2 ps       +52.8 ps        +23.9 ps
Worst hold, FF (func and shift)       +13.6 ps        +9.1 ps         +7.0 ps
Static IR drop, worst rail            0.18%           2.42% (VDD)     2.42% (VDD)
Judged DRC markers, router markers    0, 0            0, 0            0, 0
Cells at synthesis, placed            15,999, 18,617  38,685, 48,706  38,685, 48,837
Cell area, utilization                2,750.4 um2,    7,417.7 um2,    7,434.1 um2,
                                      63.5%           37.5%           37.5%
Workload power                        2.85 mW         101.0 mW        101.0 mW
Lines and branches covered            100%, 100%      94.3%, 93.0%    94.3%, 93.0%
Mutants killed, all and control       96.7%, 90.0%    90.0%, 90.0%    86.7%, 80.0%
Hold buffers of the routed repair     n/a             889             2,612
Global overflow                       0               7               2
====================================  ==============  ==============  ==============

The partition's figures are those of release 1.0, since its layout did not
change. The top's drop is 2.42% on VDD and 2.09% on VSS, both at
``u_rb0.u_sram``. The DRC deck ran on 285 of the top's 1,421 windows and
on 36 of the partition's 50, as sign-off draws them. The top's worst setup
path is a half-cycle scan path from ``scan_lockup_13`` to the next flop's
scan input. The routed repair inserted 889 hold buffers, against 2,525 in
the first build of the latch fix and 2,612 in run 17. The buffers were not
sorted by class again, so the cause of the drop was not found.

2 Project's own checks
======================

The own checks ran after the sign-off runs, and every one passed. The
four-state reset check passed at both levels and failed on both of its
spoiled copies. The scan shift simulation passed through all 4 partition
chains (3,705 flops) and all 38 top chains (39,953 flops, 29 lockup
latches), and failed on both of its spoiled netlists. Flat run
flat-5170cfb5 passed in all four sessions with every register clocked, and
share run flat-4ddadb82 gave 93.05% of 13,161 core_clk flops behind a
regional gate and 1.24% of 197,650 cells SLVT. The clock table passed
every limit. Each flat check failed on its spoiled case, the new count
among them. The hand-off views of both levels passed all 20 read-back
checks, and each of the 12 spoiled cases failed at its own check at both
levels.

========  ==============  ==============  ==============  ==========
Session   Setup WNS (ps)  Hold WNS (ps)   Failing ends    Unclocked
========  ==============  ==============  ==============  ==========
func SS   +52.8           +21.4           0               0
func FF   +195.1          +9.1            0               0
shift SS  +709.4          +21.4           0               0
shift FF  +943.5          +9.1            0               0
========  ==============  ==============  ==============  ==========

::

    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-5170cfb5)
    shares: PASS (gated 93.05%, SLVT 1.24%, run flat-4ddadb82)
    test-flat: flat-timing: func SS: 3 registers without a clock, first u_write.credits[0]$_DFF_P_/CLK ...
    handoff secunda_mst: 20 passed, 0 failed

3 Clock figures
===============

The clock table of flat-5170cfb5 met every limit. Its core_clk figures
are listed below against run 17, and the whole table is the Secunda-MST
clock figures, generated by the run.

=============================================  ==============  ==============
Figure (ps)                                    Run 17          Run 22
=============================================  ==============  ==============
core_clk insertion, latest sink, worst corner  602.9 (latch)   575.2 (latch)
Latest flop or SRAM, SS                        569.8           568.2
Latches' opening edge, SS                      549.5 to 602.9  504.2 to 575.2
core_clk skew, whole domain, worst corner      97.8 (SS)       79.2 (FF)
Gate enable setup slack, SS                    447.3 to 657.2  437.3 to 640.2
rx_clk insertion and skew, worst               180.1, 6.0      180.1, 6.0
link_clk insertion and skew, worst             62.5, 0.9       62.7, 1.0
=============================================  ==============  ==============

::

    check core_clk_insertion                  575.2 ps  <= 595   PASS  every sink, worst corner
    check core_clk_skew                        79.2 ps  <= 100   PASS  whole domain, FF
    region leaf   latches    18  SS  509.4  575.2   65.8  FF  295.8  371.7   75.9

The latest sink is still a latch at the root of a port's leaf tree, which
is as high as the rule lets it go. The flops of a rate-buffer pair region
now read 7 to 17 ps of spread at SS, where the region rows of release 1.0
read 45 to 62 ps with the latches and SRAMs mixed in. The SRAMs see the
clock 11 to 21 ps before their region's earliest flop, which the trunk
plan, section 7, explains.

4 Release bars
==============

``signoff run signoff/LEVEL.toml --release`` passed at both levels.

::

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run read the clean checkout of f9c7667 and its build folder
after ``make signoff``, with the ``runs/signoff.csv`` that the recorded run
had just written, and took 66 minutes at ``-j 8``. The partition's run
read the project's build folder earlier in the session, whose partition is
bit for bit that of release 1.1 (routed DEF 12bbefd0), with the
``runs/signoff.csv`` of release 1.0, whose partition rows are those of
release 1.1 as well. It took 13 minutes at ``-j 6``.

Against the ordinary runs, the release runs judged one thing more: the
record check compared the main figures with ``runs/signoff.csv`` (16 of 16
items at each level), where the recorded runs wrote them. Everything else
was judged the same way. The DRC deck ran on the same windows, 285 of the
top's 1,421 and 36 of the partition's 50, and the release bars left no
item open, since ``signoff/pending`` holds only the project's own row for
the overflow. No extra bench is configured, so the bench, coverage and
mutant figures are the same.

5 Not run
=========

The DRC deck ran on sampled windows only, in the ordinary and the release
runs alike. A run of the top's deck on another draw of windows
(``--seed 2``) was started on the first candidate's layout and stopped
with it, and was not run on the release layout. The flat checks ran at SS
and FF, not at TT. Capture timing and test patterns were not produced.
The hold buffers of the release layout were not sorted by class.
