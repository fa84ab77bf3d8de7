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
branches. The spine runs east along the bus strip on M6 and splits into a
tree of equal arms that ends at eight port taps, one above each partition's
``core_clk`` pin. The leg branch is padded along the strip, turns north on M7
between the SRAM pairs, and feeds the four pair taps and the packer tap from
a buffer in the middle of the logic band. Every tap is planned to see the
clock at the same time.

Each tap carries two buffers side by side. The tap buffer drives the clock
pin of the regional gate alone, so the latency at the gate does not depend on
what the region holds. The leaf buffer drives the ungated core_clk sinks
nearest to the tap (the enable flops, the synchronizers, the core register
block and the status outputs), under which the tree builder grows a leaf
tree. Below each gate the tree builder grows the region's tree, and a
partition's own tree is balanced to its tap through the insertion that its
timing view gives.

The trunk is built by ``flow/top_trunk.tcl``. At placement the script only
fixes the 13 gates and their enable flops at their taps. Ahead of the clock
tree it also inserts the trunk, tap and leaf buffers at the coordinates of
section 4, moves every core_clk sink to its tap or leaf buffer, and gives the
trunk nets their routing rule. The tree builder is then run on the tap, leaf
and gated nets alone (``clock_tree_synthesis -clk_nets``), so the trunk is not
buffered again. All coordinates are found by query from the placed macros and
pins, so they follow the outline.

2 Outline
=========

The figures below come from the partition's placed abstract at a crossing
FIFO depth of 16 (46.764 x 88.02 um) and the floorplan derivation in the
Secunda-MST design specification, section 6. The partition has since grown
to 49.788 x 93.96 um at depth 24. The trunk script finds every site by query,
so the sites follow the outline, and the tables of sections 2 to 4 are to be
taken again from the current outline before the clock tree is built. Coordinates are in microns from the die's south-west
corner.

====================================  ======================  ====================
Quantity                              Value                   Source
====================================  ======================  ====================
Die bounding box                      460.35 x 266.76         derived
South leg height                      106.65                  derived
West leg width                        100.01                  derived
Partition row (x of u_port0..7)       8.11 + 56.78 k          snapped to M5 tracks
Bus strip                             y 93.44 to 105.57       derived
Spine and core_clk pin                y 99.5                  strip middle
SRAM rows (bottom edges)              y 107.76, 189.77        40 um band between
====================================  ======================  ====================

3 Taps and gate sites
=====================

A port tap lies in the bus strip straight above its partition's core_clk
pin. A pair tap lies at the band end of the 14 um channel between the two
SRAMs of the pair, 3 um from both SRAM clock pins and at the edge of the
logic band that holds the pair's controllers. The packer tap lies in the middle of the packer region. The enable flop
of each gate is fixed on the same row, west of the gate, and drives its enable
pin through one inverter. The table gives the centre of each gate cell.

=========  ======================  ===============  ================  ===============
Gate       Region                  Gate site        Enable flop       Tap buffer
=========  ======================  ===============  ================  ===============
G_PORT0    u_port0 core side       22.17, 94.63     20.22, 94.63      clk_tap_port0
G_PORT1    u_port1 core side       78.92, 94.63     77.03, 94.63      clk_tap_port1
G_PORT2    u_port2 core side       135.68, 94.63    133.73, 94.63     clk_tap_port2
G_PORT3    u_port3 core side       192.43, 94.63    190.54, 94.63     clk_tap_port3
G_PORT4    u_port4 core side       249.24, 94.63    247.29, 94.63     clk_tap_port4
G_PORT5    u_port5 core side       305.99, 94.63    304.05, 94.63     clk_tap_port5
G_PORT6    u_port6 core side       362.75, 94.63    360.86, 94.63     clk_tap_port6
G_PORT7    u_port7 core side       419.50, 94.63    417.56, 94.63     clk_tap_port7
G_RB01     u_rb0, u_rb1 (row 2)    24.81, 186.98    22.87, 186.98     clk_tap_rb01
G_RB23     u_rb2, u_rb3 (row 1)    24.81, 152.95    22.87, 152.95     clk_tap_rb23
G_RB45     u_rb4, u_rb5 (row 2)    75.19, 186.98    73.31, 186.98     clk_tap_rb45
G_RB67     u_rb6, u_rb7 (row 1)    75.19, 152.95    73.31, 152.95     clk_tap_rb67
G_PACK     packer region           50.03, 249.34    48.09, 249.34     clk_tap_pack
=========  ======================  ===============  ================  ===============

4 Trunk buffers
===============

The spine is a one-dimensional H-tree. With the port taps at x0 to x7, the
split sits midway between x3 and x4, the two half nodes midway between x1 and
x2 and between x5 and x6, and the four pair nodes midway between neighbouring
taps. Every port tap is then 3.5 tap pitches of wire (199 um) from the split,
whichever it is. The leg branch takes three small pad buffers in the strip,
chosen so that its taps meet the port taps within 10 ps; the last is a BUFx3
because it drives the 82 um run north. The table lists the buffers and their
centres as placed.

