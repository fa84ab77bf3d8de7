.. ===========================================================================
.. 07_top_placed_met.rst
.. Top placed timing met at SS
.. ===========================================================================

=====================================
Run 07: top placed timing met
=====================================

After run 06 the core register reads were split into three registered
stages, the payload calculator's inputs were registered and its symbol sum
split in two halves, and the rate-buffer write queue was made to shift
towards entry 0 so that the SRAM write data leaves a flop. The top then
placed at -56.1 ps, the same in four runs from the same netlist, with all
seven failing endpoints in one stream's fill budget.

::

    u_packer.lookup_valid -> g_stream[4].u_stream.budget[6]   slack -56.1 ps
    (mostly buffering on the lookup_valid net, one AO21 driving 12 loads)

One valid flop served all eight streams and the funnel, across the west leg.
Each stream now has its own copy, which the placer puts beside it.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
core_clk WNS                           -56.1 ps        +19.6 ps
core_clk TNS                           -239.7 ps       0
rx_clk7 WNS (worst rx clock)           n/r             +27.6 ps
ring_clk WNS                           +148.9 ps       +27.6 ps
link_clk WNS                           +562.3 ps       +560.1 ps
Hold, ideal clocks                     +14.6 ps        +14.6 ps
Cells placed (no taps)                 n/r             48,079
SLVT share                             n/r             1.4%
=====================================  ==============  ==============

The worst core_clk endpoints are now a write-queue entry of controller 7
(+19.6 ps), the scan input of port 7 (+27.6 ps) and a rate override
register (+33.0 ps). Timing is with ideal clocks at global placement. The
clock tree, hold repair and routing were not run.
