.. ===========================================================================
.. 04_partition_depth.rst
.. Crossing FIFO depth and partition size
.. ===========================================================================

=====================================
Run 04: crossing FIFO depth 24
=====================================

The partition's size estimate is 22,000 placed cells, and ``CDC_FIFO_DEPTH``
(8 to 24) is the setting that moves it. At 16 the partition placed 14,094
cells, and a synthesis at 24 gave 15,965, so 24 is the setting nearest the
estimate. The outline was derived again at 58% from that synthesis.

=====================================  ==============  ==============
Figure                                 Depth 16        Depth 24
=====================================  ==============  ==============
Cells at synthesis                     13,533          15,965
Registers                              3,276           3,729
Cells placed (no taps)                 14,094          16,667
Die                                    46.764 x 88.02  49.788 x 93.96
Utilization at placement               61.0%           60.0%
core_clk WNS (SS, ideal clocks)        +334.6 ps       +323.7 ps
rx_clk WNS                             +517.1 ps       +398.6 ps
=====================================  ==============  ==============

The equivalence step of the placed netlist then ended without an answer,
because the 24-entry read index has unused codes that only the resets rule
out. The equivalence job now names every reset of the level and holds it
for four cycles.
