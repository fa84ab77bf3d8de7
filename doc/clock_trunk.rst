.. ===========================================================================
.. clock_trunk.rst
.. Core clock trunk, tap sites and latency budget
.. ===========================================================================

======================================
Secunda-MST core clock trunk plan
======================================

1 Design
========

The core clock enters at the west edge of the die at the elbow of the L, in
the middle of the bus strip. A root buffer beside the pin drives two
branches. The spine runs east along the strip on M6 and splits into a tree
of equal arms that ends at eight port taps, one above each partition's
``core_clk`` pin. The leg branch is padded along the strip, turns north on M7
between the SRAM pairs, and feeds the four pair taps and the packer tap from
a buffer in the middle of the logic band. Every tap is planned to see the
clock at the same time.

Each tap carries two buffers side by side. The tap buffer drives the clock
pin of the regional gate alone, so the latency at the gate does not depend on
what the region holds. The leaf buffer drives the ungated core_clk sinks
nearest to the tap (the enable flops, the synchronizers, the core register
block and the status outputs). Below each gate the tree builder grows the
region's tree, and below each leaf buffer a leaf tree.

The trunk is built by ``flow/top_trunk.tcl``. At placement the script fixes
the 13 gates and their enable flops at their taps. Ahead of the clock tree it
inserts the trunk, tap and leaf buffers, moves every core_clk sink to its tap
or leaf buffer, and gives the trunk nets their routing rule. The tree builder
is then run on the 13 gated nets and the 13 leaf nets alone, so the trunk is
not buffered again. All coordinates are found by query from the placed
macros and pins, so they follow the outline. Trunk, tap, leaf and tree
buffers are SLVT.

2 Region balance
================

The tree builder grows each listed net's tree on its own and does not
balance one against another. The regions are therefore balanced at their
roots, the gate's clock pin or the leaf buffer's input, by chains of SLVT
buffers (pads) in two steps.

#. Behind the tree, on placement estimates, each root is padded until its
   latest sink is within 8 ps of the latest region's. A partition's sinks lie
   inside it, and its pin counts with the insertion that the partition's view
   gives (the slowest row of its ``core_clk`` tree table, about 70 ps at SS).
#. After detailed routing, each region is measured again on extracted wires.
   Against the packer's region, which has no pads and is the latest on
   estimates, late regions give up pads and early ones get more, by the delay
   of one pad at that root, and the changed nets are routed again.

The pads are SLVT because the trees are. LVT pads speed up by 2.2 times from
SS to FF where the SLVT trees speed up by 1.4, and left the padded regions
50 ps early at FF in a trial.

3 Outline and taps
==================

The figures below are those of the current partition (49.788 x 93.96 um)
and the derived top outline, whose bounding box is 484.542 x 281.610 um.
Coordinates are in microns from the die's south-west corner. The spine and
the core_clk pin lie at y 105.5, the middle of the bus strip.

A port tap lies in the bus strip straight above its partition's core_clk
pin. A pair tap lies at the band end of the 14 um channel between the two
SRAMs of the pair, 3 um from both SRAM clock pins. The packer tap lies in the
middle of the packer region. The enable flop of each gate is fixed on the
same row, west of the gate, and drives its enable pin through one inverter.
The table gives each tap as the placement step placed it, the latency
planned at the tap at SS (section 6), and the arrival of core_clk at the
gate's clock pin at SS measured by flat run flat-5170cfb5 on the release
1.1 layout (Secunda-MST clock figures, section 5).

=========  ======================  ===============  ============  ============
Gate       Region                  Tap              Planned (ps)  Measured at
                                                                  gate (ps)
=========  ======================  ===============  ============  ============
G_PORT0    u_port0 core side       22.81, 99.77     250           408.5
G_PORT1    u_port1 core side       82.62, 99.77     250           409.8
G_PORT2    u_port2 core side       142.38, 99.77    250           415.8
G_PORT3    u_port3 core side       202.19, 99.77    250           412.8
G_PORT4    u_port4 core side       262.00, 99.77    250           425.5
G_PORT5    u_port5 core side       321.76, 99.77    250           427.6
G_PORT6    u_port6 core side       381.56, 99.77    250           420.7
G_PORT7    u_port7 core side       441.32, 99.77    250           420.8
G_RB01     u_rb0, u_rb1 (row 2)    24.80, 192.67    250           316.7
G_RB23     u_rb2, u_rb3 (row 1)    24.80, 158.67    250           365.1
G_RB45     u_rb4, u_rb5 (row 2)    75.21, 192.67    250           256.1
G_RB67     u_rb6, u_rb7 (row 1)    75.21, 158.67    250           225.2
G_PACK     packer region           50.00, 259.64    250           194.9
=========  ======================  ===============  ============  ============

No tap moved from its site. The measured arrival at a gate includes the
balance pads between the tap and the gate (section 2), so it moves with
the region that the gate drives, not with the trunk. The packer's gate sees
the clock at 194.9 ps, 55 ps before the plan, because its tap is reached
from the leg buffer alone and carries no pad, and its region's tree, which
spans the leg and part of the bus strip, takes the rest. The pair gates see
it between 225.2 ps (G_RB67, nearest the leg buffer) and 365.1 ps (G_RB23),
each padded until its region ends with the packer's. The port gates see it
at 408.5 to 427.6 ps, about 170 ps after the plan, because the pads in
front of them make up for the partitions' short trees, about 95 ps inside
each partition at SS against the 320 to 355 ps of the packer's tree.

