.. ===========================================================================
.. 11_top_clock_regions.rst
.. Top clock tree balanced region by region
.. ===========================================================================

======================================
Run 11: top clock tree and its regions
======================================

The trunk was built as planned and the tree builder was given the 13 gated
nets, the 13 leaf nets and the other clocks. It grows each listed net's
tree on its own, so the regions ended far apart.

::

    [INFO CTS-0901]  Latency 324.4 - 344.8 ps ... (packer, 6,187 sinks, below its gate)
    [INFO CTS-0901]  Latency 24.3 - 24.3 ps ...   (each port gate, one partition pin)
    [WARNING CTS-0928] By the timer the registers of core_clk lie 406.4 ps apart
    [INFO RSZ-0032] Inserted 9924 hold buffers.   (hold still -294 ps at FF)

The sinks ran from 110 to 634 ps at SS, over the 595 ps limit, and hold
repair behind the tree could not close. The packer's tree alone took 370 ps
in LVT over the west leg. With SLVT trunk and tree buffers it takes 290 ps.
A balance step then pads each region's root (the gate's clock pin, or the
leaf buffer's input) with buffers until the region's latest sink, the
partition's own insertion from its view included, is within 8 ps of the
latest region. LVT pads first left the padded regions 50 ps early at FF,
because they speed up by 2.2 times from SS to FF where the SLVT trees speed
up by 1.4. The pads are now SLVT too.

=====================================  ==============  ==============
Figure (placement estimate, SS)        Before          After
=====================================  ==============  ==============
Earliest and latest region end         110, 634 ps     521, 535 ps
Packer tree below its gate             345 to 370 ps   291 to 310 ps
Pads at the 26 roots                   none            378
Hold buffers behind the tree           9,924           6,877
Worst hold after repair (FF)           -294 ps         +10.0 ps
Setup after repair                     +29.6 ps        +75.4 ps
=====================================  ==============  ==============

Hold repair still adds about 7,000 buffers. Most of them sit on paths
between regions and on scan links that cross regions, where the 5% derates
act on about 300 ps of clock path that the two ends do not share. That
costs area in the leg, which has room, and no limit of the specification.
