.. ===========================================================================
.. 06_top_pair_mark.rst
.. High-water mark per slot pair, and top timing runs
.. ===========================================================================

=====================================
Run 06: high-water mark and top paths
=====================================

The top testbench's ``config_closed`` run failed after run 03 with one data
slot too many below the high-water mark.

::

    MISMATCH stream 2: data in allocated slot 11 of 11 (slot 20), only 9 allowed
    below the high-water mark, at most 125 symbols held

The mark was judged for each slot on a held count that still included the
previous pair's claims, which land in the cycle the pair is counted and the
next. After slot 19 took four symbols (129 to 125) slot 20 was still judged
on 129. The stream now compares the held count with 128, 132 and 136, and
one decision is taken for the whole pair once the earlier claims are known,
as the interface specification now states. All eight top runs pass, and
forcing the old compare fails three of them.

The top was then placed six times while the remaining long paths were cut
(fraction add over two cycles, table entries fetched a slot early, the read
request copied per load in the rate-buffer controllers, registered packer
and core register resets). The worst path moves between runs, because most
of each path is wire.

====  ===========================================  ========  ==========  =======
Run   Changes in place                             WNS (ps)  TNS (ps)    Failing
====  ===========================================  ========  ==========  =======
1     pair mark only                               -354.3    -3,758      56
2     split add, level copy, pair lookup           -138.5    -479.9      7
3     packer reset copy, registered stream clear   -163.1    -1,983      42
4     three request copies, budget flag            -151.3    -1,728      45
5     local rate register                          -234.9    -4,150      34
6     budget flag from cases                       -233.8    -1,443      23
====  ===========================================  ========  ==========  =======

The last run's worst paths are the core register read muxes
(``u_core_regs.read_override[6]``, -233.8 ps), the rate-buffer write data
from the queue head to the SRAM (-56.5 ps) and a partition scan input
(-45.4 ps). The clock tree, hold and routing were not run.
