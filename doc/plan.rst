.. ===========================================================================
.. plan.rst
.. Secunda-MST design specification and floorplan
.. ===========================================================================

===================================
Secunda-MST design specification
===================================

1 Design
========

Secunda-MST merges up to eight HDMI 2.0 sources onto one four-lane HBR3
DisplayPort MST link. Each source arrives as two TMDS characters per channel
per cycle of its recovered clock (up to 300 MHz). The block aligns, decodes and
descrambles the characters, extracts timing and data-island packets, carries
the pixels into the 1.0625 GHz core clock, packs them into main-stream symbols
and buffers each stream in its own SRAM rate buffer. A packer then fills the
64-slot MTPs of the link, one slot a core cycle, with each stream's allocated
slots, stuffing and the MTP header, and hands them to the DP transmit PHY on
its 405 MHz word clock.

The block is built in ASAP7 as two levels. The port partition ``hdmi_port`` is
hardened once and placed eight times (``u_port0`` to ``u_port7``, west to east)
along the south leg of an L-shaped outline. The top ``secunda_mst`` holds the
eight rate buffers, the payload calculator, the slot allocator, the MTP
packer, the output FIFO, the register ring's first node, and the core clock
trunk with its 13 regional clock gates. What is seen at the ports and
registers is specified in the Secunda-MST interface specification. This
document gives the structure, the sizes and margins, the floorplan and the
clocking.

2 Units
=======

2.1 Port partition
------------------

The partition carries one stream from the PHY pins to the rate-buffer write
bus. Its units are listed in data-flow order.

===========================  ===========  ==================================================
Unit                         Clock        Function
===========================  ===========  ==================================================
Input register               rx_clk       60 bits, three channels of two characters
Character aligner (x3)       rx_clk       all ten bit offsets searched for control tokens
Channel deskew (x3)          rx_clk       aligned at the end of each control period
Decoders                     rx_clk       TMDS video, TERC4 and control, two per channel
Descrambler                  rx_clk       one LFSR per channel, reseeded after control
Period and timing            rx_clk       preambles, guard bands, sync, DE, line and
                                          frame measurement
Rate report                  rx_clk       line-start toggle with the previous line's
                                          symbol count
Packet extraction            rx_clk       BCH(32,24) and BCH(64,56) check and single-bit
                                          correction, packet store
Crossing FIFO                rx to core   ``CDC_FIFO_DEPTH`` x 54 bits, Gray pointers
Formatter                    core_clk     pixels and markers to seven-symbol words
Write port                   core_clk     registered ``rb_wr_*``, four credits
Ring node and bridge         ring_clk     port registers, clock monitor, split reads into
                                          rx_clk with a time-out
===========================  ===========  ==================================================

2.2 Top
-------

The top carries the eight streams from the write buses to the PHY.

===========================  ===============  ==============================================
Unit                         Clock            Function
===========================  ===============  ==============================================
Rate-buffer controller (x8)  core, pair gate  four-entry write queue, credit return,
                                              read-priority arbitration, level, overflow
Rate buffer (x8)             core, pair gate  ``rb_ram`` around one ``fakeram_256x64``
Payload calculator           core, packer     MTPs over 64 active lines, sequential divider
Slot allocator               core, packer     active table, ACT sequence, table copy
MTP packer                   core, packer     slot counter, header, fractional fill,
                                              prefetch queues, funnel, lane mux
Output FIFO                  core to link     16 x 72 bits, half-entry writes
Link side                    link_clk         pops on ``dp_ready``, idle word on underflow
Gate control (x13)           core, ungated    region state machines, enable flops at taps
Core register block          core, ungated    every register that software writes
Register bridge              ring to core     split-read request and acknowledge
Ring node                    ring_clk         first node of the ring, top registers
===========================  ===============  ==============================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed with their specification limits. Periods are the longest
allowed and uncertainties the least.

==========  ==================  ===========  ======================  =====================
Clock       Source              Period (ns)  Setup / hold unc. (ps)  Insertion / skew (ps)
==========  ==================  ===========  ======================  =====================
core_clk    west edge, elbow    0.941        28.3 / 10               595 / 100
rx_clk0..7  south edge          3.333        100 / 10                350 / 80
link_clk    notch west edge     2.469        74.1 / 10               350 / 80
ring_clk    west edge           10.0         300 / 10                not given
all, shift  own pin             10.0         300 / 10                not given
==========  ==================  ===========  ======================  =====================

