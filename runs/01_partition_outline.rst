.. ===========================================================================
.. 01_partition_outline.rst
.. Partition outline from the first synthesis
.. ===========================================================================

=====================================
Run 01: partition outline
=====================================

The partition was first placed on the planned 52 x 100 um outline, with the
full RTL at ``CDC_FIFO_DEPTH`` = 16 (``make place-hdmi_port``). The floorplan
check failed on utilization, because the plan's estimate of 22,000 cells
with 5,000 scan flops was far above the real netlist.

::

    check utilization: FAIL 47.1% (target 58% +- 5)

The first synthesis gave 13,533 cells and 1,982.3 um2, or 2,217.5 um2 with
the scan flops swapped in. At 58% and the planned proportion this is a core of
44.604 x 85.86 um and a die of 46.764 x 88.02 um, which the next run used.

=====================  ==============  ==============
Figure                 52 x 100 um     46.764 x 88.02
=====================  ==============  ==============
Utilization            47.1%           61.0%
core_clk WNS (SS)      +321.4 ps       +334.6 ps
core_clk TNS           0               0
Cells placed           14,094          14,094
=====================  ==============  ==============

Timing is at global placement with ideal clocks, 5% derates and the
specification's uncertainty. Hold, routing and the clock tree were not run.
