.. ===========================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ===========================================================================

=====================================
Secunda-MST interface specification
=====================================

1 Overview
==========

Secunda-MST receives up to eight HDMI 2.0 streams as raw TMDS characters and
sends them as virtual-channel streams in the 64-slot MTPs of one four-lane
DisplayPort MST link. This document gives everything that can be seen at the
ports of the two levels, the top ``secunda_mst`` and the port partition
``hdmi_port``, and at their registers. A testbench written from it sees only
the ports.

Every number that verification needs is given here once. Times are in
nanoseconds and the first element of a sequence is sent first.

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks below are asynchronous to each other.

============  =================  ==========  ======================================
Clock         Level              Period      Source
============  =================  ==========  ======================================
core_clk      top, partition     0.941 ns    SoC clock generator
rx_clkN       top (rx_clk in     3.333 ns    recovered by HDMI PHY N, may stop
              the partition)     or longer
link_clk      top                2.469 ns    DP transmit PHY
ring_clk      top, partition     10.0 ns     register ring
============  =================  ==========  ======================================

At the partition, ``core_clk`` is the regional gated clock of that port and
``core_rst_n`` is the region reset from the top's gate control, synchronous to
``core_clk``.

2.2 Resets
----------

Every reset port is active low. Each is synchronized in its own domain by a
reset synchronizer whose flops are cleared asynchronously, so a reset pulse is
kept even while the domain's clock is stopped and ends two clock edges after
the port is released. The logic behind the synchronizer is reset
synchronously. A reset must be held for at least two cycles of a running clock
to clear the logic behind it.

==============  ==========  ===============================================
Reset           Domain      Clears
==============  ==========  ===============================================
rx_rst_nN       rx_clkN     aligner, deskew, decoders, descrambler, timing
                            measurement, packet store, rx registers, the
                            rx side of the crossing FIFO
core_rst_n      core_clk    everything in core_clk at the top, and through
                            gate control every region
link_rst_n      link_clk    link side of the output FIFO, ``dp_data``
ring_rst_n      ring_clk    ring nodes and the ring side of every bridge
==============  ==========  ===============================================

A reset of one domain alone empties every FIFO that crosses from or into that
domain, by the handshake of section 7.4. From the first clock edge of
either side's reset until the handshake has ended, the FIFO reads as both
full and empty, so no entry is written or read. No reset enters a write or
read enable, so an entry written or read at that first edge is whole. The
state in other domains is kept.

In ``shift`` mode (``test_mode`` = 1) every synchronized reset follows its
port directly.

3 Port lists
============

3.1 Top ``secunda_mst``
-----------------------

The top's ports are listed by edge.

====================  ====  ========  ==========  ==========================================
Port                  Dir   Width     Clock       Function
====================  ====  ========  ==========  ==========================================
hdmiN_data            in    60        rx_clkN     TMDS characters of port N (N = 0..7)
rx_clkN               in    1                     recovered clock of port N
rx_rst_nN             in    1                     reset of rx domain N
dp_data               out   72        link_clk    four lanes, two symbols each
dp_ready              in    1         link_clk    PHY takes the word on dp_data
link_clk              in    1                     DP transmit word clock
link_rst_n            in    1                     reset of the link domain
ring_in               in    9         ring_clk    register ring input
ring_out              out   9         ring_clk    register ring output
ring_clk              in    1                     ring clock
ring_rst_n            in    1                     reset of the ring domain
irq                   out   1         core_clk    interrupt, active high
port_status           out   8         core_clk    bit N: port N enabled, running and locked
core_clk              in    1                     core clock
core_rst_n            in    1                     reset of the core domain
scan_en               in    1                     scan shift enable
test_mode             in    1                     test mode, opens every regional gate
scan_in               in    38                    scan chain inputs
scan_out              out   38                    scan chain outputs
====================  ====  ========  ==========  ==========================================

Scan chain inputs and outputs 4N to 4N+3 belong to ``u_portN``; 32 to 35 are
the top's core chains, 36 its link chain and 37 its ring chain. Until the
chains are stitched, the scan outputs are tied low.