The modes are ``func`` and ``shift``. In ``shift`` every chain shifts at
100 MHz with ``scan_en`` and ``test_mode`` at 1, and every regional gate is
held open through its test enable. All clocks are asynchronous to each other.

3.2 Resets
----------

Each domain has its own reset port and a two-flop reset synchronizer whose
flops are cleared asynchronously. The rest of the logic is reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
asynchronous clear keeps a reset pulse that arrives while the domain's clock
is stopped (an unplugged source), and the domain leaves reset two edges after
its clock returns. The synchronizer flops are not scan flops.

3.3 Crossings
-------------

The crossings are listed below. Every other signal between domains is a
design error.

===========  ===========  ==========================================================
From         To           Scheme
===========  ===========  ==========================================================
rx_clk       core_clk     crossing FIFO, Gray pointers, reset handshake
rx_clk       core_clk     ``rate_mark`` toggle through a synchronizer at the top,
                          ``rate_first`` and ``rate_symbols`` qualified by it
rx_clk       ring_clk     port bridge acknowledge and held read data; lock state and
                          heartbeat toggle through synchronizers in the port node
ring_clk     rx, core     bridge requests, address and data held while up
ring_clk     core_clk     ``status_irq`` and ``status_locked`` through synchronizers
                          at the top
core_clk     link_clk     output FIFO, Gray pointers, reset handshake
link_clk     core_clk     underflow toggle through a synchronizer
reset ports  own domain   reset synchronizers
===========  ===========  ==========================================================

``status_locked`` is driven from the port's ring_clk domain rather than rx_clk,
so that it can fall when rx_clk stops (section 4.8).

4 Datapath sizes and margins
============================

4.1 Write path
--------------

The formatter sends one word per credit. A word leaves the partition's output
flop, crosses the bus strip on M6 with repeaters in one core cycle and is
registered into the controller's write queue. The queue writes it to the SRAM
in the next cycle that no read takes, and the controller's credit flop returns
one credit. The round trip is four cycles (send, queue, SRAM write and credit
flop, credit count), so four credits sustain one word a cycle, four times the
0.24 words per cycle that 600 Mpixel/s needs. A pipeline stage can be added in
the strip for the far ports without any other change, at the cost of one
cycle of round trip.

4.2 Read path and SRAM port
---------------------------

A data slot takes four symbols, so a stream that owns every slot takes 4/7 of
a word a cycle. Reads always win the SRAM port and use at most 57% of it,
which leaves writes at least 43%, above the 0.24 words per cycle of the
fastest stream. A read request in cycle t returns data in cycle t+3
(request flop, SRAM access, data flop). The prefetch queue of each stream in
the packer holds four words. A word used up by a slot is requested again in
the next cycle and can be used three cycles later, and the three slots in
between take at most two words, so at least eight symbols are always left
and a data slot never waits for the SRAM while the buffer has words.

4.3 Packer pipeline
-------------------

The packer makes one slot a core cycle. A slot is counted, its table entry
looked up, its fill decided, its stream selected, its four symbols taken from
the funnel, muxed onto the lanes with their control flags, and written into the
output FIFO as half an entry, at most six cycles after its count. The slot
counter advances a slot pair at a time and only when the FIFO, less the pairs
already in the pipeline, has a free entry, so the pipeline never stalls and
the FIFO never overflows. An assertion in the packer checks the six-cycle
bound under stalls.

4.4 Throughput
--------------

One MTP takes 64 slot cycles, so the packer can offer 1,062.5 Mslots/s. The
link drains two slots a link_clk cycle, 810 Mslots/s, so the packer waits
about 24% of the time at the specified clocks, and the packer's own pace
cannot be seen at the ports. The throughput figure is therefore measured in
a window at the start of the workload run, in which the testbench runs
link_clk at twice its rate with no port enabled and an empty table. The link
then takes words faster than the packer writes them, so the output FIFO has
room in every core cycle of the window, and every MTP of the window must hold
an idle link word to show it. The figure is the number of core_clk cycles
between the third and the nineteenth MTP header taken at ``dp_data``, divided
by 16 and rounded up. A packer that waits while the FIFO has room spaces its
headers further apart and raises the figure above its goal of 64.

4.5 Rate buffer, high-water mark and allocation
-----------------------------------------------

