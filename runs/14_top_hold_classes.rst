.. ===========================================================================
.. 14_top_hold_classes.rst
.. Hold buffers of the top by path class, and a scan restitch
.. ===========================================================================

==============================================
Run 14: hold buffers of the top by path class
==============================================

The routed top of run 13 holds 22,815 hold buffers among its 69,357 cells.
The repair behind the clock tree inserted 8,372 of them, the repair at
global routing 6,381 and the repair on extracted wires 8,062. Most of them
sit on scan links, first between clock regions and at the end within them.
A restitch of the top's own chains by region, with lockup latches, took the
first repair from 8,433 to 1,623 buffers in a copy of the database.

1 Method
========

``flow/secunda_mst/hold_classes.tcl`` reads one stage database as the
stock flow loads a stage, with both corners, the stage's own constraints
(scan enable free) and placement estimates, and lists every instance named
``hold*``. It was run on ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``
and ``6_final.odb`` of the last routed top, and on the partition's
``6_final.odb`` for its chains, with 4 threads.

::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/secunda_mst/config.mk \
      WORK_HOME=SCRATCH NUM_CORES=4 run RUN_SCRIPT=flow/secunda_mst/hold_classes.tcl \
      HOLD_CLASSES_ODB=STAGE.odb HOLD_CLASSES_REPORT=STAGE.txt \
      HOLD_CLASSES_LIST=STAGE.tsv HOLD_CLASSES_PREVIOUS=PREVIOUS_STAGE.tsv

The layout tool is set as in ``tools/flow.mk``. Each hold buffer is followed
forward through hold buffers to the pins that it serves. A pin of plain
logic is replaced by the endpoint of the worst min-delay path through it. A
scan link (an SI pin) starts where its net leads back to through buffers,
and a functional endpoint at the startpoint of its worst min-delay path.
A flop's region is the regional gate found up its clock net, "ungated"
where a trunk leaf buffer (``clk_leaf_*``) comes first, or the clock port
of the other clocks. Its leaf is the clock buffer that drives its CLK pin.
A buffer whose pins fall into several classes is counted under the class of
the worst path through it (532 of them after the tree). Each database is
classified on its own, so a buffer can change class from one stage to the
next. An endpoint is counted under its own class, whichever class the
buffers that serve it fall into. A buffer is new at a stage when the
previous stage's listing does not name it. ``6_final.odb`` holds the same 22,815 buffers as ``5_route.odb``.

2 Classes
=========

The table below gives the buffers and the endpoints that they serve in each
database. Rows that stayed empty in all three are left out: scan links
between clocks, crossings into synchronizer first stages (the crossings are
false paths for hold), gate enables and flop resets.

=================================  ===============  ===============  ===============
Class                              After the tree   Global route     Routed
                                   buffers / ends   buffers / ends   buffers / ends
=================================  ===============  ===============  ===============
Scan link between regions          6,120 / 1,650    8,469 / 1,676    9,410 / 1,699
Scan link within a region          621 / 574        823 / 720        7,079 / 6,822
Scan link from a top port          16 / 3           19 / 4           20 / 4
Functional between regions         1,061 / 496      1,234 / 352      1,825 / 624
Functional within a region         181 / 240        3,787 / 1,605    3,710 / 1,609
Functional from partition outputs  55 / 32          7 / 3            209 / 116
SRAM inputs                        309 / 234        349 / 263        500 / 315
Partition inputs                   9 / 2            30 / 9           27 / 8
Top output ports                   0 / 0            35 / 9           35 / 9
All                                8,372            14,753           22,815
=================================  ===============  ===============  ===============

The buffers that each stage added are classified as follows.

=================================  ==============  ==============  ==============
Class                              After the tree  Global route    Routed
=================================  ==============  ==============  ==============
Scan link between regions          6,120           2,440           962
Scan link within a region          621             206             6,259
Scan link from a top port          16              3               1
Functional between regions         1,061           504             412
Functional within a region         181             3,133           256
Functional from partition outputs  55              7               21
SRAM inputs                        309             32              151
Partition inputs                   9               21              0
Top output ports                   0               35              0
All                                8,372           6,381           8,062
=================================  ==============  ==============  ==============

