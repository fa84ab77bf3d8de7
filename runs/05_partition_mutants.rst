.. ===========================================================================
.. 05_partition_mutants.rst
.. First mutation run of the partition testbench
.. ===========================================================================

=====================================
Run 05: partition mutants
=====================================

The first mutation run of the partition testbench (``signoff run
signoff/hdmi_port.toml --only lock,design,bench,mutants``) caught 25 of the
30 mutants drawn over all modules, one short of the bar, and 17 of 20 in
control logic.

::

    FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Each survivor was given a sharper test from the interface specification:
lock after exactly four hit cycles at every offset of every channel, deskew
seen through the measured line length, single-bit errors at every bit of
the header and every subpacket, the crossing FIFO emptied by an rx reset,
and a run in test mode for the reset bypass.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Caught, all modules                    25 of 30        29 of 30
Caught, control logic                  17 of 20        18 of 20
Runs, total time in the simulator      11, 2.4 s       12, 2.8 s
=====================================  ==============  ==============

Three survivors have no check that the specification supports. A deskew
delay reset value is overwritten before any recognised period; an inverted
bit of a lock hit counter still reaches its terminal count on the fourth
hit (equivalent); and a heartbeat counter reset value shifts the clock
monitor by two rx_clk cycles, within the resolution that the 256-cycle rule
leaves.
