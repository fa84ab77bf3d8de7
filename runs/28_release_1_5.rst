.. ===========================================================================
.. 28_release_1_5.rst
.. Four RTL mends in a new layout, release 1.5
.. ===========================================================================

=============================================================
Run 28: release 1.5, four RTL mends in a new layout
=============================================================

Four defects of release 1.4 were found against the requirements and the
interface specification: a port that reported a lock after resets with
rx_clk stopped, a stream that repeated old symbols when its region closed
during a read, a frame's last one to three symbols that waited in the
packer through vertical blanking, and an rx reset whose asynchronous
assertion reached the crossing FIFO's write enable. They were mended in the
RTL of revision 3, into which the changes of ECO 1 and ECO 2 were folded
first (commit 12e16dd), and both levels were laid out again. The runs
below were made on 15 cores, the layouts on 8 threads.

1 Causes and mends
==================

- **Stale lock.** The lock and heartbeat flops of the rx side have a
  synchronous reset, so with rx_clk stopped they keep their old or
  power-up value through an rx reset, and ring reset marks rx_clk as
  running. The port node now takes the rx reset into ring_clk beside them
  and masks both with it.
- **Old symbols at a close.** In ``mtp_stream.sv`` the queue write was gated
  by ``port_run`` in the cycle in which it fell, while the count, claim and
  pointers followed the registered clear a cycle later, so a claim could
  read an entry that was not written. All now follow the registered clear,
  and no slot is claimed while it is high. The packer region's own close
  has no such split.
- **Frame end held.** A data slot was sent as stuff while fewer than four
  symbols were queued. Symbols that end a line (the newest word ends with
  the closing VB-ID or SF padding) are now sent padded with SF, and the
  next word starts on lane 0. The SF lane mask is registered in the funnel,
  since an SF select in the word select cut that path's slack at
  synthesis from 165 ps to 9.7 ps.
- **Torn FIFO entry.** The synchronized reset, which rises at any point of
  the cycle, entered the push enable of the entries and the write pointer
  through ``write_busy`` and ``wr_full``. The same pattern was found in the
  FIFO's read side (the output FIFO's pop under link reset) and in the
  register bridge's answer and acknowledge. Every such enable now takes
  only registered terms. The ring node's held request and result registers
  keep a reset term in their enables, but are read only behind a flag that
  the reset clears.

2 Tests
=======

Each test fails on the RTL of commit 12e16dd. The lines below are from
those runs.

::

    reset_stopped_clock: status_locked 1 3 ring cycles after ring reset, with the port not locked since its rx reset
    close_during_read:   MISMATCH stream 0: data slot 037 04e 0ae 08f, lane 2 breaks the order, expected 0e3 (line 4, symbol 966)
    frame_end_delay:     MISMATCH stream 0: line 5 ended at the input at 12045.6 ns, and 2099 ns later its last 3 symbols, up to its closing BS and VB-ID, are still unsent

The torn entry cannot be simulated. The partition's waiver for the rx
reset's assertion (``[[crossing]]`` scheme ``other``) was narrowed to the 93
registers that the reset clears, and the sign-off crossings check was run
with it on both partitions:

::

    release 1.4  FAIL  crossings  fail unlisted/func: 1347 crossings with no [[crossing]] entry: rx_rst_n (asynchronous) to u_fifo.write_index[4] (rx_clk)
    release 1.5  PASS  crossings  10 of 10 items passed

The 1,347 paths were 1,296 into the FIFO entries, 17 into its write
pointer, and 34 into the bridge's answer and acknowledge.

The mutation run of the mended top left two mutants alive in the new lines.
The top's two tests were then also run at the end of ``port_restart`` and
``leftover``, on port 5, where the draw put them, and the link model was
made to accept SF padding only at the end of a line. The mutant that pads
in the middle of a line is now caught; the one that claims in the cycle of
a clear is not (README, known weaknesses).

