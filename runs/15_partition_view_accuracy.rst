.. ===========================================================================
.. 15_partition_view_accuracy.rst
.. Partition timing view against flat timing
.. ===========================================================================

=================================================
Run 15: partition timing view against flat timing
=================================================

The top's recorded sign-off times the eight hdmi_port copies through the
partition's Liberty view and gives +30.4 ps of setup slack (func, SS).
Flat run flat-2a1bcdb2, which reads both netlists and their parasitics,
gives +8.4 ps. This run finds the paths behind the difference and measures
the view against flat timing at every partition pin.

1. Sessions
===========

Each session is one OpenSTA session on one thread, on the layout of the
recorded sign-off (final layout of run 13), run from a scratch folder
(build/scratch_view) that is not committed. The mode's SDC is read as
sign-off reads it, with propagated clocks, on-chip variation, recovery
checks and the parasitics read again after the SDC. The flat sessions also
read the partition crossings SDC, as flat timing does. Sign-off's copies of
the sequential Liberty serve in every session except those on flow
parasitics, which take the kit's, as flat-2a1bcdb2 did. The four sessions
and their worst setup slack (func, SS) are these.

==============  =========  ===================  ====================  =========
Session         hdmi_port  Top parasitics       Partition parasitics  Setup WNS
==============  =========  ===================  ====================  =========
view, sign-off  SS view    sign-off extraction  in the view (flow)    +30.37 ps
flat, sign-off  netlist    sign-off extraction  sign-off extraction   +30.37 ps
view, flow      SS view    flow final.spef      in the view (flow)    +8.37 ps
flat, flow      netlist    flow final.spef      flow final.spef       +8.37 ps
==============  =========  ===================  ====================  =========

The first session gives the recorded sign-off's figure and the last that of
flat-2a1bcdb2, which read the flow's final.spef at both levels because
sign-off had not yet run. With the same parasitics, flat timing and timing
with the view agree to 0.01 ps on the worst path.

2. Worst paths
==============

The three worst func SS paths are the same in every session. They start and
end in the top's own logic and cross no partition pin.

=========================================================  ==========  ========  ========
Path (func, SS), slack in ps                               Flat, flow  Flat,     View,
                                                                       sign-off  sign-off
=========================================================  ==========  ========  ========
u_rbc2.level[4] to u_packer.g_stream[2]...above_mark[0]    +8.37       +30.37    +30.37
u_rbc1.level[0] to u_packer.g_stream[1]...above_mark[0]    +12.11      +32.23    +32.23
u_rbc0.level[3] to u_packer.g_stream[0]...above_mark[0]    +18.79      +41.14    +41.14
=========================================================  ==========  ========  ========

The 22.0 ps of the first path divide as follows. The capture clock reaches
above_mark[0] 15.1 ps later with the sign-off extraction, 12.3 ps of that in
the register tree behind u_gate_pack. The data path is 8.1 ps faster and
the launch clock 1.1 ps later.

::

    flow SPEF      1123.02 ^ u_gate_pack.u_cg.u_icg/GCLK
                   1393.19 ^ u_packer.g_stream[2].u_stream.above_mark[0]$_DFF_P_/CLK
    sign-off SPEF  1125.87 ^ u_gate_pack.u_cg.u_icg/GCLK
                   1408.29 ^ u_packer.g_stream[2].u_stream.above_mark[0]$_DFF_P_/CLK

The clock nets of that tree carry more capacitance in sign-off's
extraction than in the flow's. clknet_1_0_0__11621_, for example, has
18.3 fF there and 14.7 fF in final.spef, on the same 1.8 kohm of wire.
The difference between the two recorded figures therefore lies in the top's
parasitics, and the partition view takes no part in it.

