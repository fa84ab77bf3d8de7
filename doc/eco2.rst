.. ===========================================================================
.. eco2.rst
.. ECO 2 of the top, slot-table interrupt in metal
.. ===========================================================================

======================================================
ECO 2: an interrupt when a new slot table takes effect
======================================================

1 Change
========

ECO 2 makes revision 3 of the top ``secunda_mst`` from revision 2's routed
top in release 1.3. It is a fix made after the base masks: only metal and
via layers change, and every cell that it uses is a spare of the base. In
revision 3, ``IRQ_STATUS[11]`` is set in the cycle in which the active slot
table is loaded from the shadow table by a pending trigger,
``IRQ_ENABLE[11]`` enables it into ``irq``, and the top node's ``ID`` reads
0x5EC00003. Sections 9.2 and 9.5 of the Secunda-MST interface specification
give the registers of all three revisions. The partition, the ports, every
other register bit, the error counters of revision 2 and the MTP output do
not change.

The make rules of this ECO are those of commit 94661c7 (release 1.4), where
they still run. From release 1.5 on, its change is part of the top's RTL and
is laid out by the whole flow, and ``eco/`` is no longer built.

The change is kept in ``eco/eco2/``, which holds the items listed below.

=================  ==================================================================
File               Content
=================  ==================================================================
``rtl.patch``      the RTL of revision 3, on top of ECO 1's patch
``tests.patch``    the top testbench of revision 3 and the counters bench's ID, on
                   top of ECO 1's patch
``layout.tcl``     the ECO script on revision 2's routed top
``eco.mk``         the patched copy, its synthesis, the layout and the checks
``checks.mk``      flat timing, clock table, shares and scan shift on the ECO's
                   layout
=================  ==================================================================

``make`` applies ECO 1's patches and then ECO 2's to a copy of ``rtl``,
``model``, ``tb``, ``designs`` and ``tests`` in
``build/secunda_mst_eco2/src``. The copy is synthesized as the top is, and
that netlist is the reference of the sign-off command's equivalence check.

In the RTL the slot allocator gives a strobe, ``table_loaded``, which is its
table switch with the packer region out of reset, and the core register
block takes it as a fourth sticky interrupt event. In the routed netlist
that strobe is the D net of ``trigger_done``.

2 Patch logic
=============

The script finds every net that it reads from the registers of revision 2
and the gates that drive them, and checks each gate's kind. It then takes
for each new gate the nearest free spare of its kind to the nets that the
gate joins. A spare is free while its inputs are on its group's tie cells
and a gate's output is open. The nets that it reads all lie on M1 to M3 in
the base, so that rerouting them leaves the upper layers as they are. The
core reset is therefore taken from the short net ahead of its buffer at
``table_reset``, and the write data and index bits from their inverters.

=======================  ==============================================  =====  =====
Function                 Logic                                           Gates  Flops
=======================  ==============================================  =====  =====
``IRQ_STATUS[11]``       set by the table load, kept unless bit 11 of a  5      1
                         write to ``IRQ_STATUS`` is 1, both out of
                         reset
``IRQ_ENABLE[11]``       bit 11 of a write to ``IRQ_ENABLE``, else its   5      1
                         own value, out of reset
``irq``                  factor (status low or enable low) of bit 11     2      0
                         added to the product of the other bits
Read of bit 11           status at index 2 and enable at index 3 added   5      0
                         ahead of the read register's inverter
``ID`` bit 0             set on the ID read that ECO 1 decodes           1      0
Total                                                                    18     2
=======================  ==============================================  =====  =====

The 18 gates are 9 NOR2, 4 inverters, a NAND2, 2 OAI21 and 2 AO22 cells.
Seventeen of them and both flops come from groups 0 to 4 of the core
register block, and the AO22 of the ID from group 0 of the ring node. The
spares used are listed below.