The throughput figure was taken at the ports instead of from the slot
counter (design specification, section 4.4):

==============================  =======================  ===============
RTL                             Figure (cycles per MTP)  Window
==============================  =======================  ===============
commit 12e16dd                  64                       1,024 cycles
release 1.5                     64                       1,024 cycles
packer that rests every other   128                      2,047 cycles
==============================  =======================  ===============

3 What failed on the way
========================

- The first sign-off run of the mended partition failed ``electrical``:
  ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  rx_rst_n``. Synthesis had folded the port into the test-mode reset mux
  of an OA222 gate, and port buffering leaves reset ports out. Naming both
  directions in the port buffering did not change that. A buffer put in
  after global placement was undone by a later repair, which moved one
  gate pin back onto the port; holding the port net and the buffer kept
  it. The check then passed.
- A stage whose database changes only by such a hold writes the same DEF,
  so the next stage was not redone in the build folder until its stamp was
  removed. A clean build is not affected.

4 Results
=========

One ``make signoff NUM_CORES=8 SIGNOFF_RELEASE=1`` ran from a clean
checkout of commit 7d366cb, with ``build/`` linked to an empty folder. It
started at 02:54 and ended without error at 04:11 (77 minutes). Its routed DEFs equal those of the working
tree bit for bit (sha256 b8d6fef1 for the partition, fd427b6b for the top),
whose sign-off runs had written the figures of ``runs/signoff.csv``, and
both levels signed off with the release bars:

::

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first top layout had also signed off in the working tree, but flat
timing of the block then failed, and the top was laid out again with the
ring_clk hold repair (section 3). The figures of both top layouts and of
release 1.4 are compared below.

=========================  ===============  ===============  ===============
Figure                     Release 1.4      First layout     Release 1.5
=========================  ===============  ===============  ===============
Top setup, sign-off        +47.6 ps         +30.0 ps         +30.0 ps
Top hold, sign-off         +3.1 ps          +7.4 ps          +7.4 ps
Flat hold at FF            +3.1 ps          -4.5 ps          +7.4 ps
Top placed cells           48,395           48,471           48,821
Hold buffers after route   727              848              1,198
Global overflow            5 tracks         7 tracks         7 tracks
Partition setup, hold      +297.0, +13.5    +291.4, +12.3    +291.4, +12.3
=========================  ===============  ===============  ===============

The top's setup fell from +47.6 to +30.0 ps. Its worst path in sign-off
and in flat timing is a scan step, from ``scan_lockup_25`` to a rate-buffer
queue flop, and the worst functional path runs from the packer's slot
counter to ``mtp_count`` at +60.0 ps.

The project's checks of the release run gave the figures below.

::

    flat-timing: PASS (no negative setup or hold slack and every register clocked in 4 sessions, run flat-b5eb351c)
    clock-table: PASS (33 checks, run flat-b5eb351c)
    shares: PASS (gated 92.99%, SLVT 1.09%, run flat-0a446766)
    scan flops on chains: 40272 of 40272, SCAN SHIFT PASS (top); 3734 of 3734 (partition)
    handoff hdmi_port: 35 passed, 0 failed; handoff secunda_mst: 35 passed, 0 failed (19 spoiled cases caught at each)

=====  ======================================================
Mode   Flat timing, worst over SS and FF (run flat-b5eb351c)
=====  ======================================================
func   setup +30.0 ps, hold +7.4 ps, 0 registers without a clock
shift  setup +696.5 ps, hold +7.4 ps, 0 registers without a clock
=====  ======================================================

The four-state checks, the counters bench, the table-interrupt test, the
mends' tests and the throughput check passed, and each failing case failed
as it should. Mutants of the top: 86.7% of all and 85.0% of control, with
seven survivors, one of them (the claim in the cycle of a clear) in the
new lines. CI passed on a clean checkout of commit 7d366cb in 8.3 minutes
beside the release run.
