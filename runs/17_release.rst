.. ===========================================================================
.. 17_release.rst
.. Release run, one make signoff from a clean checkout
.. ===========================================================================

========================================================
Run 17: release 1.0, make signoff from a clean checkout
========================================================

Commit 8befe9b was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make signoff`` ran once in it on 15 cores. It built
both levels from RTL to GDS with their hand-off views and pictures, ran the
sign-off command on each level with ``--record``, and then the project's own
checks, in 99 minutes. The routed DEFs of both levels were bit for bit those of the last
step of run 16 (sha256 94c5bc6f for the top, 12bbefd0 for the partition),
which had been built in other folders at the same thread count.

1 Sign-off
==========

Both levels signed off. The last lines of the two runs are these.

::

    SIGNOFF PASS hdmi_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS secunda_mst: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are listed below. All of them are in
``runs/signoff.csv``.

====================================  ==============  ==============
Figure                                hdmi_port       secunda_mst
====================================  ==============  ==============
Worst setup, SS (func and shift)      +305.2 ps       +23.9 ps
Worst hold, FF (func and shift)       +13.6 ps        +7.0 ps
Static IR drop, worst rail            0.18%           2.42% (VDD)
Judged DRC markers, router markers    0, 0            0, 0
Cells at synthesis, placed            15,999, 18,617  38,685, 48,837
Cell area, utilization                2,750.4 um2,    7,434.1 um2,
                                      63.5%           37.5%
Workload power                        2.85 mW         101.0 mW
Lines and branches covered            100%, 100%      94.3%, 93.0%
Mutants killed, all and control       96.7%, 90.0%    86.7%, 80.0%
====================================  ==============  ==============

The top's drop is 2.42% on VDD and 2.09% on VSS, both at the SRAM on the
west leg's edge (``u_rb0.u_sram``). The DRC deck ran on 285 of the die's
1,421 windows, as sign-off draws them.

2 Project's own checks
======================

The own checks ran after the sign-off runs. The four-state reset check
passed at both levels and failed on both of its spoiled copies, the scan
shift simulation passed through all 4 partition chains (3,705 flops) and
all 38 top chains (39,953 flops, 29 lockup latches) and failed on both of
its spoiled netlists, flat timing passed in both modes at SS and FF, and
the shares passed, 93.05% of 13,161 core_clk flops behind a regional gate
and 1.41% of 197,781 cells SLVT. Each flat check failed on its spoiled
case. The clock table check failed, on the top's core_clk insertion, so
``make signoff`` ended with an error.

::

    test-xcheck: xcheck_gates_closed_reset fails as it should: ... u_gate_port0.gate_open_after_reset
    mode        setup wns   setup tns  failing   hold wns    hold tns  failing  unannotated
    func   SS        23.9         0.0        0       28.0         0.0        0            0
    func   FF       174.0         0.0        0        7.0         0.0        0            0
    shift  SS      2418.1         0.0        0       31.5         0.0        0            0
    shift  FF      2665.2         0.0        0        8.5         0.0        0            0
    clock-table: core_clk insertion 602.9 ps against <= 595 ps (every sink, worst corner)
    shares: PASS (gated 93.05%, SLVT 1.41%, run flat-38e798ce)

The 602.9 ps is the falling edge at the scan lockup latch behind
``u_gate_port7.en_q``. The rising edge reaches the flop before it, on the
same leaf net, at 553.5 ps, so the falling edge arrives about 49 ps later
through the trunk and the leaf tree. Every flop and SRAM is reached by
569.8 ps, and core_clk skew is 97.8 ps with the latches and 64.7 ps
without them. The latches came with the restitch of run 16, and their
falling edge was not measured before this run. No fix was tried, and the
item stands in ``signoff/pending``.

3 Before and after
==================

The top's figures are listed below against run 13, the last recorded
sign-off before the closure of runs 14 to 16. The figures of run 13's flat
timing came from the flow's parasitics, and those of run 17 from sign-off's
extraction (run 15 explains the difference).

==================================  ================  ================
Figure                              Run 13            Run 17
==================================  ================  ================
Sign-off verdict                    FAIL (DRC, 791)   PASS
Hold buffers in the routed top      22,815            2,612
Placed cells                        69,357            48,837
Global overflow before detailed     20 (82 after      2
routing                             the repair)
Worst setup, sign-off               +30.4 ps          +23.9 ps
Worst hold, sign-off                +11.3 ps          +7.0 ps
Static IR drop                      2.42%             2.42%
core_clk insertion, flat            565.0 ps          602.9 ps (latches),
                                                      569.8 ps (flops)
core_clk skew, flat                 50.9 ps           97.8 ps (latches),
                                                      64.7 ps (flops)
==================================  ================  ================

4 Not run
=========

``signoff run --release`` was not run. The hand-off views were written but
not read back into a chip-level flow.
