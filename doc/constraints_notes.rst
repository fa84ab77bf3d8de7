.. ===========================================================================
.. constraints_notes.rst
.. Port partition constraints, budgets and outline
.. ===========================================================================

==========================================
Port partition constraints and floorplan
==========================================

1 Clocks and modes
==================

The partition has three clocks, all asynchronous to each other. In the
functional mode (``func``) each runs at its specified period. In the scan
shift mode (``shift``) every chain shifts at 100 MHz, so every clock is
10 ns, and ``scan_en`` and ``test_mode`` are held at 1 by case analysis. In
``func`` both are held at 0.

The clocks and their margins are listed below.

==========  ============  =============  ===================  ==================
Clock       func (ps)     shift (ps)     Setup uncertainty    Hold uncertainty
==========  ============  =============  ===================  ==================
core_clk    941           10,000         28.3 ps (300 ps)     10 ps
rx_clk      3,333         10,000         100 ps (300 ps)      10 ps
ring_clk    10,000        10,000         300 ps               10 ps
==========  ============  =============  ===================  ==================

Setup uncertainty is 3% of the period, rounded up to 0.1 ps, because plain 3%
of 941 ps and 3,333 ps falls a few hundredths of a picosecond under the
limits. Cells and nets are derated by 5% early and late. Both levels take
these margins from one common constraints file. Times in the constraints are
in ps and loads in fF.

2 Port budgets
==============

2.1 Reference
-------------

Every port delay counts from the mean clock arrival at the partition's
registers of its clock, as sign-off measures it. Before the clock tree is
built that is the ideal clock edge. The top balances each partition's tree to
its tap, so a register at the top and one in the partition see the same edge,
and a budget splits one register-to-register path between the two levels.

2.2 Budgets
-----------

The port budgets are listed below by clock and interface.

==========================  =========  ====  =========  ========  ======================================
Ports                       Clock      Dir   Max (ps)   Min (ps)  Derivation
==========================  =========  ====  =========  ========  ======================================
``hdmi_data[59:0]``         rx_clk     in    1,600      1,150     2.3.1
``rb_wr_valid``,            core_clk   out   400        0         2.3.2
``rb_wr_data[63:0]``
``rb_credit``,              core_clk   in    400        0         2.3.2
``core_rst_n``
``ring_in[8:0]``            ring_clk   in    5,000      0         half of the ring period
``ring_out[8:0]``           ring_clk   out   5,000      0         half of the ring period
``scan_in[k]``,             chain      both  30% of     0         2.3.4
``scan_out[k]``             clock            period
==========================  =========  ====  =========  ========  ======================================

The outputs that the top reads in another clock domain, and the asynchronous
reset inputs, are bounded by a maximum delay instead, as section 3 gives.

2.3 Derivations
---------------

**2.3.1 HDMI input.** The PHY data is valid 1.5 ns after the edge of
``rx_clkN`` at the top's pin. Between that pin and the partition lie the
top's input buffer in the 4 um port strip and a few microns of wire, which
take less than 100 ps at SS, so the partition sees the data at most 1.6 ns
after the edge. The clock takes the same buffer and then the partition's own
tree, at most 350 ps of insertion from the top's pin. The earliest data
therefore arrives 1.5 - 0.35 = 1.15 ns after the edge at the partition's
registers. This leaves 3,333 - 1,600 - 100 = 1,633 ps for the input
register's path, which holds no logic.

**2.3.2 Write port.** ``rb_wr_*`` leave an output register of the partition
and cross the bus strip to the write queue of the rate-buffer controller in
one core cycle. The strip's repeaters take about 350 ps for ``u_port7``, the
farthest port, and the queue register's setup and the skew between the two
trees take about 50 ps more. The output budget is therefore 400 ps, which
leaves 941 - 28.3 - 400 = 512.7 ps for the output register's clock-to-output
time and the wire to the pin. ``rb_credit`` comes from a register in the
controller and ``core_rst_n`` from the top's gate control over the same
distance, so each input is given 400 ps: about 50 ps of clock-to-output and
350 ps of strip. The minimum delays are 0, which leaves the hold margin to
the partition.