The worst shift SS path of flat-2a1bcdb2 leaves a partition: u_port7's
status_locked register, through its pin, to
u_core_regs.u_sync_locked.meta[7], under the 3000 ps bound that ignores
clock latency. Flat timing gives +2310.8 ps (flow parasitics) and
+2327.9 ps (sign-off parasitics), the view +2236.0 ps. Sign-off's worst
shift SS path, u_port0's rate_symbols[10] into
g_rate[0].u_rate_sync.line_symbols[10] under the 1291 ps bound, has
+516.1 ps with the view and +693.1 ps flat. flat-2a1bcdb2 has no such path
among its worst in shift. Its endpoint is clocked behind u_gate_pack
(as that run's sink table shows), whose scan enable shift mode holds at 1,
and that run read the kit's sequential Liberty, in which such a gate passes
no edge in OpenSTA. Sign-off and the sessions above read copies of it
without the gates' conditions, while meta[7] hangs on an ungated leaf and
is timed either way. Flat timing in shift mode would then leave the top's
gated registers untimed, which was not isolated by a run of its own.

3. Accuracy at the partition pins
=================================

At every data pin of every copy, the worst setup slack was read at the
nearest top cell pin (the loads of an output, the driver of an input), in
the view and flat sessions on sign-off parasitics (func, SS). The table
gives the copy with the least flat slack in each group, with the difference
(view minus flat, positive where the view is optimistic) over all copies.
Bounds marked (1) are set_max_delay -ignore_clock_latency.

========================  ===========  =======  =======  ===========  =================
Pin (worst copy)          Bound        Flat     View     View - flat  Range, all copies
========================  ===========  =======  =======  ===========  =================
u_port2/core_rst_n        core_clk     +148.7   +148.7   0.0          -0.3 to 0.0
u_port2/rb_wr_valid       core_clk     +171.3   +168.5   -2.8         -2.8 to -1.6
u_port3/rb_wr_data[3]     core_clk     +230.0   +227.8   -2.3         -4.6 to -1.2
u_port6/rb_credit         core_clk     +316.5   +316.4   -0.1         -0.5 to 0.0
u_port1/hdmi_data[34]     rx_clk       +1811.8  +1812.2  +0.4         +0.2 to +1.3
u_port7/ring_out[7]       ring_clk     +8824.8  +8822.1  -2.8         -2.8 to -1.1
u_port0/ring_in[8]        ring_clk     +8971.1  +8961.6  -9.6         -9.6 to -2.5
u_port0/ring_rst_n        941 ps (1)   +372.6   +484.0   +111.4       +111.4
u_port3/rx_rst_n          941 ps (1)   +480.4   +627.2   +146.8       +146.7 to +146.8
u_port0/rate_symbols[10]  1291 ps (1)  +693.1   +516.1   -177.1       -180.7 to -176.7
u_port7/status_locked     3000 ps (1)  +2327.9  +2236.0  -91.9        -93.1 to -4.5
u_port6/status_irq        3000 ps (1)  +2508.9  +2423.1  -85.8        -88.0 to -85.1
========================  ===========  =======  =======  ===========  =================

The scan ports are left out of the table. Their budgets count from
at_mean_arrival, whose registers differ between the two sessions, since
the view hides the partition's registers and leaves rx_clk with the view's
pin alone. Their figures differ by up to 181 ps for that reason, and the
top's own port_status outputs by 5.4 ps at FF (+302.0 ps flat against
+296.5 ps with the view, the worst FF setup of either session).

u_port0/rb_wr_valid shows how the view's arc stands for the partition's
inside. Both sessions have the clock at the top's clkbuf_0__11616_/Y at
488.1 ps. Flat timing then spends 72.7 ps in the partition's own tree,
72.2 ps from clock to output of the register, 61.7 ps in the inverter and
the port buffer (output171, BUFx2 on 11.7 fF) and 11.6 ps of wire to the
top's AND gate, which it reaches at 708.3 ps. The view's arc gives 211.4 ps
at the same load and a clock slew of 10.8 ps, and reaches the gate at
710.5 ps, 2.1 ps late.

4. Cause
========

Three things separate the view from flat timing, and none of them explains
the 22 ps between the recorded figures, which is the top's parasitics
(section 2).

* The view is written from the flow's final.spef of the partition, while
  flat timing on sign-off parasitics reads sign-off's extraction of it. On
  the pins timed against their clock this gives the view 1.3 ps of optimism
  at most (hdmi_data) and up to 9.6 ps of pessimism (ring_in). On flow
  parasitics at both levels the same pins agree within -3.3 to +0.2 ps.
* A Liberty view holds the partition's clock insertion inside its arcs.
  Under a bound that ignores clock latency, flat timing drops that
  insertion and the view cannot. The setup arcs of rx_rst_n and ring_rst_n
  are reduced by the rx_clk and ring_clk insertion, so the view is
  optimistic there by 146.8 and 111.4 ps. The clock-to-output arcs of
  rate_* and status_* contain it, so the view is pessimistic there by 86 to
  181 ps. The top's 1291 ps bound on the rate report already allows for
  that (one core period and 350 ps of rx_clk insertion).