3.2 Partition ``hdmi_port``
---------------------------

The partition's ports are listed by edge.

====================  ====  ========  ==========  ==========================================
Port                  Dir   Width     Clock       Function
====================  ====  ========  ==========  ==========================================
hdmi_data             in    60        rx_clk      TMDS characters
rx_clk                in    1                     recovered clock
rx_rst_n              in    1                     rx reset
core_clk              in    1                     gated core clock of this port
core_rst_n            in    1         core_clk    region reset, synchronous
rb_wr_valid           out   1         core_clk    write word valid
rb_wr_data            out   64        core_clk    write word (section 5.3)
rb_credit             in    1         core_clk    one write-queue entry freed
rate_mark             out   1         rx_clk      toggles at each active line start
rate_first            out   1         rx_clk      the line is the first active one of its frame
rate_symbols          out   14        rx_clk      symbols of the previous active line
status_locked         out   1         ring_clk    all channels locked and rx_clk running
status_irq            out   1         ring_clk    interrupt of this port
ring_clk              in    1                     ring clock
ring_rst_n            in    1                     ring reset
ring_in               in    9         ring_clk    ring from the west neighbour
ring_out              out   9         ring_clk    ring to the east neighbour
scan_en               in    1                     scan shift enable
test_mode             in    1                     test mode
scan_in               in    4                     chains: 0 and 1 rx, 2 core, 3 ring
scan_out              out   4                     chain outputs, tied low until stitched
====================  ====  ========  ==========  ==========================================

4 HDMI input
============

4.1 Character layout
--------------------

Each rx_clk cycle carries two 10-bit TMDS characters on each of the three
channels. The PHY does not align characters: the 20 bits of a channel are the
next 20 bits of its serial stream, and a character may start at any of the ten
bit offsets.

==========================  ==============================================
Bits of ``hdmi_data``       Content
==========================  ==============================================
[20c+9 : 20c]               channel c, first 10 serial bits of the cycle
[20c+19 : 20c+10]           channel c, next 10 serial bits
==========================  ==============================================

Within a channel, bit 20c is the earliest serial bit. A character q[9:0] is
sent q[0] first. Channel 0 carries HSYNC and VSYNC in control periods, channel
1 carries CTL0 and CTL1, channel 2 CTL2 and CTL3.

4.2 Character codes
-------------------

The four control tokens are the usual TMDS ones.

=============  ===============
C1 C0          q[9:0]
=============  ===============
0 0            0b1101010100
0 1            0b0010101011
1 0            0b0101010100
1 1            0b1010101011
=============  ===============

Video characters use TMDS 8b/10b coding, data-island characters TERC4, and
the guard bands the usual codes: video guard band 0b1011001100 on channels 0
and 2 and 0b0100110011 on channel 1; data-island guard band 0b0100110011 on
channels 1 and 2, with channel 0 carrying TERC4 of {1, 1, VSYNC, HSYNC}.

4.3 Periods
-----------

A control period is a run of control tokens. Its last eight characters are a
preamble when CTL3..CTL0 are 0001 (video follows) or 0101 (a data island
follows). A video data period starts with two guard-band characters and ends
at the next control token. A data island has two leading guard-band
characters, a whole number of 32-character packets, and two trailing
guard-band characters.

HSYNC and VSYNC are taken from channel 0 in control periods and from TERC4
bits 0 and 1 of channel 0 in data islands. Both are active high. A frame
starts at a rising edge of VSYNC, and VSYNC that is already high when the
port locks or when rx reset ends counts as a rising edge. DE is high for video characters and low
elsewhere. A video period may start and end at either character of a cycle.

4.4 Character alignment and lock
--------------------------------

Each channel's aligner tests all ten bit offsets in every cycle. A cycle is a
hit at an offset when both characters at that offset are control tokens.

- Unlocked: the aligner locks at an offset after 4 consecutive hit cycles at
  that offset.
- Locked: the aligner unlocks after 4,096 consecutive cycles without a hit at
  its offset, or after 8 consecutive cycles with a hit at another offset and
  none at its own.

