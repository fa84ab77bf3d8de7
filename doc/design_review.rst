.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ===========================================================================

==========================
Secunda-MST design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with the
failing case that showed it. The plan was then fixed, and each finding is
covered by the test or run named in the last column. Runs are named as
``LEVEL:test=NAME`` for a testbench run, and sign-off checks by their group.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Draining at the line average, a 3840-pixel line at 5,280 or 5,500 total
       builds up 3,142 or 3,477 symbols against a 1,792-symbol buffer.
     - high
     - High-water mark above which every allocated slot carries data, and an
       allocation rule derived from the buffer size (plan section 4.5).
     - ``secunda_mst:test=long_lines``: full-length lines at both totals, no
       word dropped.
   * - R2
     - A fixed MTP window collapses the measured rate across vertical blanking,
       and a rate counted on the write bus reads back the buffer's own flow
       control.
     - high
     - Rate report per active line from the rx side, windows of 64 active
       lines, windows across blanking discarded, rate held (plan section 4.6).
     - ``secunda_mst:test=frame_4k60``: a 3840/4400 port across frame
       boundaries with one active line and a 3-line vertical blank, and a
       second port with a 25-line blank on which the rate is checked held.
       The full 90-line blank was left out, because it would take about 19 s
       of the 40 s budget.
   * - R3
     - Closing a port's gate freezes it with a word on the bus, which its
       controller writes again every cycle.
     - high
     - Region reset with the gate open for four cycles before closing, the
       controller reset from its own port, receivers qualified by the ungated
       enables.
     - ``secunda_mst:test=port_restart``: one port disabled and re-enabled mid
       line while its partner streams, and the packer gate closed with reads
       in flight.
   * - R4
     - Configuration written while the packer region is closed is lost, or
       hangs the ring.
     - high
     - Every writable register lives in the ungated core register block; reads
       of a closed region answer ERROR.
     - ``secunda_mst:test=config_closed``: tables and trigger written with the
       link disabled, then enabled.
   * - R5
     - A one-sided reset clears a Gray pointer in one multi-bit step and the
       other side reads stale entries or a false overflow.
     - medium
     - Four-phase reset handshake on both FIFOs (interface specification
       section 7.4).
     - ``hdmi_port:test=reset_rx``, ``reset_core``, ``reset_ring`` and
       ``secunda_mst:test=resets``: each domain's reset alone in mid-traffic,
       with an access in the first cycle after it.
   * - R6
     - A ring read of an rx register cannot finish inside a passing frame at
       the slowest rx_clk.
     - medium
     - Split reads with COLLECT, posted writes, BUSY, and a 256-cycle time-out.
     - ``hdmi_port:test=ring_slow`` (reads at 80 ns rx_clk) and
       ``hdmi_port:test=clock_stop`` (rx_clk stopped, time-out, recovery).
   * - R7
     - The two-slot gearbox delays an even slot past six cycles when the
       counter stops after it.
     - medium
     - Half-entry writes in the slot's own cycle, counter advanced in pairs.
     - Assertion in the packer RTL, active in every ``secunda_mst`` run.
   * - R8
     - Cycles per MTP counted while the FIFO is not full give 84, not 64.
     - medium
     - The figure counts only cycles in which the slot counter advanced.
     - ``secunda_mst:test=workload``: ``FIGURE mtp_cycles`` and the
       ``bench_mtp_cycles`` goal.
   * - R9
     - Eight SRAMs in one block drop 3.4 to 7% against a top share of 2%.
     - high
     - Limit shared as 0.5% in the partition and 2.5% at the top, SRAM rows
       apart, M5 to M7 straps over the SRAMs, bump-sized sources.
     - ``ir`` in each level's sign-off run (run 13). The first routed top
       read 22.7% where the bus strip had lost its supply vias, and the
       strip has them again.
   * - R10
     - A 12 um bus strip holds less than half of the write-bus wires.
     - medium
     - A 35 um M6 bus band over the north of the partition row.
     - Top global route (runs 12 and 13): 1,175 tracks of overflow at
       first, 20 before repair and 82 after it on the final layout, closed
       by the detailed router with no marker. Congestion report and picture
       of the routed top.
   * - R11
     - A 12 um SRAM channel holding the controllers is over-full.
     - medium
     - Controllers in the logic band between the SRAM rows, 14 um channels.
     - Top placement and hold at FF in the top's sign-off run (run 13).
   * - R12
     - At the platform's clock-wire estimate the far port leaves arrive about
       620 ps late against 595 ps.
     - medium
     - Trunk on M6 and M7 with a double-width, double-spacing rule and the
       clock-wire RC set to those layers.
     - The Secunda-MST clock figures: insertion, skew and enable slack
       per region from flat timing (runs 11 and 13).
   * - R13
     - 44,000 partition cells need 87% of a 5,200 um2 partition.
     - low
     - None: the ceiling is the size check's bar, and the outline is derived
       from the first synthesis.
     - Cell count at the first synthesis and the outline in the plan.

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan as
written, and the specification was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The allocation rule gives 1080p60 6.4 slots, below its line average of
       7.7, so its buffer overflows in the third line.
     - high
     - Allocation is the larger of the burst rule and the line average,
       rounded up (plan section 4.5, with the recomputed table).
     - The table's generator, and the allocation used by the top's runs.
   * - S2
     - With the mark at 1,024 symbols two 4K50 streams peak near 1,950
       symbols and lose the end of each line.
     - high
     - High-water mark lowered to 128 symbols, peak at most 1,728.
     - ``secunda_mst:test=two_4k50``: two full-length 4K50 streams in 62
       slots, no word dropped.
   * - S3
     - A restarted port finds one to three old symbols in the packer and its
       stream is rotated across the lanes.
     - high
     - The packer clears the stream's queue, funnel, open reads and fraction
       while the port is not running.
     - ``secunda_mst:test=leftover``: restarts with one, two and three
       symbols left over, each starting on lane 0.
   * - S4
     - Gates are closed during core reset, so the output FIFO's flops behind
       them are never reset and send random words.
     - high
     - All gates open with region resets asserted during core reset and four
       cycles after.
     - Assertion ``gate_open_after_reset`` in every regional gate, run in
       every ``secunda_mst`` run and in the four-state check, which fails on
       the spoiled copy ``tests/cases/xcheck_gates_closed_reset.patch``
       (gates closed in reset); four-state simulation of the project's own
       (no unknown control output after reset), and the idle link check.
   * - S5
     - When rx_clk stops the port stays reported as locked and a reset pulse
       is lost.
     - medium
     - Heartbeat watched from ring_clk, ``status_locked`` masked and an
       interrupt raised; reset synchronizer with asynchronous clear.
     - ``hdmi_port:test=clock_stop``: rx_clk stopped, interrupts, reset pulse
       while stopped.
   * - S6
     - After a crossing-FIFO overflow the formatter sends BE twice with no BS,
       and can lose the VB-ID of vertical blanking.
     - medium
     - First entry after a loss is marked and the formatter closes the cut line
       with BS, VB-ID and padding.
     - ``hdmi_port:test=overflow``: framing checked after withheld credits.

