.. ===========================================================================
.. 19_flat_unclocked.rst
.. Registers without a clock in flat timing
.. ===========================================================================

=================================================
Run 19: registers without a clock in flat timing
=================================================

The flat timing check reads secunda_mst with its eight hdmi_port copies,
both netlists and their sign-off parasitics, and times each mode at SS and
FF in one OpenSTA session. In shift, the constraints hold test_mode and
scan_en at 1, and test_mode drives the SE pin of the 13 regional clock gates
(ICGx2_ASAP7_75t_L). The check now counts the registers that receive no
clock in each session and fails on any. On the release 1.0 layout it found
12,254 in each shift session, which are all the flops, latches and SRAMs
behind the 13 gates. The shift figures of the release run (flat-caf30527)
therefore left them untimed. With the gates' SE held at 0 in the shift
sessions of the check, every register is timed, and the worst shift setup
slack at SS falls from +2418.1 ps to +723.6 ps.

Every session below ran on the layout of run 17, read from its build
folder, with four sessions at a time on one thread each.

1 Count
=======

Each session walks the clock pins of all registers, latches and macros
(``all_registers -clock_pins``). For each pin it collects the clock edges
from which its setup, hold, recovery and removal checks and its
clock-to-output arc are taken, and counts the pin when any of these edges
has no clock arrival. The session writes the count and the first five pins
to its summary, and every counted pin to ``unclocked.tsv`` with its cell,
its kind and the missing edge. ``tests/flat/flat_timing.py`` prints the
count in a column of ``flat_timing.txt`` and fails on a count above zero.
It also fails on a summary without a count or with a count that is not a
number, and on a session that exits with an error after a complete summary.
Both failures were seen once with a stand-in for sta that wrote such a
summary.

OpenSTA's ``check_setup -no_clock`` was tried first on a test netlist of
one gate with a flop, two latches and an SRAM behind it, and was not used.
It reported no pin with SE held at 1, where the four pins see only the
falling edge. It also reported none with a clock pin held at 0 by case
analysis, and none with the clock stopped by ``set_sense
-stop_propagation``. It found the four pins only when the buffer behind
the gate was disabled with ``set_disable_timing``. The count above found
the right pins in all four cases.

The session script is now hashed into the run name together with the
inputs, so the runs before and after the fix carry names of their own.
Before this run, flat-caf30527 named every run on these inputs, whatever
the script.

2 Release layout before the fix
===============================

Run flat-82c466c3 added the count to the check and changed nothing else.
Its setup and hold figures are those of flat-caf30527 in every session.
The counts are listed below.

=======  ======  ==============  =============  ==========
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)  Unclocked
=======  ======  ==============  =============  ==========
func     SS      +23.9           +28.0          0
func     FF      +174.0          +7.0           0
shift    SS      +2418.1         +31.5          12,254
shift    FF      +2665.2         +8.5           12,254
=======  ======  ==============  =============  ==========

::

    flat-timing: shift SS: 12254 registers without a clock, first g_rate[0].u_rate_sync.line$_DFF_P_/CLK ...
    flat-timing: shift FF: 12254 registers without a clock, first g_rate[0].u_rate_sync.line$_DFF_P_/CLK ...
    flat-timing: FAIL (2 problems, run flat-82c466c3)

Every counted pin misses the rising edge alone, and the list is the same at
both corners. The 12,254 pins are exactly the sinks behind a regional gate
in the func SS sink table of flat-caf30527. The table below gives them by
gate.

========================================  ======  =======  =====
Gate                                      Flops   Latches  SRAMs
========================================  ======  =======  =====
u_gate_pack                               6,187   3        0
u_gate_rb01, rb23, rb45 and rb67, each    746     2        2
u_gate_port0 to port7, each               383     0        0
Total                                     12,235  11       8
========================================  ======  =======  =====

The latches are scan lockup latches, which are open while the clock is low
and close at the rising edge, so their setup and hold checks were not made
either.

3 Cause
=======

The Liberty view of ICGx2_ASAP7_75t_L has three timing groups from CLK to
GCLK. One has no condition and holds both the rising and the falling
delay, and two hold falling delays alone, under the conditions
``ENA + !ENA*SE`` and ``!ENA*!SE``. When SE is held at 1, the first
condition is true. OpenSTA then disables the group without a condition,
reports it as disabled by the constant on SE, and passes only the falling
edge. In func, SE is 0 and ENA comes from the gate's enable flop, so no
condition is known to be true and both edges pass.

Sign-off reads copies of the sequential Liberty without the gates'
conditions (run 15, section 2) and is not affected. This was not checked
again here.

4 Fix
=====

In the shift sessions of the check, ``tests/flat/flat_session.tcl`` holds
SE at 0 on the SE pin of every gate found in the netlist, before the mode's
SDC is read. The gates then have the timing arcs of func mode and pass both
edges with the Liberty's delays. In the silicon, SE at 1 keeps the gates
open in shift, so both edges pass there as well. Because SE is held before
the SDC is read, the gated registers also count in the mean clock arrival
from which the port budgets are set, as they do in func.
The change lies in ``tests/flat/`` alone, and the constraints and the flow
are unchanged. Each shift session log shows OpenSTA's warning 1521 once per
gate, which notes the conflict with the value propagated from test_mode.