The port is locked while all three channels are locked. Characters received
while a channel is unlocked are ignored, and video and data islands are
recognized only while the port is locked.

4.5 Channel deskew
------------------

The three channels may be skewed against each other by up to two characters
either way. At the end of each control period of at least 8 characters the
deskew aligns the first non-control character of each channel, provided that
all three arrive within four characters of each other, and keeps that
alignment until the next such end.

4.6 Descrambling
----------------

With ``SCRAMBLE_EN`` set, each channel has a 16-bit LFSR with polynomial
x^16 + x^5 + x^4 + x^3 + 1, seeded with 0xFFFF on channel 0, 0xFFFE on channel
1 and 0xFFFD on channel 2. The LFSR is reseeded at the end of every control
period of at least 8 characters. For each video or data-island character
(guard bands excepted) the LFSR advances eight steps, and its eight output
bits, first output in bit 0, are XORed into the decoded 8-bit value. A
TERC4 character uses the low four. Control characters and guard bands are not
scrambled and do not advance the LFSR. The output bit of a step is bit 15 of
the register before the shift, and the feedback is bit 15 XOR bit 4 XOR bit 3
XOR bit 2, shifted into bit 0.

4.7 Data-island packets
-----------------------

Each 32-character packet carries a header on channel 0 and four subpackets on
channels 1 and 2, as in HDMI. In character k (0 to 31), channel 0 TERC4 bit 2
is header bit k, channel 1 bit n is bit 2k of subpacket n and channel 2 bit n
is bit 2k+1 of subpacket n. Channel 0 bit 3 is 0 in character 0 and 1 in the
others.

The header is BCH(32,24): bytes HB0..HB2 in bits 0 to 23 and parity in bits 24
to 31. A subpacket is BCH(64,56): bytes SB0..SB6 in bits 0 to 55 and parity in
bits 56 to 63. Both use the generator 1 + x^6 + x^7 + x^8. The parity is
computed in an 8-bit register p, cleared before the first data bit. For each
data bit d, LSB first, f = d XOR p[0], p is shifted right by one, and p is
XORed with 0x83 when f is 1. Parity bit j of the codeword is then p[j]. A
single-bit error in a codeword is corrected and counted. Two errors make the
codeword uncorrectable, which is counted, and the packet is then not stored.
Three or more errors may be miscorrected, since the generator has the factor
1 + x.

Every packet is counted. A packet whose HB0 equals ``PKT_TYPE`` and whose
codewords were all correct or corrected is written to the packet store.

5 Stream processing
===================

5.1 Lines and frames
--------------------

An active line is a video data period. Its pixels are its video characters:
pixel i of a line is character i of each of the three channels, with the
decoded byte of channel 0, then channel 1, then channel 2.

5.2 Main-stream symbols
-----------------------

Each port's stream is sent as 9-bit symbols. Bit 8 is the control flag, and
bits 7 to 0 carry the byte.

========  ===========  ============================================
Symbol    Value        Use
========  ===========  ============================================
BS        0x1BC        blanking start, after every active line
BE        0x1FB        blanking end, before the first pixel
SF        0x1F7        stuff, carries nothing
VB-ID     0x000/0x001  after BS; bit 0 set only ahead of a frame
pixel     0x0nn        three symbols, channels 0, 1, 2
========  ===========  ============================================

For each active line the stream carries BE, three symbols for each pixel, BS
and VB-ID with bit 0 clear, and then SF symbols up to the end of the
rate-buffer word. Ahead of the first active line of a frame, BS and VB-ID with
bit 0 set are sent, directly followed by that line's BE.

A receiver discards every SF. The stream of a port, as transmitted, with its
SF symbols removed, is the sequence above.

5.3 Rate-buffer write word
--------------------------

The partition writes its stream in 64-bit words of seven symbols.

==============  ==================================================
Bits            Content
==============  ==================================================
[9k+8 : 9k]     symbol k, k = 0 to 6, symbol 0 first
[63]            parity: the XOR of all 64 bits is 0
==============  ==================================================