**2.3.3 Drivers and loads.** Every input is driven by ``BUFx4_ASAP7_75t_L``,
the size of the top's repeaters, whose drive is well under the limit of 8.
Every output is loaded with 4 fF: one repeater input (0.53 fF for BUFx4 at
SS) and up to 15 um of M4 or M5 wire at 0.19 fF/um. Driving cells are left
out of the constraints from which the timing views are written, because the
view would count the cell into every arc.

**2.3.4 Scan ports.** Chains 0 and 1 shift on ``rx_clk``, chain 2 on
``core_clk`` and chain 3 on ``ring_clk``. Each scan input and output has 30%
of its chain clock's period in both modes: 3 ns in ``shift``, and in
``func`` 282 ps on ``core_clk``, where the path is a wire and a buffer.

3 Exceptions
============

Every exception has its reason written above it in the constraints. There is
no full false path and no clock group. Each crossing gets a maximum delay
with ``-ignore_clock_latency``, which bounds the data path alone, and a false
path for hold only. The exceptions are listed below.

===================================  ===========  =====================================================
Paths                                Bound (ps)   Reason
===================================  ===========  =====================================================
rx_clk to core_clk, core_clk to      941          crossing FIFO: Gray pointers and the entries that
rx_clk                                            they qualify must settle within one period of the
                                                  faster clock
rx_clk to ring_clk, ring_clk to      3,333        bridge, lock and clock-monitor synchronizers, with
rx_clk                                            the address and data held while the request is up
to ``rate_mark``, ``rate_first``,    500          the top synchronizes the toggle and samples the
``rate_symbols[13:0]``                            other bits behind it; 500 ps leaves the strip the
                                                  rest of one core period
to ``status_locked``,                2,000        synchronized into core_clk at the top;
``status_irq``                                    ``status_locked`` is also read in ring_clk by the
                                                  top node, which has 8 ns left
from ``rx_rst_n``, ``ring_rst_n``    1,000        asynchronous resets into their reset synchronizers
===================================  ===========  =====================================================

The bound of a crossing between two clocks is the shorter of their periods,
so the same rule gives 10 ns in ``shift``. The outputs and resets in the
table also carry a delay of 0 against their own clock, which only names the
launching domain for the constraint checks.

4 Outline
=========

The outline was planned at 52 x 100 um for 22,000 cells with 5,000 scan
flops. Most of the difference in size comes from the depth of the crossing
FIFO (``CDC_FIFO_DEPTH``), which may be any even depth from 8 to 24. The
default depth is the one whose placed cell count comes nearest the 22,000-cell
estimate. The counts of the two depths that were placed are listed below.

=====  ==================  ==================
Depth  Cells at synthesis  Cells at placement
=====  ==================  ==================
16     13,533              14,094
24     15,965              16,667
=====  ==================  ==================

The count grows with the depth and stays below the estimate even at 24, so
24 is the default. The 16-entry figures were taken before the latest change
to the ring bridge. The read index of a 24-entry FIFO has room for 32
entries, and synthesis warns that a read can pass entry 23. The index wraps
after entry 23, so the warning points to no fault in the design, but at this
depth the equivalence check of section 6 ends without an answer.

The outline is derived from the synthesis at depth 24 at 58% utilization.
The figures of the derivation are listed below.

==========================================  ==================
Quantity                                    Value
==========================================  ==================
Cells at synthesis                          15,965
Registers                                   3,729
Cell area                                   2,259.7 um2
Flops swapped to SDFHx1                     3,703
Scan area added (0.0729 um2 a flop)         269.9 um2
Cell area with scan                         2,529.6 um2
Core area at 58%                            4,361 um2
Core, 100:52 high to wide, on the grid      47.628 x 91.80 um
Sites and rows                              882 x 340
Utilization of that core                    57.9%
Die, with a 1.08 um margin                  49.788 x 93.96 um
==========================================  ==================

