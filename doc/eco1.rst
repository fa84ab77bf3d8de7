.. ===========================================================================
.. eco1.rst
.. ECO 1 of the top, error counters that hold
.. ===========================================================================

=====================================================
ECO 1: error counters that hold at all ones
=====================================================

1 Change
========

ECO 1 makes revision 2 of the top ``secunda_mst`` from the routed top of
the base release. It was made on release 1.1 (release 1.2) and is replayed
on release 1.3, whose base carries spare cells. In revision 2 the words dropped of each ``RB_STATUS`` word,
``UNDERFLOWS`` and ``PARITY_ERRORS`` hold at all ones until their reset
instead of wrapping, and the top node's ``ID`` reads 0x5EC00002. Section 9.5
of the Secunda-MST interface specification gives both revisions. The
partition, the ports, every other register and the MTP output do not
change.

The make rules of this ECO are those of commit 94661c7 (release 1.4), where
they still run. From release 1.5 on, its change is part of the top's RTL and
is laid out by the whole flow, and ``eco/`` is no longer built.

The change is kept in ``eco/eco1/``, which holds the items listed below.

=================  ==================================================================
File               Content
=================  ==================================================================
``rtl.patch``      the RTL of revision 2: the three counters and the ID
``tests.patch``    the top testbench of revision 2, and a bench of the 32-bit
                   counters from near the top of their range
``layout.tcl``     the ECO script on the base release's routed top
``eco.mk``         the patched copy, its synthesis, the layout and the checks
``checks.mk``      flat timing, clock table, shares and scan shift on the ECO's
                   layout
=================  ==================================================================

``make`` applies both patches to a copy of ``rtl``, ``model``, ``tb``,
``designs`` and ``tests`` in ``build/secunda_mst_eco1/src``. The copy is
synthesized as the top is, and that netlist is the reference of the
sign-off command's equivalence check. It does not enter the layout.

2 Patch logic
=============

The ECO was made when the base had no spare cells, so it adds cells and may
use every layer, while no placed cell moves, changes size or goes. On
release 1.3 it still adds its own cells and uses no spare. Each counter keeps
its incrementer or adder. The next state of each of its bits is ORed with a
hold signal, which is high when every bit is one and the counter's reset
is low. The counter then keeps all ones, and its reset still clears it.
Every reset is taken from the register or port that the RTL names.

=============================  ========================================  =====  ====
Counter                        Hold signal                               Gates  Taps
=============================  ========================================  =====  ====
Words dropped, 8 x 16 bits     all ones, controller's reset copy low     184    8
``UNDERFLOWS``, 32 bits        all ones, register block's reset low,     48     3
                               which is ``core_rst_n`` in test mode
``PARITY_ERRORS``, 32 bits     bits [31:3] all ones and the next         45     2
                               total's bit 3 zero, packer's reset low
``ID``, answer bits 0 and 1    local read of address 0 executes, ring    12     3
                               reset low
Total                                                                    289    16
=============================  ========================================  =====  ====

``PARITY_ERRORS`` adds at most eight in a cycle. Its sum can therefore pass
0xFFFFFFFF only from a total whose bits [31:3] are all one, and it has
passed exactly when bit 3 of the wrapped next total is then zero. The
clamp needs no adder of its own.

The top node's answer register takes the ID when a local read of address 0
executes. That is the last symbol of a frame (in a frame at position 4,
with no start bit on ``ring_in[8]``), ring reset low, address 0 and command
READ. Bit 0 of the answer is then cleared and bit 1 set.

A tap is a buffer placed at the driver of a reset or port net, from which
the new gates take that net. Without them the first build slowed a
rate-buffer queue path of the base layout by 124 ps, through a long branch
on its reset copy. A tap's loads more than 150 um away are driven through
a repeater, a second BUFx4 halfway, because a tap's wires go round the held
nets. On release 1.3's base three taps need one, and without them the hold
gate of rate-buffer controller 7 saw a slew of 358 ps at SS against the
limit of 320 ps.

3 Placement and routing
=======================

Each new gate is created at the register that it feeds or reads, and each
tap at its net's driver. Fill and decap cells are removed, every other cell
is locked, and the detailed placer puts the new cells into the nearest free
sites.

The detailed router moves sound wires aside to make way. To keep them,
every net whose pins did not change is held for the route: its wire is set
apart and its shapes stand in as special wiring, which the router neither
moves nor routes. Only the changed nets are then routed, and the held wires
are put back unchanged. Where a held wire shuts in a pin of a new cell, or
a marker is left beside one, that cell moves to another free site and the
route starts again. The router's check then runs with every net in place
and must find no marker. Fill and decap cells are placed again, and the
final stage of the top extracts and streams out the layout, as for the
base.

4 Targets
=========

The ECO has its own sign-off configuration, which includes the top's locked
limits and bumps. Its ``[frozen]`` table starts from the base release's
routed DEF and keeps the ports, pin shapes, pin order, outline, placement and
clock tree. Logic is not kept, since the change is functional. The ECO's
own targets are goals on the figures of that comparison, as listed below
for release 1.3. On release 1.2 they were 305 cells and 719 nets, without
the repeaters.

==================  ======  ========================================================
Figure              Goal    Reason
==================  ======  ========================================================
``cells_added``     308     the 289 gates, 16 taps and 3 repeaters of section 2,
                            and no repair
``cells_moved``     0       no placed cell moves
``cells_removed``   0       no placed cell goes
``cells_resized``   0       no placed cell changes size
``nets_rerouted``   722     only the nets whose pins change: 308 new nets, and 414
                            nets of the base that gain a load or hand a register's
                            D pin to a new gate
==================  ======  ========================================================

5 Verification
==============

The equivalence checks of the sign-off command compare the ECO's netlist
with the synthesized copy and with the patched RTL. The patched top
testbench reads the new ID, drives one rate buffer's words dropped to
0xFFFF through real drops, checks that it holds there under further drops
and that its interrupt bit still sets, and that its port's region reset
clears it. ``UNDERFLOWS`` and ``PARITY_ERRORS`` cannot reach the top in a
simulation, since that takes 2\ :sup:`32` errors. A second bench therefore
sets each through the hierarchy near the top, makes real underflows and
parity errors (eight in one cycle, one past the top), and checks that each
counter holds at 0xFFFFFFFF, sets its interrupt bit and clears on its
reset. ``make eco1-counters`` runs it on revision 2, and
``make test-eco1-counters`` sees it fail on release 1.1's RTL.

The project's own checks run on the ECO's layout as on the top's: flat
timing with the unchanged partition, the clock table, the shares, the scan
shift simulation and the four-state check of the patched RTL. The ECO's
clock and chain tables are written to ``build/secunda_mst_eco1/reports``,
and those of the integration notes stay those of revision 1.

6 Hand-off
==========

``make handoff-secunda_mst_eco1`` writes the views of revision 2 into
``build/secunda_mst_eco1/handoff/``, as section 8 of the integration notes
describes for the top. The module and file names are those of the top,
since the ports and outline are the same.