4 Trunk buffers
===============

The spine is a one-dimensional H-tree. With the port taps at x0 to x7, the
split sits midway between x3 and x4, the two half nodes midway between x1 and
x2 and between x5 and x6, and the four pair nodes midway between neighbouring
taps. Every port tap is then 3.5 tap pitches of wire from the split. The leg
branch takes three small pad buffers in the strip and runs north to the leg
buffer. The table lists the buffers and their lower-left corners as placed in
the routed top.

=====================  ==========  ==================  ======================
Buffer                 Cell        Placed at           Drives
=====================  ==========  ==================  ======================
clk_trunk_root         BUFx12f     2.59, 105.30        east, leg_pad0
clk_trunk_east         BUFx12f     117.13, 105.84      split
clk_trunk_split        BUFx12f     232.36, 105.03      half0, half1
clk_trunk_half0, 1     BUFx12f     112.00, 351.16      pair0 and 1, pair2 and 3
clk_trunk_pair0..3     BUFx12f     52.2, 171.9,        tap and leaf buffers of
                                   291.5, 411.5        two ports each
clk_trunk_leg_pad0, 1  BUFx2       14.85, 26.41        next pad
clk_trunk_leg_pad2     BUFx3       38.12, 105.57       leg
clk_trunk_leg          BUFx12f     49.41, 175.77       pair and packer taps
clk_tap_*              BUFx8       beside the gate     the gate's CLK pin
clk_leaf_*             BUFx8       beside the tap      leaf tree
=====================  ==========  ==================  ======================

5 Wires
=======

The spine runs on M6 along the strip and the leg branch on M7 up the leg.
Both get a non-default rule of twice the width and twice the spacing, and the
estimates of the clock tree use the M6 and M7 values for clock wires
(``set_wire_rc -clock -layers {M6 M7}``). The resistance and capacitance per
micron below were read from the asap7 platform of OpenROAD-flow-scripts, and
the buffer and gate input capacitances from the LVT Liberty at SS.

=======================  ===============  ===============
Wire                     R (ohm/um)       C (fF/um)
=======================  ===============  ===============
M6                       11.86            0.176
M7                       12.53            0.147
M6 and M7, double width  5.93, 6.27       0.176, 0.147
Platform clock estimate  51.40            0.145
=======================  ===============  ===============

At the platform's clock estimate the far taps would come about 174 ps later
than on the trunk's own layers, which would put a far leaf near 700 ps. Under
global routing congestion the router may give up the rule on a trunk net,
which it reports (GRT-0273), and the second balance step then takes up the
difference.

6 Latency per region
====================

The budget at SS is 250 ps from the pin to a tap, 40 ps through the gate and
230 ps inside a region, 520 ps against the 595 ps limit of the
specification. The packer's tree spans the west leg and takes about 300 ps
below its gate in SLVT, so it sets the latest region, and every other region
is padded to it. The measured insertion and skew of each region, and the
enable slack of each gate, are given in the Secunda-MST clock figures,
section 2, with the run that each figure comes from.

7 Falling edge and lockup latches
=================================

The tree builder and both balance steps equalize rising edges. Every SLVT
buffer passes the falling edge 1 to 2.5 ps later than the rising edge at
SS, so the falling edge at a leaf lags its rising edge by the sum over the
cells in front of it. The port leaf trees lag most, by about 49 ps at SS,
because their roots carry up to 18 balance pads behind the spine.

The 29 scan lockup latches of the top's chains are negative-level latches,
which open on the falling edge. Each latch therefore takes its clock from
the lowest net of its launching flop's tree whose falling edge comes no
later than the rising edge at that flop, and never from above the region's
root. A latch that takes a net above its flop's leaf stands beside that
net's driver, so that its clock slew stays that of the net. The latches'
opening edges then lie inside the spread of the domain's flops. The clock figures list them apart from the flops and SRAMs of each
region, at their opening edge, so that a region's own skew reads true.

The SRAM clock pins of a rate-buffer pair sit on a branch of their own,
which the tree builder grows near the root of the region's tree for macro
pins. This was not planned. The SRAMs see the clock up to about 30 ps
before the region's flops, which gives the read path that time and costs
the same on the hold of the SRAM inputs, which the repair behind the tree
covers. The spread of a pair region's flops alone is given in the clock
figures, section 3.

8 Enable path
=============

The enable flop is clocked by a leaf, which arrives later than the gate's
own clock at the tap. The difference comes straight out of the period, since
the gate's clock pin sees only the trunk and its pads while the leaf sees the
trunk, its pads and its leaf tree. The table gives the planned budget of the
enable path at SS.

==========================================  ===========  ===========
Item (ps)                                   Planned      At limit
==========================================  ===========  ===========
Period                                      941          941
Setup uncertainty                           28.3         28.3
Gate enable setup (ICGx2, Liberty)          46.2         46.2
Enable flop clock to output and inverter    80           80
Leaf-to-gate difference                     270          345
Derate on both clock paths (5% each)        38.5         42.3
Slack                                       478          399
==========================================  ===========  ===========

Because the pads sit in front of the gate's clock pin, the gate's clock
arrives later than the plan assumed, and the measured enable slack is larger
than planned at every gate.
