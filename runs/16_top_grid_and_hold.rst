.. ===========================================================================
.. 16_top_grid_and_hold.rst
.. Top grid, scan restitch, one routed repair, global overflow
.. ===========================================================================

==================================================
Run 16: top grid, hold repair and global overflow
==================================================

Run 13 left the top with DRC markers at its supply via stacks, 22,815 hold
buffers and 82 tracks of global overflow after the repair at global
routing. This run fixed each at its cause, in layouts built by the flow at
8 threads in scratch folders and judged at global route, by the kit's deck
on the grid alone, and by sign-off runs with ``--only`` or a whole run that
was not recorded. The layout of its last step is the one that the release
run (run 17) rebuilt from a clean checkout.

1 Grid
======

Every supply connection now joins adjacent layers, with straps on M5, M6,
M7, M8 and M9. The kit's deck (the flow platform's KLayout deck) was run on
a GDS of the grid layers alone, streamed from the floorplan DEF.

==================================  =======  ============================
Grid                                M6.W.2   Other rules
==================================  =======  ============================
Run 13, M5 to M8 stacks             1,746    V5.M6.AUX.2, V7.M8.AUX.2
M6 and M7 straps of 0.288 um        0        V5.M6.AUX.2, V7.M8.AUX.2
M6 and M7 straps of 0.544 um        0        V6.M7.AUX.2 on every V6 cut
M6 0.544 um, M7 0.288 um            0        V5.M6.AUX.2, V7.M8.AUX.2
==================================  =======  ============================

The AUX rules of V5 and V7 are among those that stock blocks break, which
sign-off does not judge. V6.M7.AUX.2 is not, and it wants each V6 cut as
wide as the M7 strap above it, which the kit's 0.288 um bar cut is only
under a 0.288 um strap. A whole sign-off of the layout with 0.288 um straps
(not recorded) passed DRC with no judged marker on the 285 windows it drew,
and failed IR drop.

::

    fail drop/VDD: 2.6237 % (at most 2.5), 18.4 mV at u_rb0.u_sram (9.44, 216.504)

Cells beside that SRAM read 15.6 mV, so the SRAM's own connection took
about 3 mV, and each crossing of an M5 and an M6 strap held one or two V5
cuts where a run 13 stack held a column of about twenty. With M6 straps of
0.544 um the grid holds 13,263 V5 cuts instead of 3,918, and sign-off's IR
check (``--only ir``) read 2.419% on VDD and 2.087% on VSS, both at the same
SRAM.

2 Hold repair
=============

Run 14 found most hold buffers on scan links between clock regions, and
the restitch of that run is now in the flow behind the tree, with each
chain running out from its ports and back so that both ends lie near them.
Two more causes were found in the flow's logs.

- The repair at global routing added about 3,000 buffers on paths into the
  packer. On global-route estimates one stage of the packer's tree
  (``clkbuf_2_0_0__11621_``) took 67.5 ps at FF against 30.0 ps on
  placement estimates, while the routed wires put the packer's region early
  again (the second balance step took two or three pads from each port
  region). The
  top now skips the repair at global routing and repairs once on the
  extracted wires.
- The routed repair kept 15 ps of hold margin against 10 ps before it, and
  inserted one buffer on each of about 6,000 scan links that kept 11 ps.
  With the scan steps between regions behind lockup latches, it keeps 10 ps.
  It also ran without the dont-use list, which the stock routing step does
  not load, so every one of its 8,062 buffers was a barred HB cell. The list
  is now loaded.

The figures below come from the flow's logs. The last column is the layout
of the last step of this run.

===================================  ===========  ==================
Figure                               Run 13       This run
===================================  ===========  ==================
Lockup latches                       0            29
Hold buffers behind the tree         8,372        1,649
Hold buffers at global routing       6,381        none (no repair)
Hold buffers on extracted wires      8,062        964
Hold buffers in the routed top       22,815       2,613
Routed setup and hold, flow's        n/r          +41.5 ps, +12.3 ps
extraction, after the repair
===================================  ===========  ==================

The script of run 14 (``flow/secunda_mst/hold_classes.tcl``) classified the
hold buffers of the routed top of this step, read from its ``6_final.odb``
with 4 threads. The classes are listed below against the routed top of
run 13, buffers and the endpoints that they serve.

=================================  ==============  ==============
Class                              Run 13          This run
=================================  ==============  ==============
Scan link between regions          9,410 / 1,699   none
Scan link within a region          7,079 / 6,822   148 / 145
Scan link from a top port          20 / 4          23 / 5
Functional between regions         1,825 / 624     1,704 / 892
Functional within a region         3,710 / 1,609   285 / 161
Functional from partition outputs  209 / 116       101 / 101
SRAM inputs                        500 / 315       316 / 213
Partition inputs                   27 / 8          20 / 6
Top output ports                   35 / 9          15 / 5
All                                22,815          2,612
=================================  ==============  ==============

The largest class left is functional paths into the packer's region, from
the ungated leaf trees (799 buffers, mostly behind the tree) and from the
rate buffer pairs (815, of which 466 came on extracted wires). Both ends
of such a path share only the trunk, and the 5% derates act on the rest.
It was not cut further in this run.

3 Global overflow
=================

The overflow below is the global router's count of tracks over the
adjusted capacity before detailed routing starts. Every edge that it
counted had free tracks, and every routed step that ran to its end left no
router marker.

============================================================  ========
Step                                                          Overflow
============================================================  ========
Run 13, before and after the repair at global routing         20, 82
New grid, restitch, no repair at global routing               5
M2 and M3 reserve of a tenth, M4 a twentieth, in the strip    129
M2 and M3 reserve of a fifth everywhere                       8
Packer cells held in the west leg                             failed
One site of padding at global placement                       14
M7 straps out of the bus band                                 9
M7 straps also 1.08 um into the strip                         3
M6 straps of 0.544 um                                         2
============================================================  ========

The reserve changes were tried on the database behind the tree alone.
Each moved the overflow to the edges of the changed region or across the
die, and neither stayed. Holding the packer's cells in the west leg
(2,063 of its flops lay along the bus strip, reading the ports' rate marks)
left legalization 36,677 sites short (DPL-0036), with global placement's
timing estimate at -1.9 ns, so the payload calculator stays near the ports.
The padding spread the strip's pins but moved the overflow over the
partitions. The M7 straps in the bus band joined nothing, since the band
has no M6 strap, and closed up to seven vertical tracks at the partitions'
north pins; taking them out, and starting the strip's M7 straps 1.08 um
north of the partitions, cleared those edges.

Two edges remain, one track each: a horizontal edge in the strip beside
the M6 supply strap at x 293.6, and a vertical M3 edge at the inner corner
of the L (98.6, 112.9). They stay open in ``signoff/pending``.

4 Not run
=========

The placement estimates of the packer's tree were not compared with the
extracted wires stage by stage. Apart from the whole sign-off of the
0.288 um grid, the layouts of this run were judged by sign-off only in
parts (``--only``), and the last one is judged in full by run 17.