A rate buffer holds 256 words, 1,792 symbols. During an active line a stream
arrives at 3 f_pix symbols per second and leaves at its allocation R while
the buffer is above the high-water mark of 128 symbols, so over an active line
of H_act / f_pix seconds the buffer grows by (3 f_pix - R) H_act / f_pix
symbols. Keeping this below 1,600 symbols puts the peak at 1,728, within the
buffer, and needs

    R >= 3 f_pix (1 - 1600 / (3 H_act))

The allocation must also cover the line average, or the buffer grows every
line. A line carries 3 H_act + 3 symbols padded to whole words, so

    R >= f_pix x 7 ceil((3 H_act + 3) / 7) / H_total

Software allocates the larger of the two, rounded up to whole slots of
50.625 Msymbols/s (3,240 Msymbols/s over 64 slots). The table below gives the
result for the CTA formats.

.. include:: alloc_table.rst

Two 4K50 or 4K60 streams fit in 62 of the 63 slots. Eight 1080p60 streams do
not fit, since each needs 8 slots by its line average.

Below the high-water mark the stream is drained at its measured rate, the
line average from section 4.6, and a data slot whose stream holds fewer than
four symbols is sent as stuff, unless those symbols end a line. They are
then sent padded with SF, so the end of a line does not wait in the packer
for the next line. The buffer therefore empties in blanking and refills to
the mark in the next line.

4.6 Payload calculator
----------------------

The calculator counts MTPs over 64 consecutive active lines, with the
symbols of those lines from the partition's rate report, and divides with a
sequential divider into slots per MTP in 6.12 fixed point. A window that spans
vertical blanking is discarded, and the last rate is held through blanking.
Counting on the write bus instead would read the buffer's own flow control
back as the rate, and a window of fixed length would collapse across vertical
blanking, so both are avoided.

4.7 Crossing FIFO depth
-----------------------

``CDC_FIFO_DEPTH`` is even, from 8 to 24, and the pointers use a cyclic Gray
code of twice the depth, so every depth in the range is legal. The depth sets
how long the formatter can lack credits before the rx side overflows (16
entries are 53 ns at 300 MHz). It does not set link throughput. On overflow
the rx side drops entries until the next line start, counts the event and
marks the first entry kept, and the formatter closes the cut line with BS,
VB-ID and padding so that the stream stays framed.

4.8 Loss of the recovered clock
-------------------------------

When an HDMI source is unplugged its PHY stops rx_clk, and nothing clocked by
rx_clk can report it. The port node therefore watches a heartbeat that the rx
side toggles every eight rx_clk cycles. After 256 ring_clk cycles without a
change, ``status_locked`` falls and the node raises its clock-stopped
interrupt. A reset pulse on ``rx_rst_n`` in that time is held by the reset
synchronizer's asynchronous clear and takes effect when the clock returns.

5 Regional gating and reset sequencing
======================================

Thirteen clock gates sit at trunk taps: one for each partition's core side,
four for rate-buffer pairs and one for the packer region. Each gate's enable
flop is on an ungated leaf beside its gate and drives the gate's enable pin
directly.

To close a region, gate control asserts the region reset with the gate still
open, waits four cycles until the region's registered outputs are idle, and
then closes the gate. Opening reverses the order. During core reset and for
four cycles after it every gate is open and every region reset asserted, so
that every flop behind a gate is cleared at power-up, including the output
FIFO's pointer and reset flag. A rate-buffer controller is reset from its own
port's region, not from its pair's, and the packer clears a stream's queue,
funnel, open reads and fill fraction while that port is not running, so a
restarted stream starts on lane 0. The ungated core flops are the enable
flops, the synchronizers, the core register block and the status outputs.

The trunk and the gate sites are planned in the Secunda-MST core clock trunk
plan.

6 Floorplan
===========

6.1 Partition
-------------

The first estimate, a partition of 22,000 cells with about 5,000 scan flops
(0.36 um2 each with SDFHx1) and 17,000 other cells (0.07 um2 on average),
needs about 3,000 um2 of cells, or 5,200 um2 at the starting utilization of
58%, and was planned as 52 x 100 um. It is taller than wide, so that the
stream flows north from the HDMI pins on the south edge to the write port on
the north edge. Partitions route M1 to M5, with their supply pins on M5.

The outline was derived again from the synthesis of the frozen RTL, at 58%
and the same proportion. The cell area is that of the netlist after the scan
swap, ahead of placement, with the taps left out. The figures are listed
below, and the method is given in the port partition constraints and
floorplan notes, section 4.