5.4 Write port and credits
--------------------------

``rb_wr_valid`` is high for one cycle per word. The partition holds four
credits after ``core_rst_n`` is released, spends one per word and regains one
for every cycle in which ``rb_credit`` is high. It writes only with a credit.
From the first ``core_clk`` edge at which ``core_rst_n`` is low,
``rb_wr_valid`` is low and credits return to four.

5.5 Crossing FIFO overflow
--------------------------

Pixels cross into core_clk through a FIFO of ``CDC_FIFO_DEPTH`` entries (even,
8 to 24, and 24 by default), each entry two characters' worth of pixels and
their line and frame markers. When it is full, the rx side drops what comes in
until the next active line start. One overflow event is counted for each line
that loses entries, so a line start that finds the FIFO still full counts
again. The first entry kept after a loss is marked, and the formatter then
closes the line that was cut short with BS and VB-ID (bit 0 clear) and its SF
padding before it sends anything else, so the stream stays framed. When the
first line of a frame is lost, its BS and VB-ID with bit 0 set are lost with
it.

5.6 Rate report
---------------

At the first pixel of each active line the partition toggles ``rate_mark`` and
in the same cycle sets ``rate_first`` (1 for the first active line of a frame)
and ``rate_symbols`` (three times the pixels of the previous active line, plus
3). They hold until the next active line starts. Rx reset clears
``rate_mark`` and ``rate_symbols`` to 0 and 3 and sets ``rate_first``, so a
line start that the top sees from the reset falls in a window that is
discarded.

6 Top datapath
==============

6.1 Rate buffers
----------------

Each stream has a rate buffer of 256 words (1,792 symbols) with a four-entry
write queue. A word that arrives while the buffer is full is dropped and
counted in ``RB_STATUS``. The controller frees a queue entry, and returns one
``rb_credit`` pulse, for every word written or dropped. A word is accepted
only while its port's region is running (section 8).

6.2 MTP and slots
-----------------

The link carries MTPs of 64 slots. A slot is one symbol on each of the four
lanes, lane 0 first. Slot 0 is the MTP header, and slots 1 to 63 are allocated
by the active table.

==================  ================================================
Slot content        Lanes 0..3
==================  ================================================
MTP header          0x11C on every lane
ACT header          the ACT symbol of section 6.5 on every lane
unallocated slot    0x000 on every lane
data slot           four consecutive symbols of the stream, or the last one
                    to three symbols of a line followed by SF (section 6.3)
stuff slot          SF on every lane
==================  ================================================

6.3 Fill rule
-------------