=====================  ========  =================  ======================
Buffer                 Cell      Centre             Drives
=====================  ========  =================  ======================
clk_trunk_root         BUFx12f   2.75, 100.31       east, leg_pad0
clk_trunk_east         BUFx12f   111.94, 99.77      split
clk_trunk_split        BUFx12f   220.91, 99.77      half0, half1
clk_trunk_half0, 1     BUFx12f   107.68, 333.56     pair0 and 1, pair2 and 3
clk_trunk_pair0..3     BUFx12f   50.5, 164.1,       tap and leaf buffers of
                                 278.0, 391.7       two ports each
clk_trunk_leg_pad0, 1  BUFx2     14.82, 26.38       next pad
clk_trunk_leg_pad2     BUFx3     38.29, 99.50       leg
clk_trunk_leg          BUFx12f   50.00, 169.43      pair and packer taps
clk_tap_*              BUFx8     beside the gate    the gate's CLK pin
clk_leaf_*             BUFx8     beside the tap     ungated leaf tree
=====================  ========  =================  ======================

5 Wires
=======

5.1 Layers and rule
-------------------

The spine runs on M6 along the strip and the leg branch on M7 up the leg.
Both get a non-default rule of twice the width and twice the spacing, and the
estimates of the clock tree use the M6 and M7 values for clock wires
(``set_wire_rc -clock -layers {M6 M7}``). The resistance and capacitance per
micron below were read from the asap7 platform of OpenROAD-flow-scripts
(``setRC.tcl``), and the buffer and gate input capacitances from the LVT
Liberty at SS.

=======================  ===============  ===============
Wire                     R (ohm/um)       C (fF/um)
=======================  ===============  ===============
M6                       11.86            0.176
M7                       12.53            0.147
M6 and M7, double width  5.93, 6.27       0.176, 0.147
Platform clock estimate  51.40            0.145
=======================  ===============  ===============

5.2 Wire delay
--------------

Each segment's wire delay is its Elmore delay, r L (c L / 2 + C_in), from
the driver's output to the next cell's input, with the lengths of the placed
trunk. Gate delays come on top and are in section 6. The table gives the
path to the far port tap (G_PORT7) and to the packer tap.

============================  ==========  ===========  ===========  ===========
Segment                       Length      Double       Single       Platform
                              (um)        width (ps)   width (ps)   clock (ps)
============================  ==========  ===========  ===========  ===========
root to east                  109.7       7.8          15.5         57.4
east to split                 109.0       7.7          15.3         56.7
split to half1                112.9       8.2          16.3         60.4
half1 to pair3                58.1        2.5          5.1          19.3
pair3 to tap buffer and gate  37.9        0.8          1.7          6.4
Far port tap, total           430.5       27.0         54.0         200.7
Packer tap, total             204.8       8.2          16.4         65.9
============================  ==========  ===========  ===========  ===========

At the platform's clock estimate the far taps would come about 174 ps later
than on the trunk's own layers, which would put a far leaf near 700 ps.

6 Latency per region
====================

The budget at SS is 250 ps from the pin to a tap, 40 ps through the gate and
230 ps inside a region, 520 ps against the 595 ps limit of the
specification. Tap latencies were estimated on the placed top with the trunk
built by the script and the double-width rule in force, without derate. A
late derate of 5% adds about 11 ps to each.

==========================  ===========  ===========  ===========  ===========
Region                      Tap (ps)     Gate (ps)    Tree (ps)    Total (ps)
==========================  ===========  ===========  ===========  ===========
u_port0..7 (partitions)     215 to 222   18           230          470
rate-buffer pairs           209 to 215   40           230          485
packer                      211 to 218   40           230          488
ungated leaf trees          215 to 222   none         230          452
Budget                      250          40           230          520
==========================  ===========  ===========  ===========  ===========

The gate figure of the port gates was taken with a 1 fF clock pin, as the
partition presents once its own tree is built; the pair and packer gates will
drive a tree root of similar load, and keep the budgeted 40 ps until measured.
The tree column is the budget: the partition's share is its measured insertion
once its tree exists, and the regions at the top are built to it.

7 Enable path
=============

The enable flop is clocked by a leaf, which arrives later than the gate's
own clock at the tap. The leaf-to-tap difference therefore comes straight out
of the period. The table gives the budget of the enable path at SS with the
planned leaf latency of 520 ps and at the 595 ps limit.

==========================================  ===========  ===========
Item (ps)                                   Planned      At limit
==========================================  ===========  ===========
Period                                      941          941
Setup uncertainty                           28.3         28.3
Gate enable setup (ICGx2, Liberty)          46.2         46.2
Enable flop clock to output and inverter    80           80
Leaf-to-tap difference                      270          345
Derate on both clock paths (5% each)        38.5         42.3
Slack                                       478          399
==========================================  ===========  ===========

The clock paths of the flop and its gate share the trunk up to the pair node
(about 190 ps), so the removal of reconvergence pessimism gives back about
19 ps, which the table leaves as margin.

8 Estimates
===========

Every figure here is an estimate from the placed top, with the partition's
placed abstract and the SRAMs' typical view. The estimate of the trunk with
the double-width rule holds in the session that builds it; a session that
reads the saved database prices the trunk at single width, and then the far
port taps come 25 ps later (239 to 247 ps) while the leg taps barely move.
Measured insertion, skew and enable slack per gate follow from the clock tree
run.