==========================================  =====================
Quantity                                    Value
==========================================  =====================
``CDC_FIFO_DEPTH``                          24
Cells at synthesis                          15,962
Registers                                   3,731
Cell area with scan flops                   2,526.3 um2
Core (882 sites x 340 rows)                 47.628 x 91.80 um
Utilization of the core at that area        57.8%
Die, with a 1.08 um margin                  49.788 x 93.96 um
Die area                                    4,678.1 um2
==========================================  =====================

The partition comes to about 16,000 cells against its estimate of 22,000.
At the planned depth of 16 it placed 14,094 cells, and the largest accepted
depth, 24, adds about 2,500, so the depth is set to 24, the setting nearest
the estimate. The rest of the difference is real: the estimate assumed
5,000 scan flops, and the design has 3,731 registers. Nothing was added to
reach the estimate. The routed partition is 63.2% utilized, with its clock
tree and 1,415 hold buffers.

6.2 Top
-------

The planned sizes are those of the frozen design. They are listed below,
from the synthesis of the frozen RTL.

==========================  ================  ==============================
Level                       Planned size      At synthesis of the frozen RTL
==========================  ================  ==============================
Partition, depth 24         about 16,000      15,962 cells
Top                         about 39,000      38,677 cells
Packer region of the top    about 19,000
==========================  ================  ==============================

The top's ceiling on synthesized cells stays at the specification's 32,000,
and the sign-off size check allows 1.5 times that.


The outline is an L around the DP transmit PHY, which takes the northeast
notch. The regions are listed from south to north.

==================  ==========================================  =====================================
Region              Size (um)                                   Contents
==================  ==========================================  =====================================
South port strip    full width x 4                              input buffers for the HDMI pins
Partition row       8 x 49.8 wide, 94.0 high, 10 um channels    ``u_port0`` to ``u_port7``, all R0
Bus strip           full width x 12                             write-bus repeaters, trunk spine,
                                                                port taps and gates, ring return
Bus band            35 over the north of the partition row      write buses on M6, no top supply vias
West leg            about 100 wide, about 2.5 x the south leg   rate buffers, packer, output FIFO,
                                                                link side, ring node
Notch               rest of the bounding box                    DP transmit PHY, blocked
==================  ==========================================  =====================================

The floorplan script derives the outline from the partition's abstract, so
it follows the partition. At the frozen partition the bounding box is
484.542 x 281.610 um (136,452 um2). The die itself is the L, 484.542 x
112.590 um for the south leg and 100.008 x 169.020 um for the west leg
above it, 71,457.9 um2 in all. Most of the area is partitions, SRAMs and
their channels.

The eight SRAMs sit at the foot of the west leg, where the buses arrive, in two
rows of four with a 40 um logic band between the rows. The columns are
mirrored in pairs, so two SRAMs face each other with their pins across a 14 um
channel that holds their arbitration, hold buffers and pair gate. The
controllers and write queues sit in the logic band. The packer and output
FIFO sit above the SRAMs, and the link side at the leg's east edge under the
DP pins.

The top routes to M7, with the buses on M6 along the strip and over the bus
band and on M7 up the leg, and its grid on M5 to M9. The top's supply
connections to a partition are made south of the bus band, from M6 straps
to the partition's M5 pins, and the M5 straps cross the SRAMs' M4 supply
stripes. No M6 strap and no supply via from M5 to M6 stands in the bus band,
because they would close the M6 tracks of the buses. The bus strip keeps its
straps, since its cells have no other feed than the M2 rails. Each rail there
carries a via stack from M2 to M5 at every M5 strap, which takes
horizontal tracks, so a soft placement blockage 0.54 um wide over each M5
strap keeps the strip's cells out of those columns. No M5 strap
runs in the port strip under a partition, so that the partition's M5 pins on
its south edge are reached from below. The DP pins stand 0.1 um inside the
notch's west edge, since the router treats the outside of the die as metal.

6.3 Power
---------

The grid is fed from bumps at a 50 um pitch for each rail, with the VSS
bumps offset by half a pitch in both directions from the VDD bumps. Each
bump is a 16 um pad, and sign-off takes three points on each M9 strap of
the bump's net under the pad as its sources. Because the drops of the two levels add, the IR-drop limit of 3% is
shared as 0.5% in the partition and 2.5% at the top, with 4 mW for each
SRAM. Eight SRAMs in one block would draw 4.2 W/mm2, which the logic band
between the rows spreads.