Each stream s has a rate r_s in slots per MTP (6.12 fixed point) and a
12-bit fraction acc_s. At each MTP, with A_s slots of the active table
allocated to s, the first n_s = min(A_s, floor(acc_s + r_s)) of those slots
are data slots and the rest stuff slots, and acc_s becomes the fractional
part of acc_s + r_s. While the stream holds more than 128 symbols (the
high-water mark, counting its rate buffer and the packer's queue), every
allocated slot is a data slot. The mark is judged once for each slot pair,
on what the stream holds when the pair is counted, less the symbols that
earlier pairs take. A data slot is sent as a stuff slot while fewer than
four of the stream's symbols are in the packer's queue, which holds words
read from the rate buffer at least three cycles earlier, unless the last of
them is the closing VB-ID or SF padding of a line. Those symbols are then
sent on the first lanes of the data slot, SF fills the other lanes, and the
stream's next symbol goes on lane 0 of its next data slot.

r_s is ``RATE_OVERRIDE`` when its enable is set, else the measured rate of
section 6.4 while it is valid, else 0. acc_s is cleared while port s is not
running and whenever a new table becomes active.

6.4 Payload calculator
----------------------

For each port, on each active line start (``rate_mark``) the calculator adds
``rate_symbols`` to a sum S and counts the MTPs M that have started since the
window began. A window begins at a line start and ends 64 line starts later.
S adds the ``rate_symbols`` of those 64 later line starts, and M counts the
MTPs that start strictly between the opening and the closing line start. The
window is discarded if any of those 64 line starts has ``rate_first`` set. At the
end of a window that is kept, the rate becomes floor(1024 S / M), which is
S / (4M) slots per MTP in 6.12 fixed point, saturated at 0x3FFFF, and is
marked valid. A new window begins at the line start that ends the last one.
The rate is held through vertical blanking, and cleared to invalid while the
port is not running.

6.5 Slot allocation
-------------------

Software writes the shadow table and then writes ``ALLOC_TRIGGER``. At the
next MTP header after the trigger, and only while the link is enabled, the
packer sends the ACT sequence in four consecutive MTP headers: 0x1BC, 0x1FB,
0x1FB, 0x1BC. At the start of the MTP that follows the fourth, the active table
is loaded from the shadow table as it stands in that cycle, and the trigger is
no longer pending. The new table governs slots 1 to 63 of that MTP onwards.
A link disable during the ACT sequence ends it, the trigger stays pending,
and the sequence starts again at the first MTP header after the next enable.
After the link is enabled the active table is empty until a trigger takes
effect.

6.6 Output FIFO and link side
-----------------------------

The packer writes each slot into a 16-entry, 72-bit FIFO as half an entry,
within six core cycles of counting the slot. Even slots fill bits [8:0] of each
lane, odd slots bits [17:9]. The slot counter advances one slot pair at a time,
and only when the FIFO, less the pairs still in the packer's pipeline, has a
free entry. Otherwise it waits, so the FIFO never overflows.

``dp_data`` holds lane l in bits [18l+17 : 18l], its first symbol in bits
[18l+8 : 18l]. A word is taken by the PHY at a rising edge of ``link_clk`` at
which ``dp_ready`` is 1, and the next word appears after that edge. If the
FIFO is empty then, the next word is all zero, and from the first word taken
from the FIFO after link reset onward this counts as an underflow. The link
side reports underflows to core_clk by a toggle, which link reset clears, so
a link reset while the toggle is 1 adds one to ``UNDERFLOWS``.

7 Register ring
===============

7.1 Frames
----------

The ring carries 9-bit symbols. Bit 8 marks the first symbol of a frame, and
a frame is six symbols in consecutive cycles. Symbols with bit 8 clear outside
a frame are idle.

==========  ==================================================
Symbol      Content
==========  ==================================================
0           {1, hops[3:0], code[3:0]}
1           register address
2 to 5      data bytes D0 (bits 7:0) to D3 (bits 31:24)
==========  ==================================================

Nodes are addressed by position. The ring runs from ``ring_in`` through the
top node and ports 0 to 7 back to ``ring_out``. Every node takes one ring_clk
cycle and decrements the hops field of each frame that passes it, modulo 16.
The node that receives a frame with hops = 0 is addressed, so hops is 0 for
the top node and N+1 for port N, and a frame leaves ``ring_out`` with hops
reduced by 9. Every symbol leaves ``ring_out`` exactly 10 cycles after it
entered ``ring_in``. A new bit 8 inside a frame starts a new frame, and the
cut frame is not executed.

7.2 Commands and answers
------------------------

A node acts on a frame that it receives with hops = 0 and a command code,
and replaces the code with its answer. Apart from the hops field, other
frames pass unchanged. Data bytes are replaced only in a DATA answer.

======  ========  ===========================================================
Code    Name      Meaning
======  ========  ===========================================================
0x1     WRITE     write D0..D3 to the address
0x2     READ      post a read of the address
0x3     COLLECT   fetch the result of the posted read
0x4     ACK       write or read accepted
0x5     BUSY      refused: a posted access of this node is still open
0x6     DATA      COLLECT answer: D0..D3 carry the register
0x7     NOTREADY  COLLECT answer: the read is still open
0x8     TIMEOUT   COLLECT answer: the other domain did not answer
0x9     ERROR     COLLECT answer: address unmapped, region not running,
                  or no read posted
======  ========  ===========================================================

The answer is decided when symbol 0 passes the node, from the node's state
in that cycle.

- Addresses 0x00 to 0x3F are the node's own ring_clk registers. A write takes
  effect after symbol 5, and a read completes at once.
- Addresses 0x40 to 0xFF are in another domain (core_clk at the top, rx_clk
  in a port) and are reached through the node's bridge. A write is posted:
  it is answered ACK and carried out later, in the order received. A read is
  posted and its result kept for COLLECT.
- The bridge is open from a remote access until the other domain
  acknowledges or 256 ring_clk cycles pass. After a time-out it drains
  until the other domain has finished its side of the handshake.
- A WRITE is answered BUSY, with no effect, while the bridge is open, and
  ACK otherwise. A remote WRITE that arrives while the bridge drains is
  dropped and sets the node's time-out flag.
- A READ is answered BUSY, with no effect, while the bridge is open or a
  result has not been collected, and ACK otherwise. A remote READ that
  arrives while the bridge drains ends with ERROR.
- Local registers therefore stay usable while a stopped rx_clk keeps the
  bridge draining.
- COLLECT answers DATA, TIMEOUT or ERROR once and then clears the result, or
  NOTREADY while the access is open. COLLECT with nothing posted answers
  ERROR.
- An access whose other domain has not answered within 256 ring_clk cycles
  ends with TIMEOUT (for a read) or sets the time-out flag of the node (for a
  write).
- Writes to read-only or unmapped addresses are answered ACK and ignored.

7.3 Bridges
-----------

A bridge holds the address, data and direction stable while its request is
up, and the other domain acknowledges after it has acted. Request and
acknowledge each pass a two-flop synchronizer. While the other domain is in
reset it does not acknowledge, except for an access that meets the first
clock edge of the reset, which is carried out and acknowledged, and the
reset wins over its write. A request still up when that reset ends is then
carried out.

7.4 FIFO reset handshake
------------------------

When one side of a FIFO enters reset it raises its reset flag and holds its
pointer. The other side, on seeing the flag through its synchronizer, clears
its own pointer and acknowledges. The first side clears its pointer once the
acknowledge returns, and lowers the flag when its reset has ended. Both sides
treat the FIFO as full and empty while either flag or acknowledge is up.

8 Regional gating
=================

The top gates core_clk in 13 regions. A port region is enabled by its bit of
``PORT_EN``, a rate-buffer pair region by either bit of its pair, and the
packer region by ``LINK_EN``.

Each region has four states. While core reset is in effect, and for four
cycles after it ends, every gate is open and every region reset is asserted.

============  ============  ===============  ==================================
State         Gate          Region reset     Next
============  ============  ===============  ==================================
RUN           open          released         CLOSING when the enable falls
CLOSING       open          asserted         CLOSED after 4 cycles
CLOSED        closed        asserted         OPENING when the enable rises
OPENING       open          asserted         RUN after 4 cycles
============  ============  ===============  ==================================

A rate-buffer controller is reset with its own port's region, not with its
pair. While a port's region is not running, the packer clears that stream's
queue, funnel, open reads and fraction, and the controller ignores its write
bus. The stream's symbols already taken from its queue when the region stops
running are still sent, the rest of the cut line is lost, and the stream's
slots are stuff slots until the restart. A register read of a region that is not running answers ERROR. In
``test_mode`` every gate is open.

9 Registers
===========

Bits that the tables below do not list read 0 and ignore writes.

9.1 Top node, ring_clk
----------------------

The top node's own registers are listed below. The ID gives the revision of
the top (section 9.5).

=======  ============  ====  ===========  =========================================
Addr     Name          Acc   Reset        Bits
=======  ============  ====  ===========  =========================================
0x00     ID            RO    0x5EC0000R   identification, R the revision
0x01     SCRATCH       RW    0            32 bits
0x02     PORT_LOCKED   RO    0            [7:0] ``status_locked`` of each port
0x03     NODE_STATUS   W1C   0            [0] posted write timed out
=======  ============  ====  ===========  =========================================

9.2 Core register block, core_clk, through the top node
-------------------------------------------------------

Registers marked P read ERROR while the packer region is not running, and R
while the port's rate-buffer pair region is not running.

=========  ===============  ====  ======  ====================================================
Addr       Name             Acc   Reset   Bits
=========  ===============  ====  ======  ====================================================
0x40       LINK_CTRL        RW    0       [0] LINK_EN, [15:8] PORT_EN[7:0]
0x41       ALLOC_TRIGGER    RW    0       write bit 0 = 1 to trigger; read [0] pending
0x42       IRQ_STATUS       W1C   0       [7:0] port ``status_irq`` (level, not cleared),
                                          [8] rate-buffer overflow, [9] link underflow,
                                          [10] parity error, [11] new slot table in
                                          effect (revision 3 only)
0x43       IRQ_ENABLE       RW    0       enables for IRQ_STATUS
0x44       MTP_COUNT        RO P  0       MTPs sent since the link was enabled, each
                                          counted when its header slot is counted
0x45       ADV_CYCLES       RO P  0       cycles in which the slot counter advanced
0x46       UNDERFLOWS       RO    0       link underflows
0x47       PARITY_ERRORS    RO P  0       words read with bad parity
0x48-4F    SHADOW_TABLE     RW    0       slot 8i+j in bits [4j+3:4j]: [3] allocated,
                                          [2:0] stream; slot 0 is ignored
0x50-57    RATE_OVERRIDE    RW    0       [31] enable, [17:0] rate, 6.12
0x58-5F    RATE             RO P  0       [31] valid, [17:0] measured rate, 6.12,
                                          which reads 0 while [31] is 0
0x60-67    RB_STATUS        RO R  0       [8:0] words in the rate buffer's SRAM,
                                          without its write queue and the packer's
                                          queue, [31:16] words dropped
0x68       GATE_STATUS      RO    0       [12:0] region running: [7:0] ports,
                                          [11:8] pairs, [12] packer
=========  ===============  ====  ======  ====================================================

In revision 3, IRQ_STATUS[11] is set in the cycle in which the active table is
loaded from the shadow table by a pending trigger (section 6.5), and at no other
time: a trigger that is still pending, a second trigger while one is pending
and a link disable leave it as it is. Like bits [10:8], it is cleared by a
write of 1 and by the core reset, and an event in the cycle of a clearing write
leaves it set. IRQ_ENABLE[11] enables it into ``irq``. In revisions 1 and 2
both bits read 0 and writes to them have no effect.

``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered. ``port_status``
bit N is ``status_locked`` of port N, synchronized into core_clk, AND port
N's region running, registered.

The words dropped of RB_STATUS, UNDERFLOWS and PARITY_ERRORS count errors
since their reset. The words dropped and PARITY_ERRORS are cleared with their
region (section 8), UNDERFLOWS with the core reset. How the counters behave at
the top of their range depends on the revision (section 9.5).

9.3 Port node, ring_clk
-----------------------

Each port node has its own registers.

=======  ============  ====  ===========  ==========================================
Addr     Name          Acc   Reset        Bits
=======  ============  ====  ===========  ==========================================
0x00     ID            RO    0x5EC10001   identification
0x01     SCRATCH       RW    0            32 bits
0x02     STATUS        RO    0            [0] rx locked, [1] rx_clk running,
                                          [2] ``status_locked``
0x03     IRQ_STATUS    W1C   0            [0] ``status_locked`` fell,
                                          [1] ``status_locked`` rose,
                                          [2] rx_clk stopped, [3] rx_clk returned,
                                          [4] posted write timed out
0x04     IRQ_ENABLE    RW    0            enables for IRQ_STATUS
=======  ============  ====  ===========  ==========================================

``status_irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE. rx_clk counts as
stopped when no rx_clk edge has been seen for 256 ring_clk cycles, and
``status_locked`` is then 0. From the assertion of ``rx_rst_n``,
``status_locked`` and STATUS bits 0 and 2 read 0 within three ring_clk
cycles and stay 0 until the port locks again, whether or not rx_clk runs.
rx_clk edges are not counted while the rx reset is in effect, so an rx reset
held for 256 ring_clk cycles or more reports rx_clk as stopped. After ring
reset rx_clk counts as running, so bits 2 and 3 are set only by a later stop
or return.

9.4 Port rx registers, rx_clk, through the port node
----------------------------------------------------

The rx registers are cleared by ``rx_rst_n``.

=========  ===============  ====  ======  ==========================================
Addr       Name             Acc   Reset   Bits
=========  ===============  ====  ======  ==========================================
0x40       RX_CTRL          RW    0x8200  [0] SCRAMBLE_EN, [15:8] PKT_TYPE
0x41       RX_STATUS        RO    0       [2:0] channel locked, [3] port locked
0x42       H_TOTAL          RO    0       characters per line, last full line
0x43       H_ACTIVE         RO    0       pixels in the last active line
0x44       V_TOTAL          RO    0       lines per frame, last full frame
0x45       V_ACTIVE         RO    0       active lines in the last full frame
0x46       OVERFLOWS        RO    0       crossing FIFO overflow events
0x47       PKT_COUNT        RO    0       packets received
0x48       BCH_CORRECTED    RO    0       codewords corrected
0x49       BCH_FAILED       RO    0       codewords not correctable
0x50-57    PKT_STORE        RO    0       word 0x50: [23:0] HB0..HB2; words
                                          0x51 to 0x57: subpacket bytes
=========  ===============  ====  ======  ==========================================

The packet store holds 31 bytes: HB0 to HB2 and, for subpackets 0 to 3, bytes
SB0 to SB6. Byte b of the 28 subpacket bytes (b = 7n + k for subpacket n, byte
k) is in word 0x51 + b/4, bits [8(b mod 4)+7 : 8(b mod 4)].

Lines are counted from HSYNC rising edge to HSYNC rising edge, frames from
VSYNC rising edge to VSYNC rising edge. A VSYNC that is already high at lock
or at the end of rx reset starts a frame, so the first V_TOTAL and V_ACTIVE
reported after lock or rx reset may be short.

9.5 Revisions of the top
------------------------

Three revisions of the top exist. They differ only in the ID, in the error
counters of the core register block and in bit 11 of IRQ_STATUS and
IRQ_ENABLE, as the table below gives. The partition, the ports, every other
register and the MTP output are the same in all three.

==========  ===========  ==================================  ========================
Revision    ID           Error counters at the top of        IRQ_STATUS[11] and
                         their range                         IRQ_ENABLE[11]
==========  ===========  ==================================  ========================
1           0x5EC00001   wrap to 0 and go on counting        read 0
2           0x5EC00002   hold at all ones until their reset  read 0
3           0x5EC00003   as revision 2                       new slot table in effect
                                                             (section 9.2)
==========  ===========  ==================================  ========================

In revisions 2 and 3 the words dropped of each RB_STATUS word hold at 0xFFFF, and
UNDERFLOWS and PARITY_ERRORS at 0xFFFFFFFF. PARITY_ERRORS can count up to
eight words in one cycle, and a sum that would pass 0xFFFFFFFF gives
0xFFFFFFFF. A counter that holds still sets its IRQ_STATUS bit on each new
error, and its reset clears it to 0 as in revision 1.

10 Requests that meet
=====================

The outcome, or that the order is free, is given below for every case in
which two requests can meet on one address or resource.

============================================  ===============================================
Case                                          Outcome
============================================  ===============================================
Packer read and write-queue write on one      The read is done; the write waits in the queue.
SRAM in one cycle
Shadow-table write while a trigger is         The copy takes the table as it stands in the
pending                                       cycle of the copy; a write that arrives before
                                              then is included.
A second trigger while one is pending         No effect.
Ring write and read of one register           Carried out in ring order; a read posted after
                                              a write to the same address returns the
                                              written value.
Access to a region that is not running        Reads answer ERROR; every writable register
                                              is in an ungated domain.
Enable change during traffic                  The region goes through CLOSING or OPENING;
                                              words on the write bus of a closing port are
                                              ignored, and the stream restarts at a line
                                              start on lane 0.
Word arriving at a full rate buffer           Dropped and counted; the credit returns.
============================================  ===============================================
