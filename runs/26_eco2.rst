.. ===========================================================================
.. 26_eco2.rst
.. ECO 2 in metal on revision 2 of release 1.3
.. ===========================================================================

=============================================================
Run 26: ECO 2, metal only, on release 1.3
=============================================================

ECO 2 makes revision 3 of the top, with ``IRQ_STATUS[11]`` set when a new
slot table takes effect, ``IRQ_ENABLE[11]`` and the ID 0x5EC00003
(*ECO 2: an interrupt when a new slot table takes effect*). Its script runs
on revision 2's routed top of release 1.3, whose layouts in the working
tree were those of run 25 bit for bit (routed DEF sha256 92564522 for
revision 2). The builds below ran on 8 threads in the working tree.

1 Builds of the script
======================

Each build reconnected the same functions, and the router's check found no
marker with every net in place. They differ in the base nets that they
read and in the layers that the new wires may use.

=====  ==============================================  =====  ====  ==================
Build  Nets read, layers of new wires                  Cells  Nets  Layers changed
=====  ==============================================  =====  ====  ==================
1      buffered core reset and its complement, any     14     34    M1 to M7, V1 to V6
2      as build 1, new wires on M2 and M3              14     34    M1 to M5, V1 to V4
3      reset ahead of its buffer, index bits, write    20     42    M1 to M3, V1 and V2
       data behind its inverter, M2 and M3
=====  ==============================================  =====  ====  ==================

The first build left the router free, and its new wires went up to M7.
Held to M2 and M3, the second still changed M4, V3, M5 and V4, because a
net that gains a pin is routed again in whole, and six of the nets that it
read (the buffered core reset, the read decodes and the enable's write
terms) had wires on M4 or M5 in the base. The third takes every net that
it reads from wires on M1 to M3: the core reset from the short net between
its inverter and its buffer at ``table_reset``, index 2 decoded again from
the index bits, and the write data's low side from a spare inverter. That
costs six more spares and eight more nets, and saves four masks.

2 What failed on the way
========================

- The first run of the script stopped at its first reconnection, because
  the spares carry dont_touch (ODB-0370). The script now clears it on a
  spare for each reconnection and sets it again.
- The first partial sign-off run listed the five changed layers in the
  ``[frozen]`` table's ``layers``, and the check failed on each of them
  with 39 to 42 changes. That key names the layers that must stay as they
  are, so the configuration now holds every layer from V3 up, and gives
  the five changed masks in its reason. The frozen check then passed 20 of
  20 items.
- The new test could not get a run of its own, since the top's bench
  already holds twelve runs, the most that the sign-off command takes. It
  runs at the end of ``config_closed``, and alone as ``+test=table_irq``.

3 Results
=========

The last build reports its spares and layers as below. The use of each
spare is listed in *ECO 2: an interrupt when a new slot table takes
effect*, section 2.

::

    eco: 20 spares used: spare_core_regs_0_inv_0 spare_core_regs_0_nor2_0
    spare_core_regs_0_nor2_1 spare_core_regs_1_ao22_0 spare_core_regs_1_flop_0
    spare_core_regs_1_flop_1 spare_core_regs_1_inv_0 spare_core_regs_1_inv_1
    spare_core_regs_1_nor2_0 spare_core_regs_1_nor2_1 spare_core_regs_1_oai21_0
    spare_core_regs_2_inv_0 spare_core_regs_2_nand2_1 spare_core_regs_2_nor2_0
    spare_core_regs_2_nor2_1 spare_core_regs_2_oai21_0 spare_core_regs_3_nor2_0
    spare_core_regs_3_nor2_1 spare_core_regs_4_nor2_1 spare_ring_0_ao22_0
    eco: 42 nets with new or changed pins
    eco: 11 nets lost a pin and are routed anew, 31 only gained one
    eco: 0 router markers with every net in place
    eco: the wires of the changed nets differ on M1 M2 M3 V1 V2

The table below compares revision 2 (run 25's release run) with revision
3 (this run's sign-off run on the same base). Timing is the sign-off
command's, worst over both modes at SS and FF.

===========================  ==================  ==================
Figure                       Revision 2          Revision 3
===========================  ==================  ==================
Setup                        +47.6 ps            +47.6 ps
Hold                         +3.1 ps             +3.1 ps
Placed cells                 48,395              48,395
Cells added, moved,          308, 0, 0, 0        0, 0, 0, 0
removed, resized
Nets routed again            722                 42
Layers changed               all                 M1, V1, M2, V2, M3
===========================  ==================  ==================

The worst setup and hold paths of the block do not pass through the fix.
In the script's own timing report the new endpoints keep 176 ps of setup
slack (``irq``) or more, and 52 ps of hold slack or more.

The whole sign-off run of the ECO, with ``--record``, ended as below, and
wrote the ECO's 14 recorded figures to ``signoff.csv``. Its five surviving
mutants are those of revisions 1 and 2.

::

    SIGNOFF PASS secunda_mst_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks then passed on revision 3: the four-state check
of the patched RTL, the scan shift simulation through all 38 chains
(40,249 flops), flat timing with the unchanged partition in both modes at
SS and FF (run flat-a661cb9a: setup +47.6 ps, hold +3.1 ps at FF in
``func``, every register clocked), the clock table (core_clk insertion
537.1 ps, skew 80.1 ps), the shares (93.00% gated, 1.16% SLVT), the
read-back of the hand-off views (35 of 35 checks, 19 spoiled cases caught),
the counters bench, and the slot-table test, which fails on revision 2's
RTL as it should.