Holding SE at 0 has two side effects, and both are pessimistic. The gates'
enable setup and hold checks, which the Liberty conditions on ``!SE``, are
timed in shift as in func. A falling edge at GCLK takes the worse of the two
conditional falling arcs.

A ``-combinational`` generated clock at each gate's output, with core_clk as
its master, was tried and rejected. On the test netlist it started at 0 ps
at GCLK with its source at the gate's CLK pin, with its source at the clock
port, and as ``-divide_by 1``, where func mode has the rising edge there at
240 ps. OpenSTA looks for a generated clock's insertion along the same
disabled arc. Run flat-dce3c60e timed the release layout in shift with one
such clock per gate, read as an extra SDC by the script of flat-82c466c3.
Every register was clocked, but hold failed at both corners. Its worst path
is launched from u_rbc3.dropped[1] with 124.5 ps of clock insertion, where
func SS has 464.5 ps (early, flat-013b29e4). The constraints that name
core_clk, such as the crossings' false paths for hold, also no longer reach
the registers on the generated clocks. The two shift fixes compare as
follows.

==============================  =================  =================  ================
Run                             Shift SS, setup /  Shift FF, setup /  Failing hold
                                hold WNS (ps)      hold WNS (ps)      ends, SS / FF
==============================  =================  =================  ================
flat-dce3c60e, generated clock  +2418.1 / -303.5   +2665.2 / -187.9   1,018 / 2,352
flat-013b29e4, SE held at 0     +723.6 / +28.0     +950.9 / +7.0      0 / 0
==============================  =================  =================  ================

5 Release layout after the fix
==============================

Run flat-013b29e4 timed all four sessions with every register clocked, and
the check passed. The shift figures before and after the fix are listed
below. The func figures did not change.

==========================  ===============  ===============
Figure                      flat-82c466c3    flat-013b29e4
==========================  ===============  ===============
Shift SS, setup WNS         +2418.1 ps       +723.6 ps
Shift SS, hold WNS          +31.5 ps         +28.0 ps
Shift FF, setup WNS         +2665.2 ps       +950.9 ps
Shift FF, hold WNS          +8.5 ps          +7.0 ps
Unclocked, shift SS and FF  12,254 each      0
Unclocked, func SS and FF   0                0
==========================  ===============  ===============

::

    shift  SS  setup 723.6 u_port1/u_rx.u_timing.rate_symbols[5]$_SDFFE_PP0P_/QN g_rate[1].u_rate_sync.line_symbols[5]$_DFFE_PP_/D
    shift  FF  hold  7.0 u_core_regs.shadow_table[140]$_DFFE_PP_/QN u_packer.u_slot_alloc.active_table[136]$_DFFE_PP_/D
    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-013b29e4)

The worst shift setup path is now the rate report into the synchronizer of
g_rate[1] under the 1291 ps bound, the kind of path that run 15 names as
sign-off's worst in shift. The worst shift hold paths are now those of
func, into the packer and the core registers, which shift left untimed
before.

6 Spoiled case
==============

``tests/cases/flat_clock_pins_tied.sdc`` holds the clock pins of the three
credit flops of u_write low. ``make test-flat`` runs it through
``flat_timing.py`` on the partition alone (func, SS) and requires the
failure on the count. On a build folder linked to the release layout the
target passed, and the case failed as it should in run flat-a28273a1.

::

    test-flat: flat-timing: func SS: 3 registers without a clock, first u_write.credits[0]$_DFF_P_/CLK ...

The shift sessions of flat-82c466c3 are the failing case at the top. They
are not part of test-flat, since a session of the top takes about
15 minutes.

7 Partition run for CI
======================

Run flat-4144f453 timed the partition alone from the flow's own netlist and
parasitics (``--level hdmi_port --from-flow``) in both modes at both
corners. With four sessions at once it took 62 s of wall time and at most
0.45 GB in one process. All four sessions passed, with no register
unclocked. The flow's ``final.spef`` serves both corners there. The
partition holds no clock gate, because its core_clk is gated at the top, so
at this level the count guards only against a clock pin held or stopped
inside the partition and cannot see the fault of section 3. CI runs it as
``make flat-hdmi_port``, and a clean CI run of commit e322d1b passed it in
66 s (flat-4144f453 again).

8 Not run
=========

Only the release 1.0 layout was timed, at SS and FF. TT was not timed, and
no sign-off run was made. The count checks that each edge in use reaches a
clock pin, not that every check of the register is made against it, so a
check disabled by other means is not counted. The enable checks that the
fix adds in shift were not reported on their own.

The four sessions of flat-82c466c3 ended with exit code 1 after they had
written complete summaries. The session script was changed while they ran,
and sta read the changed file beyond the main block once that block had
finished. The script's digest in their record is that of the version that
they ran, which is the present script without the section of the fix.
``flat_timing.py`` did not look at a session's exit code then, and now
fails on it.