The core keeps the planned proportion, taller than wide, so that the stream
still runs north from the HDMI pins to the write port. Its width is rounded up
to whole sites of 0.054 um and its height to whole rows of 0.27 um. Taps,
port buffers and repair come on top of the 58%. The top reads the outline from
the partition's abstract, so its floorplan follows a new outline without
further edits.

5 Pins, grid and scan
=====================

The pins face the neighbour that they talk to. They are placed by edge in the
regions listed below, on M5 for the north and south edges and on M4 for the
west and east edges. Fractions count from the west end of the north edge.

=============  =================================================  ============
Edge           Pins                                               Region
=============  =================================================  ============
South          ``hdmi_data``, ``rx_clk``, ``rx_rst_n``            whole edge
North          ``scan_*``, ``test_mode``                          0 to 0.12
North          ``ring_clk``, ``ring_rst_n``, ``status_*``         0.12 to 0.22
North          ``core_clk``, ``core_rst_n``, ``rb_credit``,       0.22 to 0.30
               ``rb_wr_valid``
North          ``rb_wr_data``                                     0.30 to 0.84
North          ``rate_*``                                         0.84 to 1
West           ``ring_in``                                        0.80 to 0.95
                                                                  of height
East           ``ring_out``                                       0.80 to 0.95
                                                                  of height
=============  =================================================  ============

The grid has rails on M1 and M2 under every row and vertical M5 straps, 0.12
um wide, at a 5.4 um pitch. The M5 straps are the supply pins, which the top
reaches from M6. Signals route on M2 to M5.

Plain flops (DFFHQN) are replaced by SDFHx1 after the floorplan and stitched
by location after a first global placement, with QN of each flop driving SI
of the next. The first stage of every synchronizer stays a plain flop and off
the chains, so that no chain starts or ends on one. Reset synchronizer flops
have an asynchronous clear and are not scan flops. The chains are listed
below.

=======  ==========  ===========================================
Chain    Clock       Order
=======  ==========  ===========================================
0        rx_clk      west half of the rx flops
1        rx_clk      east half of the rx flops
2        core_clk    all core flops
3        ring_clk    all ring flops
=======  ==========  ===========================================

Each chain runs as a serpentine over an even number of columns about 12 um
wide, so that it starts and ends at the north edge, where its scan pins are.

6 Placed results
================

The results below come from ``make place-hdmi_port`` and the timing, check,
abstract and equivalence steps after it, run on 20 December 2026 on the
working tree over commit 9e62442, with ``CDC_FIFO_DEPTH`` at 24. Timing is
at SS in ``func``, with 5% derates, the setup uncertainty of section 1, scan
flops in place and the clocks still ideal, so it is an estimate until the
tree is built. The partition holds no clock gate of its own, because
``core_clk`` arrives gated from the top. The results are listed below.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Cells at synthesis                     15,965
Cells at placement (taps left out)     16,667
SLVT cells                             28 (0.2%)
Scan flops                             3,703 on 4 chains
Utilization at placement               60.0% of 4,372 um2
core_clk WNS, TNS                      +323.7 ps, 0 ps
rx_clk WNS                             +398.6 ps
ring_clk WNS                           +987.6 ps
Equivalence with the RTL               no answer (16 entries: equivalent)
=====================================  ==================================

The worst core_clk path runs from ``rb_credit`` through the credit count to
``u_write.word_ready``, with the 400 ps input budget ahead of it. Between
registers the worst is 345.4 ps of slack, from ``u_write.word_ready`` to the
formatter's slot register. Hold was not judged, because the clocks are ideal
and hold is repaired after the tree is built.

The equivalence check of the 24-entry partition found no relation between
the registers of the netlist and those of the RTL, and named the resets as
the likely cause. The same RTL with 16 entries was proven equivalent in the
same way, so the unused read indices of the 24-entry FIFO are suspected. The
partition is not proven equivalent until that is resolved.
