.. ===========================================================================
.. 21_top_mutant_tests.rst
.. Tests for the top's mutation survivors after the release
.. ===========================================================================

=====================================
Run 21: top mutant tests
=====================================

The release run (run 17) left eight survivors in the top's mutation draw,
26 of 30 caught over all modules and 16 of 20 in control logic. Each was
traced to what it changes at the ports, and the top testbench was given two
new runs and a longer ``resets`` run, all written from the interface
specification. The RTL was not changed.

1 New checks
============

The checks added are listed below.

===============  ============================================================  =======  =======
Run              Check                                                         Section  Mutants
===============  ============================================================  =======  =======
region_timing    Ports 0, 1, 4 and 6 enabled and disabled by one LINK_CTRL     8, 9.2   8, 106
                 write, six times at different gaps. Every ``port_status``
                 edge must fall in one core cycle for all four ports.
resets           A 0.4 ns ``link_rst_n`` pulse between two link_clk edges,     2.2      109
                 while an MTP header is on ``dp_data``. The reset must hold
                 over the next two edges, so ``dp_data`` is zero after both.
high_water       Four streams at rate 0, one line each of 126, 133, 140 and    6.3      none
                 147 symbols. Each must stop at exactly 126, 125, 128 and
                 127 symbols, after 0, 2, 3 and 5 data slots.
===============  ============================================================  =======  =======

Mutant 8 lets the count of region 4 run in every state, so OPENING ends on
whatever count the enable meets. Mutant 106 leaves region 1 in RUN or
CLOSED from the cycle after core reset, so it runs one cycle after its
enable rises, without OPENING. Both ports then start ahead of the others
opened by the same write. Mutant 109 is the link synchronizer's test-mode
bypass, which lets a pulse between two edges pass unseen. In a longer reset
the FIFO handshake holds ``dp_data`` at zero anyway, which is why run 09
found no test for it.

Each check was run by hand on a copy of the RTL with one input below
applied, with the RTL's own assertions switched off as the mutation run has
them (the gate check's assertion otherwise ends the gate runs first).

=============  ====================  ========  ==========================================================
Run            Input                 True RTL  Result on the input
=============  ====================  ========  ==========================================================
region_timing  mutant 8              PASS      FAIL, 4 mismatches, ``port_status[4]`` 1 or 2 cycles early
region_timing  mutant 106            PASS      FAIL, 6 mismatches, ``port_status[1]`` 4 cycles early
region_timing  mutant 29             PASS      PASS
resets         mutant 109            PASS      FAIL, 2 mismatches, ``dp_data`` not zero in link reset
high_water     mark at 127 symbols   PASS      FAIL, stream 2 stops at 124
high_water     mark at 129 symbols   PASS      FAIL, stream 1 stops at 129
high_water     mutant 6              PASS      PASS
=============  ====================  ========  ==========================================================

::

    4895.000 ns MISMATCH port_status[1] rose at core cycle 4785, the group's first at 4789
    15009.051 ns MISMATCH dp_data 18134d2623b964ca26 during link reset
    11200.000 ns MISMATCH stream 2: 124 to 124 symbols left after 4 data slots, expected 128

The three runs also passed in the four-state simulator.

2 Sign-off run
==============

``signoff run signoff/secunda_mst.toml --only bench,mutants,coverage -j 4``
passed all three checks.

::

    PASS  bench        25 of 25 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  mutants      3 of 3 items passed, 526 s
    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=====================================  ==============  ==============
Figure                                 Run 17          Run 21
=====================================  ==============  ==============
Caught, all modules                    26 of 30        27 of 30
Caught, control logic                  16 of 20        18 of 20
Lines and branches covered             94.3%, 93.0%    94.3%, 93.0%
Runs, total time in the simulator      10, 12.9 s      12, 15.4 s
=====================================  ==============  ==============

The bench now has twelve runs, the most that the sign-off command takes.

3 Survivors
===========

Five survivors remain.

Mutant 5, the underflow toggle's reset value, keeps the argument of run 09.

Mutant 6 is not on the high-water mark. It is bit 2 of the count of slot
pairs in the packer's pipeline, which the room decision adds to the output
FIFO's level. The count reaches 4 only for the cycle after a pair starts
with the pipeline full, and the stuck bit then makes the FIFO look four
entries fuller, so the next pair waits one cycle if the FIFO holds 9 to 12
entries. That needs the packer at full speed with the FIFO that full, as
when it refills after being emptied. The FIFO neither overflows nor runs
empty. A probe in a scratch copy of the RTL counted the FIFO level in every
packer cycle from 20 to 40 us. The workload run gave the same counts in
both designs (1,042 cycles at 12 entries, 20,210 at 13), and
``port_restart`` differed in 3 of about 12,200 cycles. What remains is a
slot pair counted a cycle later, which no port shows, and all twelve runs
pass on the mutant.

Mutant 29 holds bit 1 of the state of region 10, the rate-buffer pair of
ports 4 and 5, at zero. The pair then runs from the cycle after its enable
rises, without OPENING, and while both ports are off it passes through
CLOSING again and again, with its gate open four cycles in five. Its clock
reaches only the two controllers, which their ports' regions hold in reset,
and the two SRAMs, which are not enabled then. Its running state is read
only in GATE_STATUS bit 10 and in the ERROR answer of RB_STATUS 4 and 5, and
it differs only in the four cycles after the enabling write. A ring access
can follow that write only once the bridge's acknowledge has crossed to
ring_clk and the next frame has crossed back, more than 20 core cycles
later. The sign-off command's bench may not reach inside the design, so the
pair clock cannot be watched directly.

Mutants 91 and 102 change the saturation flag of a window's MTP count,
which needs 2^20 - 1 MTPs in one window. That is at least 63.1 ms at 64
core cycles per MTP, and 82.8 ms at the link's pace of 32 words of 2.469 ns.
The bench simulates 19 to 64 us a second, so one such run would take 16 to
72 minutes, where all runs together are held to 40 s. The limit is a local
parameter of the RTL, and the sign-off command's bench may neither override
parameters nor reach inside the design, so neither a shorter limit nor a
count deposited near it can be used. Mutant 91 would also need an exact line
length. It saturates the count at 0xFFFFE instead of 0xFFFFF, and
floor(1024 S / M) then differs only when S is 1024k - 1 for some k from
513 to 1023 with k - 1 a multiple of three, which is 170 of the sums of 64
rate reports.

4 Notes
=======

The bench's ``port_status`` monitor stopped comparing a port for the rest
of a run once that port's enable had changed, because the change parked its
start time at 1e12 ns and the settle that followed only moved it later. So
``port_status`` was compared only before the first enable of each port.
``set_enables`` now restarts the comparison at the write, and the level is
checked once its 300 ns settle has passed. The sign-off command's bench
check passed all 25 items with that change (``--only bench``); the mutant
figures above are from the run before it, and the release run (run 22)
gives them again.
