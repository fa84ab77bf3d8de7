.. ===========================================================================
.. 09_top_mutants.rst
.. Mutation runs of the top testbench
.. ===========================================================================

=====================================
Run 09: top mutants
=====================================

The first mutation run of the top testbench drew most of its mutants inside
the eight partitions, which the top testbench drives only as a source of
streams, and caught 14 of 30. The partition is mutated and judged at its own
level, so at the top it is now kept as written (``[[mutants.keep]]``), and
the draw falls on the top's own logic. That draw caught 21 of 30 and 13 of 20
in control logic.

The survivors were answered by a new ``rate_buffers`` run (every RB_STATUS
and RATE exactly after reset and restart, each port's interrupt in
IRQ_STATUS and ``irq``, two buffers filled to exactly 256 words with every
later word dropped and counted, and the first MTP of a new table with a
known rate override), a third stream through the packer close and reopen,
and a bound on UNDERFLOWS by the words taken.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Caught, all modules                    21 of 30        26 of 30
Caught, control logic                  13 of 20        14 of 20
Runs, total time in the simulator      8, about 10 s   9, 9.1 s
=====================================  ==============  ==============

::

    PASS  mutants      3 of 3 items passed, 227 s

Ten survivors remain. The gate state machine mutants (three) only shorten or
skip the four-cycle closing and opening steps, which the ring is too slow to
see; a pipeline count mutant only makes the packer wait longer for a FIFO
that the link drains more slowly anyway; the underflow toggle's reset value
is absorbed by the core side's own reset; and the link reset's test-mode
bypass leaves the FIFO handshake holding the link idle. Four in the payload
calculator (window length and MTP count) survive because the testbench's
rate check allows two MTPs of error in the count, and need a sharper test.
