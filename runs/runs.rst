.. ===========================================================================
.. runs.rst
.. Table of flow runs
.. ===========================================================================

==============
Run table
==============

Every run of the flow that decided something is listed below, with a record
of its own in this folder. Timing is at the SS corner in ``func`` with the
specification's uncertainty and 5% derates. Before the clock tree it is
taken with ideal clocks, so hold is only an estimate, and routing figures
are not available yet (marked n/r).

=====  ===========  ===================================  =========  ===========  ===========  ==========  ========  ===  ==================
Run    Level        Change                               Stage      WNS (ps)     TNS (ps)     Hold (ps)   Overflow  DRC  Area
=====  ===========  ===================================  =========  ===========  ===========  ==========  ========  ===  ==================
01     hdmi_port    planned 52 x 100 um outline          placement  +321.4       0            n/r         n/r       n/r  47.1% utilization
01     hdmi_port    derived 46.764 x 88.02 um outline    placement  +334.6       0            +6.0        n/r       n/r  61.0%, 14,094 cells
02     secunda_mst  first placement                      placement  -364.5       -6,540       n/r         n/r       n/r  45,210 cells
03     secunda_mst  baseline placed again                placement  -205.0       -5,581.8     n/r         n/r       n/r  n/r
03     secunda_mst  fill budget, registered reads        placement  -104.7       -439.9       +34.3       n/r       n/r  44,247 cells
04     hdmi_port    CDC_FIFO_DEPTH 24, outline again     placement  +323.7       0            n/r         n/r       n/r  60.0%, 16,667 cells
06     secunda_mst  pair mark, six runs of path cuts     placement  -138.5 to    -479.9 to    n/r         n/r       n/r  n/r
                                                                    -354.3       -4,150
07     secunda_mst  registered reads, queue shift        placement  -56.1        -239.7       +14.6       n/r       n/r  n/r
07     secunda_mst  valid flop per stream                placement  +19.6        0            +14.6       n/r       n/r  48,079 cells
08     hdmi_port    FIFO read mux defined, final RTL     placement  +344.2       0            +3.6        n/r       n/r  60.0%, 16,559 cells
10     hdmi_port    tree, repair behind it, routing      sign-off   +301.1       0            +12.4       0         0    63.2%, 18,224 cells
11     secunda_mst  trunk, tree builder alone            tree       +29.6        0            -294.0      n/r       n/r  n/r
11     secunda_mst  SLVT trees, regions padded           tree       +75.4        0            +10.0       n/r       n/r  n/r
12     secunda_mst  first route                          route      n/r          n/r          n/r         1,175     6    n/r
12     secunda_mst  strip without vias, pins inset       route      met          0            -23.7       97        0    n/r
12     secunda_mst  strip vias back, north pin gaps      route      +21.6        0            +3.5        177       0    n/r
13     secunda_mst  IR fixes, region balance on wires    sign-off   +30.4        0            +11.3       82        791  38.6%, 69,357 cells
14     secunda_mst  hold buffers by class, restitch      tree       +67.1        0            +10.1       n/r       n/r  1,623 hold buffers
16     secunda_mst  M5 to M9 grid, 0.288 um M6           sign-off   +85.7        0            +7.8        5         0    IR 2.62%
16     secunda_mst  M7 out of the band, 0.544 um M6      route      +41.5        0            +12.3       2         0    2,612 hold buffers
17     hdmi_port    release, clean make signoff          sign-off   +305.2       0            +13.6       0         0    63.5%, 18,617 cells
17     secunda_mst  release, clean make signoff          sign-off   +23.9        0            +7.0        2         0    37.5%, 48,837 cells
18     secunda_mst  latches at their opening edge        route      +34.5        0            +10.4       6         0    2,525 hold buffers
22     hdmi_port    release 1.1, clean make signoff      sign-off   +305.2       0            +13.6       0         0    63.5%, 18,617 cells
22     secunda_mst  release 1.1, latches by drivers      sign-off   +52.8        0            +9.1        7         0    37.5%, 48,706 cells
23     eco1         first build, resets taken directly   route      -60.1        n/r          +12.4       n/r       n/r  48,995 cells
23     eco1         taps, held nets, BUFx4 taps          sign-off   +44.4        0            +8.1        n/r       0    37.5%, 49,011 cells
24     hdmi_port    release 1.2, clean make signoff      sign-off   +305.2       0            +13.6       0         0    63.5%, 18,617 cells
24     secunda_mst  release 1.2, revision 1              sign-off   +52.8        0            +9.1        7         0    37.5%, 48,706 cells
24     eco1         release 1.2, revision 2              sign-off   +44.4        0            +8.1        n/r       0    37.5%, 49,011 cells
25     hdmi_port    spare cells in                       sign-off   +297.0       0            +13.5       0         0    64.1%, 18,831 cells
25     secunda_mst  spare cells in, first build          route      +26.6        n/r          -28.4       6         n/r  49,833 cells
25     secunda_mst  strip columns over the M5 straps     route      +56.0        n/r          -26.6       5         n/r  48,103 cells
25     secunda_mst  release 1.3, revision 1              sign-off   +47.7        0            +6.7        5         0    37.4%, 48,087 cells
25     eco1         release 1.3, repeaters on far taps   sign-off   +47.6        0            +3.1        n/r       0    37.5%, 48,395 cells
26     eco2         metal only, 20 spares, M1 to M3      sign-off   +47.6        0            +3.1        n/r       0    37.5%, 48,395 cells
27     hdmi_port    release 1.4                          sign-off   +297.0       0            +13.5       0         0    64.1%, 18,831 cells
27     secunda_mst  release 1.4, revision 1              sign-off   +47.7        0            +6.7        5         0    37.4%, 48,087 cells
27     eco1         release 1.4, revision 2              sign-off   +47.6        0            +3.1        n/r       0    37.5%, 48,395 cells
27     eco2         release 1.4, revision 3              sign-off   +47.6        0            +3.1        n/r       0    37.5%, 48,395 cells
28     hdmi_port    release 1.5, four mends              sign-off   +291.4       0            +12.3       0         0    64.2%, 18,784 cells
28     secunda_mst  release 1.5, first layout            sign-off   +30.0        0            +7.4        7         0    37.5%, 48,471 cells
28     secunda_mst  ring_clk hold repair, 30 ps more     sign-off   +30.0        0            +7.4        7         0    37.5%, 48,821 cells
=====  ===========  ===================================  =========  ===========  ===========  ==========  ========  ===  ==================