3 Spare-cell review
===================

The spare-cell plan (plan section 8) was reviewed before its first build by
a reviewer who had no part in it and read only the requirements and the
plan. The reviewer worked four given cases through it: the interrupt bit of
the next fix in the core register block, a fix in a gated region while its
gate is closed, the chains with spares stitched in, and the partition's
utilization. The findings are listed below with their coverage. Rows whose
coverage was the next fix were closed by ECO 2 (run 26).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The interrupt bit needs 2 flops and 16 to 17 gates, six of them NOR2
       and six or seven inverters, so the six groups of the core register
       block hold about twice the scarcest cell, not three times. The plan
       gave two different gate counts.
     - medium
     - Plan section 8.2 counts by cell type and states the nets that the
       count assumes (write strobe, read select, irq and read data before
       their flops).
     - Spare count by unit in the placement log of run 25 (six groups, 12
       flops, 12 NOR2 and 12 inverters in the core register block). ECO 2
       (run 26) used 2 flops and 17 gates there, 9 of them NOR2, and one
       gate of the ring node.
   * - P2
     - The ID's bit 0 is a constant that synthesis folds into the ring
       node's read mux, so the ID change needs an existing read select for
       the ID, or a decode rebuilt from spares.
     - medium
     - None in this release. Plan section 8.2 states the condition.
     - ECO 2 (run 26) sets bit 0 from the ID read that ECO 1 decodes, with
       one AO22 spare, and its bench reads the ID back.
   * - P3
     - The set event comes from the slot allocator behind the packer gate
       into the ungated register block, and the plan gave no budget for that
       path at 0.941 ns.
     - medium
     - Plan section 8.5: such a signal is registered beside its source
       first when the path misses at SS.
     - ECO 2 takes the strobe from the D net of ``trigger_done``. Its path
       to the status flop kept 473 ps of setup slack in the ECO script's
       timing report, and sign-off passed at SS and FF (run 26).
   * - P4
     - A gated spare flop used for software-visible state is cleared by its
       region's reset or misses a write while its gate is closed. A spare
       flop has no reset pin.
     - medium
     - Plan section 8.5: visible state only in the ungated spares of the
       core register block, a synchronous reset term on every used spare,
       nothing gated driving its own gate's enable.
     - ECO 2 uses two ungated spares of the core register block, each with
       a reset term. Its bench covers writes with the link disabled, and its
       four-state check passed (run 26).
   * - P5
     - The top's four core chains cross clock trees, and a direct QN to SI
       hop between trees can miss hold in shift.
     - medium
     - None needed. The restitch after the tree orders each chain by region
       and puts a lockup latch where a chain crosses trees, spares included.
     - Scan shift simulation through all 38 chains and shift-mode hold at
       SS and FF in the sign-off runs of run 25.
   * - P6
     - A spare flop left off its chain would go untested, and CI might never
       see the spares.
     - medium
     - None needed. The floorplan check fails a scan flop on no chain, and
       the spares are inserted in the placement stage that CI runs for the
       partition.
     - Check ``scan-chains`` of the placed partition in CI (3,733 flops on
       four chains, 28 of them spares), and the scan shift simulation of
       both levels.
   * - P7
     - Nothing in the plan stopped a fix from adding a buffer, which changes
       the base layers.
     - high
     - Plan section 8.5: a fix only connects and disconnects pins, and its
       sign-off configuration holds the base layers.
     - ECO 2's frozen table keeps ``base_layers`` and every layer from V3
       up, with goals of 0 cells added, moved, removed and resized, all met
       in run 26.
   * - P8
     - An x1 spare driving far may not close 0.941 ns at SS, and the plan
       gave no reach.
     - medium
     - None in the plan. A fix is judged by the sign-off slack at SS.
     - ECO 2's longest spare wire, the inverted write data bit 11 over about
       56 um on M2 and M3 from an x1 inverter, passed sign-off's slew and
       slack checks (run 26).
   * - P9
     - No spares sit in the bus strip or the port strip, so a pipeline stage
       for the far ports or a change at a gate's tap cannot be made in
       metal.
     - medium
     - Plan section 8.5 states that such a fix is a base-layer change.
     - The plan only, no test.
   * - P10
     - The nearest-flop rule sets a spare flop's clock in units with flops
       of two clocks (crossing FIFO, register bridge) without saying which.
     - low
     - None needed. A spare flop joins the tree of a flop beside it, and
       its tied D input crosses no domain.
     - Sign-off crossings check of both levels in run 25.
   * - P11
     - The spare flops are registers that the RTL lacks, unobserved only
       with scan held off.
     - medium
     - None needed. The equivalence checks hold ``scan_en`` at 0, as for
       every scan flop.
     - Placed-netlist equivalence check of the partition in CI, and the
       sign-off equivalence and RTL checks of both levels in run 25.
   * - P12
     - A group's tie-low drives 15 pins and is marked dont_touch, so no
       repair could mend a fanout limit.
     - low
     - None needed if the limits hold.
     - Sign-off electrical check (fanout, slew, capacitance) of both levels
       in run 25.
   * - P13
     - The groups sit at flop medians, where clock and hold buffers gather,
       and no local density, hold buffer or overflow figure was planned.
     - low
     - None in the plan.
     - Run 25 records utilization, hold buffers and global overflow before
       and after the spares.
   * - P14
     - The top's placed cells already exceed 1.5 times the 32,000 ceiling if
       the size check counts placed cells.
     - low
     - None needed. The size check counts the synthesized netlist, which
       has no spares.
     - Sign-off size check of both levels in run 25.
   * - P15
     - No spare has an asynchronous clear, and each group has one AO22, so
       some fixes cannot be made.
     - low
     - Plan section 8.5 lists both limits.
     - The plan only, no test.