The largest region pairs after the tree are listed below. ``pack`` is the
packer's gate, ``rb01`` to ``rb67`` are the gates of the four SRAM pairs,
and ``ungated`` holds the flops under the 13 trunk leaf buffers.

============================  =======  =====
Pair (launch to capture)      Buffers  Ends
============================  =======  =====
scan, pack to ungated         1,400    306
scan, ungated to pack         1,363    322
functional, ungated to pack   634      235
scan, rb01 to pack            544      120
scan, rb45 to pack            375      99
scan, pack to rb01            313      119
scan, pack to rb67            268      77
scan, pack to rb45            263      100
scan, rb67 to pack            213      78
functional, rb01 to pack      180      109
============================  =======  =====

The SRAM buffers serve the write data (265), address (34) and write enable
(10) pins after the tree. Within a region after the tree, every scan buffer
sits between flops of different leaf buffers.

3 Scan chains
=============

The top's 38 chains are listed below. Chains 0 to 31 pass straight from
their ports to a partition and back, so the top adds no flop to them.
Their lengths are those of the partition's own chains, which stay within
one clock each. The top's own chains 32 to 37 are stitched in strips from
west to east.

=========  ======================  ======  =========  ========  ===============================
Chains     Path                    Flops   Clock      Changes   Flops by region
=========  ======================  ======  =========  ========  ===============================
4N         u_portN chain 0         1,579   rx_clkN    0         the partition's rx_clk tree
4N+1       u_portN chain 1         1,578   rx_clkN    0         the partition's rx_clk tree
4N+2       u_portN chain 2         373     core_clk   0         below u_gate_portN
4N+3       u_portN chain 3         175     ring_clk   0         the partition's ring_clk tree
32         top                     2,509   core_clk   287       pack 1,380, rb23 683,
                                                                rb01 408, ungated 38
33         top                     2,509   core_clk   456       pack 1,774, rb67 184,
                                                                rb45 182, rb01 153,
                                                                ungated 153, rb23 63
34         top                     2,509   core_clk   764       pack 1,552, ungated 682,
                                                                rb01 185, rb45 46, rb67 44
35         top                     2,506   core_clk   202       pack 1,466, rb45 518,
                                                                rb67 518, ungated 4
36         top                     97      link_clk   0         link_clk 97
37         top                     183     ring_clk   0         ring_clk 183
=========  ======================  ======  =========  ========  ===============================

The count of changes is the number of links between flops of different
regions. No chain passes from one clock to another. Chains 32 to 35 change
region 1,709 times in all, and the first repair buffered 1,650 of these
links.

4 Causes
========

The strips of the top's core_clk chains cut across the packer's region,
the four SRAM pair regions and the ungated flops, so each chain changes
region every few flops. Two regions share no clock buffer below the trunk
taps, so a link between them gets no reconvergence credit for either tree,
where a link within one leaf gets about 40 ps (below). After the tree
81% of the buffers (6,757 of 8,372) are on scan links, 6,120 of them
between regions.

Global routing added 3,133 buffers on functional paths within a region,
most of them between flops of one leaf in the packer and in ``rb67``. This
class was not examined further.

On extracted wires the routed repair added 6,259 buffers on scan links
within a region, one per link, 3,477 of them between flops of one leaf.
Its margin is 15 ps, where the repairs before it keep 10 ps. In the routed
path below (``6_final.odb`` with its SPEF, FF) the link keeps 11.1 ps
without its 12.4 ps buffer, above the earlier margin and below the routed
one.