The rows of run 23 are ECO 1 on release 1.1's routed top (level
``secunda_mst_eco1``). Its first row is the flow's own timing after the
script's first build, and its overflow is left out, since the ECO routes
only its changed nets over the base's global route. The rows of run 24 are
the sign-off figures of release 1.2's clean run, whose layouts are bit for
bit those of runs 22 and 23. The route rows of run 25 are the flow's own
figures before the repair after routing, and its sign-off rows those of
release 1.3's release run. The row of run 26 is ECO 2 on revision 2's
routed top of release 1.3 (level ``secunda_mst_eco2``), from its sign-off
run in the working tree. The rows of run 27 are the sign-off figures of
release 1.4's clean run, whose layouts are bit for bit those of runs 25 and
26. The rows of run 28 are release 1.5's sign-off runs in the working
tree; the second top row is the layout with the hold repair that flat
timing needed, which release 1.5 keeps. Runs 05, 09 and 21 are mutation runs of the testbenches and have no layout
figures, run 15 compares the partition's timing view with flat timing
on the layout of run 13, run 19 counts the registers without a clock in
flat timing of the run 17 layout, and run 20 reads the hand-off views
back. The row of run 18 is from flat run flat-e6f91040 on the flow's own
parasitics. From run 10 on, a row at the sign-off stage gives the sign-off
command's figures, and a row at the route stage the flow's own figures or
those of flat timing where that was run: the second row of run 12 is from
the top's first sign-off run, the third from flat run flat-70803e37. Hold
there is the worst over SS and FF, and overflow is the global route's after
its repairs; from run 16 on the top has no repair at global routing, so
overflow is that of its only global route. Run 07 was placed from the working tree that became commit
0826a7d, and run 08 from a clean checkout of commit 83423ba. Hold is with ideal clocks
where it was reported.