=====================================  ===========================================
Spare                                  Use
=====================================  ===========================================
``spare_core_regs_1_flop_1``           ``IRQ_STATUS[11]``
``spare_core_regs_1_flop_0``           ``IRQ_ENABLE[11]``
``spare_core_regs_1_inv_0``            write data bit 11, low
``spare_core_regs_1_nor2_0``           clear of the status
``spare_core_regs_1_nor2_1``           status kept
``spare_core_regs_2_nor2_1``           neither set nor kept
``spare_core_regs_2_nor2_0``           status next state
``spare_core_regs_1_inv_1``            enable write strobe
``spare_core_regs_0_nor2_1``           enable loaded
``spare_core_regs_0_nor2_0``           enable kept
``spare_core_regs_0_inv_0``            enable, high
``spare_core_regs_1_ao22_0``           enable next state
``spare_core_regs_1_oai21_0``          ``irq`` factor, low
``spare_core_regs_2_inv_0``            ``irq`` factor
``spare_core_regs_3_nor2_0``           index bits 0 and 2 low
``spare_core_regs_2_nand2_1``          not index 2
``spare_core_regs_2_oai21_0``          read of the status
``spare_core_regs_3_nor2_1``           read of the enable
``spare_core_regs_4_nor2_1``           read product
``spare_ring_0_ao22_0``                ``ID`` bit 0
=====================================  ===========================================

Both flops are ungated spares of the core register block, on the leaf
clocks ``clknet_leaf_3_clk_leaf_rb67_out`` and
``clknet_leaf_1_clk_leaf_rb67_out``. Each has a synchronous reset term, as
section 8.5 of the Secunda-MST design specification requires. They stay on
the scan chains where the base stitched them, so that their scan inputs
and outputs do not change and the chains keep their lengths.

3 Routing
=========

No cell is added, removed, moved or resized, fill and taps included. A net
that loses a pin loses its old wire, which still reaches that pin. Every net
whose pins do not change is held for the route as special wiring, and the
router routes the changed nets only, on M2 and M3, with the cells' pins on
M1. The router's check then runs with every net in place and must find no
marker. The script compares the shapes of the changed nets before and after
and lists the layers on which they differ.

Five masks change: M1, V1, M2, V2 and M3. The fix needs no layer above M3,
since its nets are short and the base nets that it reads run on M1 to M3.
A first build that took the core reset from its buffered copies rerouted
nets that reach M5, which would have changed four more masks.

4 Targets
=========

The ECO has its own sign-off configuration, which includes the top's locked
limits and bumps. Its ``[frozen]`` table starts from revision 2's routed DEF
and keeps the base layers (the same cells in the same places, fill too),
the ports, pin shapes, pin order, outline and clock tree, and every layer
from V3 up. Its goals are listed below.

==================  ======  ========================================================
Figure              Goal    Reason
==================  ======  ========================================================
``cells_added``     0       every cell of the fix is a spare of the base
``cells_moved``     0       no placed cell moves
``cells_removed``   0       no placed cell goes
``cells_resized``   0       no placed cell changes size
``nets_rerouted``   42      only the nets whose pins change: 18 gate outputs, 9 tie
                            nets of the groups used, the 2 flops' outputs and 13
                            nets of the base logic that the fix reads or splits
==================  ======  ========================================================

5 Verification
==============

The equivalence checks of the sign-off command compare the ECO's netlist
with the synthesized copy and with the patched RTL, with ``scan_en`` and
``test_mode`` held at 0. Neither lists either used spare flop among the
points that it left unmatched, which are only the scan lockup latches that
the RTL lacks, so both flops stand for ``irq_sticky[3]`` and
``irq_enable[11]`` of the RTL.

The patched top testbench checks the bit from the interface specification
at the end of the run ``config_closed``. Two triggers with the link
disabled, a link disable while the trigger is pending, a link held after
its fourth ACT header with the trigger still pending, and a second trigger
while one is pending leave the bit clear. The trigger that takes effect sets
it once, with ``irq`` rising 12 to 24 link words after the fourth ACT
header. Writes of 0 and of ones to every other bit leave it set, a write of
1 to bit 11 clears it and ``irq`` falls, and ``IRQ_ENABLE`` routes it to
``irq``. A read posted during core reset returns 0, and the ID reads
0x5EC00003. Every other check of ``IRQ_STATUS`` in the bench expects bit 11
after a table load. ``make eco2-table-irq`` runs the test alone on revision
3, and ``make test-eco2-table-irq`` sees it fail on revision 2's RTL.

The bench cannot see the switch's cycle itself, since the MTP output passes
the output FIFO and the link clock crossing. A set one or two cycles early
or late would pass, and rests on the equivalence checks.

The project's own checks run on the ECO's layout as on the top's: flat
timing with the unchanged partition, the clock table, the shares, the scan
shift simulation, the four-state check of the patched RTL and the
read-back of the hand-off views.

6 Hand-off
==========

``make handoff-secunda_mst_eco2`` writes the views of revision 3 into
``build/secunda_mst_eco2/handoff/``, as section 8 of the integration notes
describes for the top.