* The view is written in func mode and serves both modes at the top. In
  shift, where test_mode lets the resets bypass their synchronizers, the
  view is optimistic at core_rst_n by 498.1 ps, at ring_rst_n by 361.8 ps
  and at rx_rst_n by 173.9 ps (flat slack 8463.9, 3863.8 and 4512.3 ps),
  since the bypass paths are missing from it and the shift bound of
  5000 ps ignores clock latency as well.

The following were looked at and are not causes. The clock pins' loads
leave the clock arrival at the eight top drivers of core_clk within 0.14 ps
of flat timing. The clock-to-output arcs are tables up to 92 fF, and the
top's loads, near 12 fF, lie inside them (rb_wr_valid above). Every check
is a table over both slews, so the input slew that the view was written
with does not enter it (a view with set_driving_cell was not written). A
view written without derates has the same clock-to-output and clock tree
arcs, so the top's 5% applies to them once, while the setup arcs hold the
partition's derates and take none at the top.

5. Fix and prototypes
=====================

Two views were written in a scratch folder with the stock view script and
read in place of the recorded one, on sign-off parasitics (func, SS).

* Prototype 1 takes the partition's parasitics from sign-off's extraction
  (signoff/hdmi_port/parasitics/SS.spef) in place of final.spef. On the
  1389 pins timed against their clock the difference shrinks from +1.3 to
  -9.6 ps to +0.2 to -2.7 ps, with a median of -0.4 ps (was -1.8).
* Prototype 2 adds to it the setup arcs of rx_rst_n and ring_rst_n from a
  view written with ideal clocks, which hold no insertion. rx_rst_n then
  reads 7.8 ps pessimistic (was 146.8 optimistic) and ring_rst_n 30.9 ps
  optimistic (was 111.4). Flat timing ends ring_rst_n's bound at an
  internal pin that holds no check (u_port7/_16057_/A3, required at
  941 ps), for which the view has no arc.

Prototype 1 is a change to the view's input in the Makefile's abstract
rule, which would then need the partition's sign-off extraction to run
before its views, so that the top's sign-off reads the partition with the
same extraction as its own nets. Prototype 2 would make the view script
write a second, ideal-clock model and splice the latency-free reset pins
into the first, which is best judged together with the top's reset bounds.
Neither is needed for sign-off now: no clocked pin is more than 1.3 ps
optimistic, and the reset pins keep at least 372.6 ps of flat slack.
flow/write_abstract.tcl is unchanged. A view written in shift mode would be
needed before shift budgets at the reset pins could be judged from the
view.

6. View accuracy
================

The partition's timing view was compared with flat timing at the pins
timed against their clock (the core_clk, rx_clk and ring_clk interfaces,
1389 pins in eight copies, func mode). The table gives view minus flat in
setup slack, positive where the view is optimistic.

=============================  =====================  ==============  ===============
Corner, parasitics             Range                  Median          95% within
=============================  =====================  ==============  ===============
SS, sign-off extraction        +1.3 to -9.6 ps        -1.8 ps         3.5 ps
SS, flow final.spef            +0.2 to -3.3 ps        -0.4 ps         1.0 ps
FF, sign-off extraction        +0.5 to -6.7 ps        -0.9 ps         1.6 ps
SS, prototype 1 view           +0.2 to -2.7 ps        -0.4 ps         1.2 ps
=============================  =====================  ==============  ===============

Pins under a bound that ignores clock latency are off by the partition's
own clock insertion: at SS from +146.8 ps (optimistic, rx_rst_n) to
-180.7 ps (pessimistic, rate_symbols), at FF from +90.2 ps to -107.2 ps,
and in shift at SS by up to +498.1 ps at the resets. These bounds can't be
judged from the view.

7. Not run
==========

Hold was not compared, nor TT, nor FF in shift mode. Shift was compared
only at SS on sign-off parasitics, and the scan ports only in passing. The
prototype views were written for SS alone and were not read by sign-off.
The flat sessions time the layout that sign-off exported, not a new build,
and no make target was run. The views in build/hdmi_port/abstract are
unchanged.