::

   0.1  302.5 ^ u_packer.g_stream[6].u_stream.fraction_sum[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  28.1  330.6 v u_packer.g_stream[6].u_stream.fraction_sum[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  12.4  343.0 v hold33401/Y (HB1xp67_ASAP7_75t_L)
   0.0  343.1 v u_packer.g_stream[6].u_stream.fraction[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   0.8  345.6 ^ u_packer.g_stream[6].u_stream.fraction[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  10.0  355.6   clock uncertainty
 -42.4  313.2   clock reconvergence pessimism
   6.3  319.6   library hold time
        23.5    slack (MET)

All 8,062 buffers of the routed repair are HB1xp67 to HB4xp67 cells, which
the flow's dont-use list bars (``*xp*_ASAP7*``). The detailed routing step
that runs this repair sets no dont-use list.

5 Restitch prototype
====================

``flow/scan_restitch.tcl`` stitches the top's own chains again after the
clock tree. It takes every scan flop of chains 32 to 37 off its chain,
removes the buffers that fed only the old links, and groups the flops by
their region root: a regional gate, a trunk leaf buffer (each ungated leaf
tree is a root of its own) or the clock port. The roots of a clock are
visited on a short round trip from its scan ports. The flops of a root
follow its tree, so that the flops of one leaf buffer stay together, and
the clock's flops are then cut into chains of equal length. A DLLx1 latch
on the launching flop's clock pin is placed at every change of root, and
the new nets are buffered for slew and length with ``repair_design``.

The flow keeps no database between the tree and its repair, so the
prototype took a copy of ``4_cts.odb`` into a scratch folder and removed
the 8,372 hold buffers first. Each database was then repaired with
``repair_timing -hold`` at the 10 ps margin, and once more with the flow's
own command behind the tree (setup margin 0, hold margin 10 ps,
``-repair_tns 100``), with the flow's dont-use list and both corners. The
stock flow's routing steps, the routed repair included, then ran on each
repaired database with 4 threads.

::

    scan restitch: chain 34 on core_clk, 2509 flops, 2 lockup latches
    scan restitch: chain 35 on core_clk, 2506 flops, 13 lockup latches
    scan restitch: scan_lockup_4 after u_rbc7.queue\[184\]$_DFFE_PP_, 142.2 um to u_gate_port5.en_q$_DFF_P_
    [INFO RSZ-0038] Inserted 76 buffers in 42 nets.
    [INFO RSZ-0032] Inserted 1623 hold buffers.

The restitched chains are 32 (ungated 13, pack 2,496), 33 (pack 2,509),
34 (pack 1,167, rb45 746, rb67 596) and 35 (rb67 150, rb23 746, rb01 746,
ungated 864), with 36 and 37 reordered within their clocks. The figures
below compare the two databases.

==================================================  ===============  ===============
Figure (placement estimates unless noted)           Unchanged        Restitched
==================================================  ===============  ===============
Lockup latches                                      0                17
Hold buffers, ``repair_timing -hold``               8,432            1,624
Hold buffers, the flow's command behind the tree    8,433            1,623
Worst hold after it, SS and FF                      +15.9, +10.0 ps  +25.4, +10.1 ps
Worst setup after it, SS and FF                     +42.9, +278.7    +67.1, +255.1
Worst setup after ``repair_timing -hold`` only, SS  +17.8 ps         -228.4 ps
Scan link buffers behind the tree                   6,909            33
Hold buffers added at global routing                9,119            6,601
Hold buffers added on extracted wires               7,824            7,455
Hold buffers in the routed top                      25,376           15,679
Routed repair's own setup and hold (extracted)      +3.4, +15.2 ps   +1.7, +15.2 ps
Router violations at the end                        0                0
==================================================  ===============  ===============

Behind the tree the restitch leaves no buffer on a scan link between
regions, and the 17 latch links need none. The longest latch link runs
179 um. With ``repair_timing -hold`` alone two port links miss setup:
chain 34 now ends in ``rb67``, about 190 um from ``scan_out[34]``
(-228.4 ps), and chain 35 starts there (``scan_in[35]``, -14.2 ps),
because one round trip is cut into four chains. The flow's command, which
repairs setup too, closed both and resized 5,600 cells on the way, where the
unchanged database needed no setup repair. The classes of global routing
and of extracted wires are not touched by the restitch, so the routed top
still holds 6,618 buffers on scan links within a region and 5,429 on
functional paths within a region.

The unchanged database routed in the scratch folder ended at 25,376 hold
buffers, where the flow's own run ended at 22,815. The difference lies at
global routing and was not looked into.

6 Checks
========

A netlist written from the restitched database passed the scan shift
simulation on all 38 chains (39,953 flops), run from a scratch copy of the
scan shift check that passes a latch from D to Q. The check in the
repository stops at a latch and needs that change before the restitch can
join the flow. Equivalence, sign-off and the flow's make targets were not
run on the restitched design in this run. The prototype's figures come
from scratch databases. No file in ``build/secunda_mst`` was written.

The restitch and the check's pass through a latch joined the flow after
this run, with each chain running out from its ports and back, and run 16
records their effect.