The top's grid is listed below. Every supply connection joins adjacent
layers. A stack from M5 straight to M8 would leave M6 and M7 pads as tall as
the M8 strap and one cut wide, and the kit allows M6 at most 0.64 um in its
cross direction and wants 11 nm of M7 around each V7 cut on two opposite
sides. The M6 and M7 straps therefore stay below 0.64 um, and each lies under
the M8 or M9 strap of its own net. The M6 straps are 0.544 um wide, the
widest odd multiple of M6's minimum width below the limit, so that every
crossing with an M5 strap holds two rows of cuts. The M7 straps are
0.288 um wide, the length of the kit's bar cut, which the V6 rules want as
wide as the M7 strap above it.

=======  ===========  ==========  ============  ======================================
Layer    Direction    Width (um)  Pitch (um)    Role
=======  ===========  ==========  ============  ======================================
M1, M2   horizontal   0.018       0.54          cell rails
M5       vertical     0.12        5.4           feeds the rails, crosses SRAM stripes
M6       horizontal   0.544       10.8          joins M5, M7 and the partitions' pins
M7       vertical     0.288       10.8          joins M6 and M8
M8       horizontal   1.6         10.8          spreads current along the legs
M9       vertical     1.6         10.8          supply pins, fed at the bumps
=======  ===========  ==========  ============  ======================================

The widths follow from the budget. At the top's 101 mW (sign-off power of
run 13) and 0.7 V, the top draws about 145 mA on each rail, most of it in
the west leg, where the eight SRAMs draw 5.7 mA each. A 1.6 um M9 strap has
0.25 ohm/um at the 0.4 ohm a square that sign-off takes for M9, and a point
midway between two bumps of its rail is 25 um from each. A strap that
collects a uniform current i per um then drops i x 0.25 x 25 x 25 / 2, so
the 17.5 mV budget allows about 0.22 mA per um of strap, and with one strap
of each rail every 10.8 um, about 20 uA per um2 of core. The SRAM band draws
less than half of that. The M8 and M9 straps are those of the grid that
measured 2.42% in run 13, so the grid carries at least as much current per
um of the leg as before. The cuts between M5 and M6 then decide the drop at
the SRAMs. With 0.288 um M6 straps the grid held 3,918 of them, and the SRAM
at the leg's west edge sat 2.63% below the supply. With 0.544 um straps it
holds 13,263, and the drop is 2.42% (run 16).

7 Test
======

Scan uses SDFHx1, swapped in after the floorplan and stitched by location
after a first global placement, one chain per clock domain per region. A
partition has four chains (two rx, one core, one ring) and the top six of its
own (four core, one link, one ring), 38 at the top's ports. Reset
synchronizer flops are not scan flops. The partition and the top each have a
self-checking testbench written from the interface specification and its
reference model, with short synthetic video formats so that all runs of a
bench stay under 40 seconds, and full-length lines where a case needs them.

8 Spare cells
=============

8.1 Groups
----------

Both levels carry spare cells, so that a fix made after the base masks can
be made in metal and vias alone. Spares come in groups of 14 cells, each
with its own tie cells. The mix of a group is listed below.

=====================  =====  ========================  ==============================
Cell                   Count  Inputs tied to            Use in a fix
=====================  =====  ========================  ==============================
NAND2x1                2      high                      decode, AND with an inverter
NOR2x1                 2      low                       OR with an inverter, reset gating
INVx1                  2      one low, one high         polarity
BUFx2                  1      low                       a short repeater or delay
AOI21x1                1      low                       set and hold terms of a flop
OAI21x1                1      high                      clear terms
AO22x1                 1      low                       a two-input mux with an inverter
TIEHIx1, TIELOx1       1 + 1                            the group's constants
SDFHx1                 2      D low, SI and SE chained  a register bit
=====================  =====  ========================  ==============================

Every spare output is left open, apart from each spare flop's QN, which
carries the scan chain. All cells are of the LVT flavor, like the rest of
the logic, and a group takes 1.69 um2.

8.2 Count and spread
--------------------

About 1% of each level's placed cells is spare, close to the lower end of the
usual 1 to 2%. The registers of both levels are mostly datapath that a
metal fix would not touch, and a fix in a control register rarely needs
more than two flops and about 20 gates. The count is listed below against
the placed cells of release 1.2.

===========  =============================  ======  ===========  ======
Level        Placed cells, release 1.2      Groups  Spare cells  Share
===========  =============================  ======  ===========  ======
Partition    18,617                         14      196          1.05%
Top          48,722                         36      504          1.03%
Block, flat  197,650                        148     2,072        1.05%
===========  =============================  ======  ===========  ======

