.. ===========================================================================
.. 10_partition_routed.rst
.. Partition routed and signed off
.. ===========================================================================

=====================================
Run 10: partition to GDS and sign-off
=====================================

The partition was taken from placement through the clock tree, repair at SS
and FF with the constraints read again behind the tree, routing and the GDS
merge, in about three minutes on eight threads. The tree builder was bounded
to 40 ps of skew. Behind the tree, hold repair added 1,415 buffers, nearly
all on the scan paths between neighbouring flops, which the flow times with
the scan enable free. Routing ended with no violation after six passes.

The first whole sign-off run failed only where pending rows named checks
that now pass, and at two real items.

::

    OPEN  rtl        fail sync/core_rst_n: the design's JSON says "sync": true,
                     but core_rst_n resets registers only asynchronously
    OPEN  crossings  fail unlisted/func: 3940 crossings with no [[crossing]] entry

core_rst_n reaches only the clear of the partition's core reset
synchronizer, so the design file now marks it as an asynchronous reset. The
crossings were listed by scheme: two-flop synchronizers, the two reset
synchronizers, the FIFO words and the ring bridge's held request and answer
as qualified data, and the assertion of rx_rst_n into the rx_clk registers
behind its synchronizer as an entry taken on its reason. The second run,
with --record, failed only at crossings, on a ring_rst_n name in that last
entry which matched nothing. The name was removed.

=====================================  ==============  ==============
Figure (sign-off, second run)          Value           Limit
=====================================  ==============  ==============
Setup slack, worst mode and corner     +301.1 ps       0
Hold slack (FF, both modes)            +12.4 ps        0
core_clk insertion, skew (SS)          76.1 ps, 9.4    none at this level
rx_clk insertion (SS)                  167.0 ps        350 ps from the top pin
Static IR drop                         0.21%           0.5%
Router violations, DRC markers         0, 0            0
Lines, branches covered                100%, 100%      90%
Mutants killed, all and control        96.7%, 90.0%    none
Placed cells, utilization              18,224, 63.2%   44,000 cells
Power (workload)                       2.85 mW         none
=====================================  ==============  ==============

Both runs were made from commit 1dc568c's flow with the partition built on
eight threads, and a rebuild gave byte-equal DEF, netlist and GDS.