The groups sit among the registers that a late fix most likely touches, and
the rest are spread over the other units so that every region has at least
one. A unit's groups are placed at the median points of equal slices of its
flops, cut along the longer side of their spread. The groups of each unit
are listed below.

===========  ==========================================  ======  ===============
Level        Unit                                        Groups  Clock tree
===========  ==========================================  ======  ===============
Partition    Ring node and port ring registers           2       ring_clk
Partition    Rx registers                                2       rx_clk
Partition    Formatter                                   2       core_clk
Partition    Write port                                  1       core_clk
Partition    Packet extraction                           2       rx_clk
Partition    Period and timing                           1       rx_clk
Partition    Aligners, deskew, descrambler, input reg.   2       rx_clk
Partition    Crossing FIFO                               2       by flop
Top          Core register block and register bridge     6       core, ungated
Top          Ring node and top ring registers            3       ring_clk
Top          Gate control                                2       core, ungated
Top          Slot allocator                              3       packer gate
Top          Packer streams                              6       packer gate
Top          Payload calculator                          2       packer gate
Top          Output FIFO                                 2       packer gate
Top          MTP funnel                                  1       packer gate
Top          Link side                                   1       link_clk
Top          Rate-buffer controller (x8)                 1 each  its pair's gate
Top          Rate measurement                            2       by flop
===========  ==========================================  ======  ===============

The core register block carries the most, since a new status or enable bit
lands there. Such a bit (an interrupt source, say) takes two flops and 16 to
18 gates with its next-state, read and interrupt logic, about six of them
NOR2 and six inverters. The six groups there hold 12 flops, 12 NOR2 and 12
inverters, so about twice what the bit needs by the scarcest cell. The count
assumes that the register's write strobe, read select and the irq and read
data nets before their flops exist in the netlist, as they do today. A
change of a constant register field in the ring node takes one or two gates
where a read select of that register exists.

8.3 Clocks, scan and ties
-------------------------

Each spare flop takes the clock net of the nearest flop of its slice before
the tree is built, so the tree builder includes it in that flop's leaf tree
and a metal fix never touches the clock tree. Spares beside the core
register block, the gate controller and the ring node are therefore on
ungated trees, and the others on their region's gated tree, or on the
partition clock of their unit.

Each spare flop is stitched into the scan chain behind the nearest scan
flop of its clock, with the same scan enable, so that a spare used by a fix
stays scan tested. The top's chains are stitched again by region after the
tree, which keeps each spare in its region's chain. The partition's four
chains grow by 28 flops and the top's own six by 72. The chain table of
the integration notes is generated from the layout and counts them.

Every gate input is tied to one of its group's two tie cells, and each spare
flop's D input to its tie-low. Spare gates and ties are marked dont_touch,
so no repair sizes, buffers or removes them. Spare flops are left free,
since the tree builder must reach their clock pins. Every spare instance is
named ``spare_<unit>_<group>_<cell>``, for example
``spare_core_regs_3_flop_1``.

8.4 Placement
-------------

The groups are inserted after global placement and before legalization,
so that the legalizer places them with the rest and the tree builder,
hold repair and the scan restitch see them. The partition's placed
utilization rises from 59.9% to 60.5%.

In functional mode a spare flop holds 0 and feeds no output, so the
equivalence checks take it as a register that nothing observes.

8.5 Rules for a fix
-------------------

A fix that uses spares must follow the rules below.

* State that software sees (status, enable or write-1-to-clear bits) uses
  the ungated spares of the core register block. A gated spare holds only
  state of its own region, cleared with that region's reset.
* Every spare flop that a fix uses gets a synchronous reset term from its
  unit's reset, since scan flops have no reset pin.
* Nothing behind a regional gate may drive that gate's enable.
* A signal from a gated region into the core register block is registered
  beside its source first when the path does not meet timing at SS.
* A fix only connects and disconnects pins. It adds, removes, moves and
  resizes no cell, fill and taps included, and its sign-off configuration
  holds the base layers.
* A used spare flop keeps its clock, SI, SE and QN connections, so it stays
  on its chain. Only its D input is rewired.

The spares do not serve every fix. None sits in the bus strip or the port
strip, so a fix there (a pipeline stage for the far ports, or a change at a
gate's tap) is a base-layer change. No spare has an asynchronous clear, so a
fix cannot act while a clock is stopped. Each group has one AO22, so a mux
wider than a few bits needs several groups.
