.. ===========================================================================
.. integration.rst
.. Block integration notes for the chip team
.. ===========================================================================

==============================
Secunda-MST integration notes
==============================

1 Design
========

Secunda-MST is delivered as one hard block, ``secunda_mst``, in ASAP7. It
contains eight copies of the port partition ``hdmi_port`` (``u_port0`` to
``u_port7``, west to east), eight 256 x 64 SRAM rate buffers, the MTP
packer and the core clock trunk with its 13 regional clock gates. Its
outline is an L around a notch that is left for the DP transmit PHY. The
chip sees the ports of ``secunda_mst`` only, and the partition is handed
off as well so that the block can be timed and checked flat.

Behaviour at the ports and the registers is specified in the Secunda-MST
interface specification, and the structure of the block in the Secunda-MST
design specification. Measured figures change with each layout, so they are
given with the run that made them or left to the documents that record
them.

2 Outline and pins
==================

2.1 Outline
-----------

Coordinates are in microns from the block's south-west corner. The outline
is listed below.

========================  ==========================================
Item                      Value
========================  ==========================================
Bounding box              484.542 x 281.610
South leg                 0 to 484.542 in x, 0 to 112.590 in y
West leg                  0 to 100.008 in x, 112.590 to 281.610 in y
Die area                  71,457.9 um2
Notch, outside the block  100.008 to 484.542 in x, 112.590 to 281.610
                          in y (384.534 x 169.020)
Core margin               1.08 inside every edge
========================  ==========================================

The die polygon, as written in the DEF, runs (0, 0), (0, 281.610),
(100.008, 281.610), (100.008, 112.590), (484.542, 112.590) and
(484.542, 0).

2.2 Keep-outs
-------------

The block occupies the whole L on every metal layer from M1 to M9, so the
chip routes nothing over it. The notch belongs to the chip and is reserved
for the DP transmit PHY. The DP pins stand on the notch's west edge, 0.1 um
inside the west leg, because the router treats the outside of the die as
metal and an M4 line end at the edge broke the end-of-line spacing rule.
A chip wire to a DP pin therefore reaches 0.1 um into the block's outline.

The hard macros inside the block are placed as listed below. The SRAMs are
instances of the ``fakeram_256x64`` model (16.72 x 42.0 um), whose
footprint a real SRAM must match (section 9).

==============================================  ==============  ==============================  ===========
Instances                                       Master          Lower-left corners              Orientation
==============================================  ==============  ==============================  ===========
``u_port0`` to ``u_port7``                      hdmi_port       x 8.112, 67.920, 127.680,       R0
                                                                187.488, 247.296, 307.056,
                                                                366.864, 426.624, all at
                                                                y 5.424
``u_rbN.u_sram``, N = 2, 3, 6, 7                fakeram_256x64  x 1.080, 31.800, 51.488,        MY, R0,
                                                                82.208, all at y 113.712        MY, R0
``u_rbN.u_sram``, N = 0, 1, 4, 5                fakeram_256x64  x 1.080, 31.800, 51.488,        R180, MX,
                                                                82.208, all at y 195.672        R180, MX
==============================================  ==============  ==============================  ===========

2.3 Pins of the top
-------------------

The pins of ``secunda_mst`` are listed below by edge, with the centre of
each pin. Every signal pin is 0.084 x 0.024 um, its long side across the
edge. The north edge, the east edge and the notch's south edge carry no
pin. A south pin's x is given from the lower-left corner of its partition
(section 2.2).

===========  ========================================  =====  =============================================
Edge         Pins                                      Layer  Position
===========  ========================================  =====  =============================================
South        ``hdmiN_data[59:0]``                      M5     y 0, x 1.644 to 36.108 from ``u_portN``
South        ``rx_rst_nN``                             M5     y 0, x 10.284 from ``u_portN``
South        ``rx_clkN``                               M5     y 0, x 25.068 from ``u_portN``
West         ``scan_en``                               M4     x 0, y 8.076
West         ``test_mode``                             M4     x 0, y 9.468
West         ``scan_in[31:0]``, ``scan_out[31:0]``     M4     x 0, y 10.812 to 96.684, ``scan_in[k]``
                                                              then ``scan_out[k]`` from k = 0
West         ``core_rst_n``                            M4     x 0, y 104.412
West         ``core_clk``                              M4     x 0, y 105.420, the middle of the bus
                                                              strip at the elbow
West         ``ring_in[8:0]``                          M4     x 0, y 240.156 to 247.932
West         ``ring_clk``                              M4     x 0, y 248.940
West         ``ring_rst_n``                            M4     x 0, y 249.900
West         ``ring_out[8:0]``                         M4     x 0, y 250.860 to 258.684
West         ``irq``                                   M4     x 0, y 259.644
West         ``port_status[7:0]``                      M4     x 0, y 260.604 to 267.420
West         ``scan_in[37:32]``, ``scan_out[37:32]``   M4     x 0, y 268.428 to 279.132, ``scan_in[k]``
                                                              then ``scan_out[k]`` from k = 32
Notch west   ``link_clk``                              M4     x 99.866, y 239.916
Notch west   ``link_rst_n``                            M4     x 99.866, y 240.492
Notch west   ``dp_ready``                              M4     x 99.866, y 241.020
Notch west   ``dp_data[71:0]``                         M4     x 99.866, y 241.548 to 279.324, bit 0
                                                              lowest
Supply       ``VDD``, ``VSS``                          M9     the M9 straps of section 3.1
===========  ========================================  =====  =============================================

Each south pin stands straight below the partition pin that it feeds, so
the block holds only an input buffer between them.

2.4 Pins of the partition
-------------------------

The pins of ``hdmi_port`` are listed below by edge, from its abstract.
Coordinates are from the partition's own lower-left corner, and the
partition is 49.788 x 93.96 um.

=====  =================================================================  =====  ====================
Edge   Pins                                                               Layer  Position
=====  =================================================================  =====  ====================
South  ``hdmi_data[59:0]``                                                M5     x 1.644 to 36.108
South  ``rx_rst_n``                                                       M5     x 10.284
South  ``rx_clk``                                                         M5     x 25.068
North  ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``    M5     x 5.100 to 5.964
North  ``status_locked``, ``ring_clk``, ``ring_rst_n``, ``status_irq``    M5     x 7.692 to 10.188
North  ``core_rst_n``, ``core_clk``, ``rb_credit``, ``rb_wr_valid``       M5     x 11.148 to 14.892
North  ``rb_wr_data[63:0]``                                               M5     x 16.524 to 40.332
North  ``rate_first``, ``rate_mark``, ``rate_symbols[13:0]``              M5     x 41.868 to 43.308
West   ``ring_in[8:0]``                                                   M4     y 77.004 to 80.460
East   ``ring_out[8:0]``                                                  M4     y 76.044 to 77.964
=====  =================================================================  =====  ====================

The north pins lie at y 93.96 and the south pins at y 0. The supply pins
are the M5 straps of section 3.1.

2.5 Layers
----------

The layers that each level uses are listed below.

============  ================  ==========================  ============  ======================
Level         Signal routing    Supply grid                 Supply pins   Free above the level
============  ================  ==========================  ============  ======================
hdmi_port     M2 to M5          rails on M1 and M2, M5      M5            M6 to M9, which the
                                straps                                    top uses over it
secunda_mst   M2 to M7          rails on M1 and M2, straps  M9            no metal layer, Pad
                                on M5 to M9                               for the bumps
============  ================  ==========================  ============  ======================

Both levels use M1 inside their cells. Over the partitions the top carries
its write buses on M6 along the north of the partition row and its grid on
M6 to M9.

3 Power
=======

3.1 Rails and grid
------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at the kit's
nominal 0.7 V. The straps of the top's grid are listed below. Pitch is
from one strap of a net to the next of the same net, and spacing is the gap
between a ``VDD`` strap and the ``VSS`` strap beside it. Widths, pitches and
spacings are in microns.

======  ==========  =====  =====  =======  ===============================
Layer   Direction   Width  Pitch  Spacing  Strap centres
======  ==========  =====  =====  =======  ===============================
M1, M2  along rows  0.018  0.54   0.252    every row boundary
M5      vertical    0.12   5.4    0.072    ``VSS`` x 2.28, ``VDD`` x 2.472,
                                           then every 5.4
M6      horizontal  0.544  10.8   2.256    under the M8 strap of its net
M7      vertical    0.288  10.8   2.512    under the M9 strap of its net
M8      horizontal  1.6    10.8   1.2      ``VSS`` y 3.08, ``VDD`` y 5.88,
                                           then every 10.8
M9      vertical    1.6    10.8   1.2      ``VSS`` x 3.08, ``VDD`` x 5.88,
                                           then every 10.8
======  ==========  =====  =====  =======  ===============================

The rails join the M5 straps through stacked vias, and above M5 each
connection joins adjacent layers, M5 to M6, M6 to M7, M7 to M8 and M8 to
M9. The M9 straps are the supply pins, 45 of each net, and the chip's grid
meets the block on them at the bumps of section 3.2. Each pin shape covers
its whole strap, from y 1.071 to 111.590 across the south leg, and to
y 280.539 for the nine straps of each net that run up the west leg.

The partition's grid has rails on M1 and M2 under every row and vertical
M5 straps, 0.12 um wide at a 5.4 um pitch, ``VSS`` at x 2.28 and ``VDD`` at
x 2.472 from its own origin, from y 1.057 to 92.903. These straps are its
supply pins, and the top joins them from its M6 straps south of the bus
band. The top has no M6 or M7 strap and no supply via in the bus band, the
35 um over the north of the partition row, which its write buses take, and
its M7 straps start 1.08 um north of the partitions' north edge.

3.2 Bumps
---------

The block is fed from bumps of 16 um pads at a 50 um pitch on each rail.
The ``VSS`` bumps lie half a pitch north of the ``VDD`` bumps in the same
columns, so that the 100 um west leg holds two columns of each rail. A site
is used only where the whole pad lies inside the L. The sites are listed
below.

======  ====================================  ====================  =====
Rail    Columns, x                            Rows, y               Sites
======  ====================================  ====================  =====
VDD     25 to 475 every 50                    25, 75                20
VDD     25, 75                                125, 175, 225         6
VSS     25 to 475 every 50                    50, 100               20
VSS     25, 75                                150, 200, 250         6
======  ====================================  ====================  =====

Sign-off feeds each bump at three points on every M9 strap of its rail that
passes under the pad, at the pad's centre and 5.333 um north and south of
it, which gives 117 feed points on each rail. The feed points are generated
from the routed DEF by ``flow/secunda_mst/bumps.py``, and the layout with
the M5 to M9 grid gives the same points as the layout before it.

3.3 IR drop and power
---------------------

The IR-drop limit of 3% of the supply is shared between the levels,
because their drops add, as the Secunda-MST design specification, section
6.3, derives. The shares and the power assumed for the SRAMs are listed
below.

=================================  ==============================
Item                               Value
=================================  ==============================
Static drop, partition share       0.5%, 3.5 mV at 0.7 V
Static drop, top share             2.5%, 17.5 mV
Static drop, whole block           3%, 21 mV
Power of each SRAM, assumed        4 mW, 32 mW for all eight
=================================  ==============================

The SRAM power is an assumption of the specification, not a figure of the
SRAM's views, so the top's drop is an estimate. The drops measured on each
level are recorded in *Run 22: release 1.1, make signoff and the release
bars*: 0.18% in the partition, and 2.42% on VDD and 2.09% on VSS at the
top, both at the SRAM on the west leg's edge. The workload power is
2.85 mW for the partition and 101.0 mW for the top in the same run.

3.4 Power baseline
------------------

The power of each level by the sign-off command's groups (clock network,
sequential, combinational, macros, pads and leakage) and the share of each
clock tree are given in the Secunda-MST power baseline, generated by ``make
power-table`` from the release run that it names. The figures are at TT in
``func``, with the activity of the bench run ``workload`` simulated on the
routed netlist and extracted parasitics. The top's macro group holds the
eight partitions at their own run's power and the SRAMs with the assumed
4 mW each. A clock tree's figure is that of its buffers, inverters and
clock gates, and the registers' clock pins count as sequential. The
baseline is the reference for later power work.

4 Clocks
========

4.1 Entry points
----------------

The clocks are asynchronous to each other. Their pins and the limits of the
specification on the block's own insertion, from the pin to every sink, are
listed below.

============  ==========================  ===========  ===========  ==========
Clock         Pin                         Period (ns)  Insertion    Skew
                                                       limit (ps)   limit (ps)
============  ==========================  ===========  ===========  ==========
core_clk      west, M4, y 105.420         0.941        595          100
rx_clk0 to 7  south, M5, below u_portN    3.333 or     350          80
                                          longer
link_clk      notch west, M4, y 239.916   2.469        350          80
ring_clk      west, M4, y 248.940         10.0         none         none
============  ==========================  ===========  ===========  ==========

The core_clk limit counts every sink, the leaves inside the partitions
included. rx_clkN reaches only the sinks of ``u_portN``. The chip balances
its own clock against the block's insertion for every port whose budget
counts from the mean clock arrival at the block's registers (section 6.2).
For the PHY ports in ``func``, whose budgets count from the clock pin, the
chip keeps each PHY's data matched to its clock up to the block's pins
instead. The measured insertion and skew of each clock are given in the
Secunda-MST clock figures, section 2 against the limits, section 3 for each
core_clk region and section 4 for the other clocks, each with the run that
it comes from.

4.2 Margins assumed
-------------------

The block was timed with the margins below. The uncertainty must cover the
jitter of each clock as it arrives at the pin, and the chip must not time
the block with less.

================================  ==============================================
Item                              Value
================================  ==============================================
Setup uncertainty, func           3% of the period rounded up to 0.1 ps,
                                  28.3 ps core_clk, 100.0 ps rx_clkN,
                                  74.1 ps link_clk, 300 ps ring_clk
Setup uncertainty, shift          300 ps on every clock
Hold uncertainty                  10 ps on every clock, both modes
Derate, cells and nets            0.95 early, 1.05 late
Derate, SRAM cells                0.90 early, 1.10 late
Clock source latency              none
Driver of every input             ``BUFx4_ASAP7_75t_L``, clocks included
Load on every output              4 fF
================================  ==============================================

The SRAMs take twice the usual derate because their only Liberty view is
typical, so every SS and FF figure of a path through an SRAM is an
estimate.

4.3 Regional gates
------------------

core_clk is gated in 13 regions at taps of the trunk, where each gate's
enable flop sits beside the gate on an ungated leaf. The taps are placed as
the Secunda-MST core clock trunk plan, section 3, gives. The gates, the
enable that opens each and its bit of ``GATE_STATUS`` are listed below.

==================  =====================================  ============================  ===========
Gate instance       Region                                 Opened by                     GATE_STATUS
==================  =====================================  ============================  ===========
``u_gate_portN``    core side of ``u_portN``, N = 0 to 7   ``PORT_EN[N]``                bit N
``u_gate_rb01``     ``u_rb0``, ``u_rb1``, controllers      ``PORT_EN[0]`` or ``[1]``     bit 8
``u_gate_rb23``     ``u_rb2``, ``u_rb3``, controllers      ``PORT_EN[2]`` or ``[3]``     bit 9
``u_gate_rb45``     ``u_rb4``, ``u_rb5``, controllers      ``PORT_EN[4]`` or ``[5]``     bit 10
``u_gate_rb67``     ``u_rb6``, ``u_rb7``, controllers      ``PORT_EN[6]`` or ``[7]``     bit 11
``u_gate_pack``     packer, core side of the output FIFO   ``LINK_EN``                   bit 12
==================  =====================================  ============================  ===========

``LINK_EN`` is bit 0 and ``PORT_EN[7:0]`` bits 15 to 8 of ``LINK_CTRL``
(core register 0x40), and ``GATE_STATUS`` is core register 0x68. Both are
reached through the top node of the register ring (hops 0), as the
Secunda-MST interface specification, section 7, gives. Software opens a
region by setting its enable and closes it by clearing it. On a falling
enable the region's reset is asserted with the gate still open for four
core_clk cycles, and the gate then closes. On a rising enable the gate
opens with the reset still asserted for four cycles, and the reset is then
released. A region counts as running in ``GATE_STATUS`` only once its reset
is released, and a read of a register in a region that is not running is
answered ERROR. While core reset is in effect and for four cycles after it,
every gate is open and every region reset is asserted. In ``test_mode``
every gate is open. The states are specified in the Secunda-MST interface
specification, section 8.

5 Resets
========

5.1 Reset ports
---------------

Every reset port is active low and is synchronized in its own domain by a
two-flop synchronizer whose flops are cleared asynchronously. Assertion
therefore takes effect even while the domain's clock is stopped, and the
domain leaves reset two clock edges after the port is released. A reset
must be held for at least two cycles of its running clock to clear the
logic behind the synchronizer. The ports are listed below.

==============  ==========  ===================  =========================
Reset           Domain      Least assertion      Bound from the pin,
                                                 func / shift (ps)
==============  ==========  ===================  =========================
``rx_rst_nN``   rx_clkN     2 rx_clkN cycles,    941 / 5,000
                            6.7 ns at 3.333 ns
``core_rst_n``  core_clk    2 cycles, 1.9 ns     941 / 5,000
``link_rst_n``  link_clk    2 cycles, 4.9 ns     941 / 5,000
``ring_rst_n``  ring_clk    2 cycles, 20 ns      941 / 5,000
==============  ==========  ===================  =========================

The bound is a maximum delay from the pin with clock latency ignored, and
the reset ports have no hold relation to any clock, so the chip may drive
them asynchronously. The bound is longer in ``shift``, because with
``test_mode`` at 1 every reset bypasses its synchronizer and reaches every
register of its domain directly. ``core_rst_n`` also resets every core_clk
region through gate control.

Each domain can be reset alone, and the state of the other domains is
kept. The crossing FIFOs and register bridges follow the reset rules of
sections 7.3 and 7.4 of the interface specification. An ``rx_rst_nN`` pulse
that arrives while rx_clkN is stopped is kept by the synchronizer and takes
effect when the clock returns, and the port's lock status reads 0 from the
assertion all the same.

5.2 Power-up
------------

No order between the domains is required, because of the handshakes above.
The sequence below is recommended. The project's four-state reset check
applies it with every clock running, holds every reset for 40 ring_clk
cycles and releases them together.

#. Hold ``test_mode`` and ``scan_en`` low.
#. Assert every reset port with core_clk, link_clk and ring_clk running.
   An rx_clkN may be stopped, and its domain then leaves reset two edges
   after the clock starts.
#. Hold every reset for at least two cycles of ring_clk, the slowest clock
   (20 ns).
#. Release the resets, together or in any order.

After core reset every region stays closed until software sets its enable,
because ``LINK_CTRL`` resets to 0. Register accesses through the ring are
possible once ``ring_rst_n`` is released, and core registers answer once
``core_rst_n`` is released too.

6 Constraints by mode
=====================

6.1 Modes
---------

The block has two modes, listed below. A capture mode is not constrained.

======  ==========================================  ==========================
Mode    Clocks                                      Case analysis
======  ==========================================  ==========================
func    periods of section 4.1                      ``test_mode`` 0,
                                                    ``scan_en`` 0
shift   every clock 10 ns (100 MHz)                 ``test_mode`` 1,
                                                    ``scan_en`` 1
======  ==========================================  ==========================

6.2 Port budgets
----------------

The port budgets of the top are listed below, as the block's constraints
and its sign-off configuration hold them. They are the delays of
set_input_delay and set_output_delay. An input's delay is the time after
the clock edge at the reference at which the chip presents the data. An
output's maximum is the time before the capturing edge at which the chip
needs the data at the block's pin, and its minimum is the chip's hold
requirement. A budget against the clock pin counts from the ideal edge at
the block's pin, and a budget against the mean arrival from the mean
arrival of the clock at the block's registers of that clock.

==================================  ============  =====  ==============  ================================
Ports                               Clock         Dir    Min, max (ns)   Reference
==================================  ============  =====  ==============  ================================
``hdmiN_data[59:0]``                rx_clkN       in     1.5, 1.5        clock pin, both modes
``dp_ready``                        link_clk      in     1.1, 1.1        clock pin in func, mean arrival
                                                                         in shift
``dp_data[71:0]``                   link_clk      out    0, 1.1          clock pin in func, mean arrival
                                                                         in shift
``ring_in[8:0]``                    ring_clk      in     5.0, 5.0        mean arrival
``ring_out[8:0]``                   ring_clk      out    0, 5.0          mean arrival
``irq``, ``port_status[7:0]``       core_clk      out    0, 0.47         mean arrival
``scan_in[k]``, ``scan_out[k]``     chain clock   both   0, 30% of its   mean arrival
                                                         period
==================================  ============  =====  ==============  ================================

The HDMI PHY data are valid 1.5 ns after the edge of rx_clkN at the block's
pin, and the DP transmit PHY presents ``dp_ready`` 1.1 ns after the edge of
link_clk and needs ``dp_data`` 1.1 ns before its capturing edge. The scan
budget is 3 ns in ``shift``, and in ``func`` 282.3 ps on core_clk, 999.9 ps
on rx_clkN, 740.7 ps on link_clk and 3 ns on ring_clk. The chains and their
clocks are given in section 7. The budgets that the
top gives each partition are derived in the Port partition constraints and
floorplan, section 2.

6.3 Exceptions
--------------

The block has no full false path and no clock group. Each crossing between
asynchronous clocks is bounded by a maximum delay with clock latency
ignored, and has no hold check. The exceptions of the top are listed below.
Those inside a partition are given in the Port partition constraints and
floorplan, section 3.

==============================================================  ===================  ====================================
Paths                                                           Bound (ps)           Scheme
==============================================================  ===================  ====================================
ring_clk to core_clk, core_clk to ring_clk                      941                  register bridge, held request and
                                                                                     answer
core_clk to link_clk, link_clk to core_clk                      941                  output FIFO, underflow toggle
rx_clkN to core_clk                                             1,291                rate report behind the synchronized
                                                                                     ``rate_mark``
Through each partition's ``status_locked``, ``status_irq``      3,000                two-flop synchronizers in core_clk
Reset ports                                                     941 func,            reset synchronizers, or every
                                                                5,000 shift          register of the domain in shift
==============================================================  ===================  ====================================

7 Scan
======

7.1 Shift
---------

The block has 38 scan chains, each on one clock. Every scan flop is
``SDFHx1``, and each flop's ``QN`` drives the next flop's ``SI``.
Reset synchronizer flops and the first stage of every synchronizer are not
on a chain. The signals in shift are listed below.

===================  ===================================================
Signal               In shift
===================  ===================================================
``scan_en``          1
``test_mode``        1, which opens every regional gate and makes every
                     reset follow its port
every clock          100 MHz
every reset port     held high (inactive)
``scan_in[k]``       changed after the falling edge, read before the rising
===================  ===================================================

Chains 4N to 4N+3 pass straight from their ports into ``u_portN`` and
back, and the top adds no flop to them. Chains 32 to 35 are the top's
core_clk chains, 36 its link_clk chain and 37 its ring_clk chain. Where one
of the top's chains passes from one clock region to another, a lockup latch
(``scan_lockup_*``, a DLL cell on the launching flop's clock) is placed
between the two flops. A lockup latch adds no shift cycle, so a chain's
length in cycles is its number of flops. A chain marked inverted gives the
complement of its input at ``scan_out``.

7.2 Chains
----------

The chains of the routed top are listed below, as traced from its netlist
by ``tests/scan/scan_shift.py`` with its ``--table`` option, which writes
the table only when every chain passes the scan shift simulation.

.. include:: scan_chains.rst

8 Hand-off views
================

8.1 Views
---------

``make handoff-hdmi_port`` and ``make handoff-secunda_mst`` write the views
of a routed level into ``build/LEVEL/handoff/``. The files are listed below,
with the corner of each and what each rests on.

=======================================  ========  ===========================================
File                                     Corner    Rests on
=======================================  ========  ===========================================
``LEVEL.gds``                            none      the routed layout with fill, merged with
                                                   the kit's cells, and for the top with the
                                                   partition's GDS
``LEVEL.lef``                            none      the routed database, abstract with the
                                                   outline, pins and obstructions
``LEVEL_ss.lib``                         SS        the routed database, its SPEF, the func
                                                   constraints without driving cells, the
                                                   kit's SS cells
``LEVEL_tt.lib``                         TT        as above, the kit's TT cells
``LEVEL_ff.lib``                         FF        as above, the kit's FF cells
``LEVEL_shift_ss.lib``                   SS        as ``LEVEL_ss.lib``, from the shift
                                                   constraints without driving cells
``LEVEL_shift_tt.lib``                   TT        as above, the kit's TT cells
``LEVEL_shift_ff.lib``                   FF        as above, the kit's FF cells
``LEVEL.v``                              none      the routed netlist
``LEVEL.spef``                           one set   the flow's extraction with the kit's RC
                                                   rules, used at every corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  SS        the mode's constraints read on the routed
                                                   database behind the clock tree, with the
                                                   kit's SS cells and the SPEF
=======================================  ========  ===========================================

The views that serve each mode are listed below. The LEF, GDS, netlist and
SPEF serve both.

=====  ========================================================  ===================
Mode   Liberty at SS, TT and FF (library of the same name)       Constraints
=====  ========================================================  ===================
func   ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``        ``LEVEL_func.sdc``
shift  ``LEVEL_shift_ss.lib``, ``LEVEL_shift_tt.lib``,           ``LEVEL_shift.sdc``
       ``LEVEL_shift_ff.lib``
=====  ========================================================  ===================

Each Liberty view is written in a session of its own with propagated
clocks, and the top's views of each mode rest on the partition's views of
the same mode and corner. In ``shift`` the case analysis holds ``scan_en``
and ``test_mode`` at 1, so every reset port reaches every register of its
domain, and each chain's ``scan_in`` has setup and hold and its
``scan_out`` an arc in the shift views. In the hand-off constraints every
budget that counts from the mean clock arrival is written against one
register clock pin of the domain, so the files read without the sign-off
command's SDC procedures. That register is chosen with the SPEF read, as
sign-off chooses it. The partition's obstructions cover M1 to M5 over its
whole outline.

The top's netlist and SPEF hold each partition as an instance of
``hdmi_port`` and each SRAM as an instance of ``fakeram_256x64``, so flat
timing of the block reads the partition's netlist and SPEF beside them.
The top's views rest on the partition's views at the same corner, and on
the ``fakeram_256x64`` SRAM model, which has a LEF, a typical Liberty view
and no layout. The SRAM cells are therefore empty in the top's GDS, and the
top's SS and FF Liberty views and every SS or FF figure of a path through
an SRAM are estimates. The top's TT view rests on the SRAM's typical view
at its own corner.

The top's abstract LEF has the bounding box as its size, 484.542 x
281.610 um. Its obstructions cover every layer from M1 to M9 over the two
rectangles of the L only, the south leg (0 to 484.542 by 0 to 112.590) and
the west leg (0 to 100.008 by 112.590 to 281.610), so the notch stays free
for the PHY. Pad is left free over the whole block, since the chip reaches
the ``VDD`` and ``VSS`` pins, the M9 shapes of section 3.1, by V9 cuts from
its Pad straps. On M4 and M5 the obstruction is opened round each signal
pin, 0.072 um to each side along the edge and from the pin out to the edge,
because the notch pins stand 0.1 um inside the L and the kit spaces wide
metal 0.072 um. The obstruction stays over the block's own wire behind each
pin. The partition's LEF needs neither change, because its pins reach its
edge and it has no obstruction above M5.

The views are those of revision 3 of the top (ID 0x5EC00003), made from
its RTL by the whole flow. The views of revisions 1 and 2, and those of
revision 3 made in metal from revision 2, were written by the ECO flows of
commit 94661c7 and are not built from later commits. Their ports, pins and
outline are those of the present top, so a chip that takes the present
views replaces every view of the top and of the partition.

8.2 Accuracy of the partition's view
------------------------------------

The top is signed off with the partition's Liberty view in place of its
netlist. The view is compared with flat timing at every partition pin in
*Run 15: partition timing view against flat timing*, on the layout of
Run 13. With the same parasitics, timing with the view and flat timing
agree to 0.01 ps on the worst path. The differences at the 1,389 partition
pins that are timed against their clock in ``func`` are listed below, view
minus flat, where a positive figure means that the view is optimistic.

========================  ================  ======  ===========
Corner, parasitics        Range (ps)        Median  95% within
========================  ================  ======  ===========
SS, sign-off extraction   +1.3 to -9.6      -1.8    3.5
SS, flow's SPEF           +0.2 to -3.3      -0.4    1.0
FF, sign-off extraction   +0.5 to -6.7      -0.9    1.6
========================  ================  ======  ===========

The reset pins are bounded with clock latency ignored, and the view's arcs
carry the partition's own insertion, so there the view differs from flat
timing by up to 147 ps at SS, with at least 372 ps of flat slack left. The
shift views are written in the same way from the same layout and SPEF, but
their accuracy against flat timing was not measured.

8.3 Read-back
-------------

``make test-handoff-LEVEL`` reads the views of a level back as a chip
would, and fails unless every check passes. A check that does not run,
stops early or leaves a line of its report unread fails. The checks of the
LEF, GDS, func Liberty and router are described in *Run 20: hand-off views
read back*. Those of the shift views, the SPEF and the constraints are
listed below, C standing for ss, tt or ff.

=====================  ==============================================================
Check                  Passes when
=====================  ==============================================================
liberty-shift-C-*      the shift view of corner C passes the four checks of the func
                       views (link, inputs, outputs, clocks) under one instance in
                       OpenSTA, with the untimed inputs of ``shift`` from the list
                       below
spef                   every D_NET is a net of the netlist whose ``*CONN`` lists
                       exactly its pins and ports with their directions, which has
                       capacitance and whose resistors join all of them, every net
                       with a driver and a load has one, and OpenSTA reads the file
                       without a message
sdc-func, sdc-shift    OpenSTA reads the mode's hand-off SDC on the netlist and SPEF
                       with the kit's SS cells and the macros' SS views without a
                       message, and it holds the same clocks (name, period, waveform,
                       source), port delays, exceptions, case analysis and other
                       constraints as the committed SDC read the way sign-off reads it
=====================  ==============================================================

The inputs that have no setup or no hold check in a mode are listed below,
with their reason. Every other input must have both in both modes, and
every output an arc.

===========  =====  ================================================  =======  =================================
Level        Mode   Inputs                                            Checks   Reason
===========  =====  ================================================  =======  =================================
both         func   ``test_mode``, ``scan_en``                        none     held at 0 by case analysis
both         shift  ``test_mode``, ``scan_en``                        none     held at 1 by case analysis
secunda_mst  both   ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``,   setup    reset under a maximum delay with
                    ``rx_rst_nN``                                              no hold check
hdmi_port    both   ``ring_rst_n``, ``rx_rst_n``                      setup    as above
===========  =====  ================================================  =======  =================================

For the constraints, the committed SDC of the mode is read in openroad on
the hand-off netlist after the SPEF, behind the clock tree and with
propagated clocks, as sign-off reads it. The SRAMs and partitions are known
there from their LEFs, so the helper leaves them out of the mean clock
arrival as it does at sign-off. The two timers may take different registers
of equal arrival for a budget against the mean. Such a budget passes when
OpenSTA puts the two registers' clock arrivals within 1 ps. They lie at
most 0.01 ps apart at both levels and 0.06 ps apart in revision 2.

The kit's clock gate passes no rising edge in OpenSTA where its ENA or SE
input is held at 1, as every regional gate's SE is in ``shift``. A chip that
times the block in ``shift`` with OpenSTA must therefore read the kit's SEQ
Liberty without the condition on the GCLK fall arc of the ``ICG`` cells, as
sign-off and the read-back do, or the registers behind the gates lose their
clock.

9 Spare cells
=============

Both levels carry groups of spare cells for fixes made in metal and vias
alone, as the Secunda-MST design specification, section 8, plans them.
Each group has two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI21x1, an
OAI21x1, an AO22x1, a TIEHIx1, a TIELOx1 and two SDFHx1, all LVT. Gate
inputs are tied to the group's tie cells and gate outputs are open. The
counts are listed below.

===============  ======  ===========  ===========  ==========================
Level            Groups  Spare cells  Spare flops  Each flop's clock
===============  ======  ===========  ===========  ==========================
``hdmi_port``    14      196          28           its unit's partition clock
``secunda_mst``  36      504          72           its region's leaf tree
Whole block      148     2,072        296
===============  ======  ===========  ===========  ==========================

Every spare instance is named ``spare_<unit>_<group>_<cell>``, for example
``spare_core_regs_3_flop_1`` or ``spare_fifo_0_nand2_1``, so a fix finds
them by name and place. Gates and ties are marked dont_touch. Each spare
flop's D is tied low, and its SI, SE and QN sit on the scan chain of its
clock, so the chain table of section 7.2 counts them and a spare used by a
fix stays scan tested. A fix rewires only a spare flop's D input and gives
it a synchronous reset term, and keeps software-visible state in the
ungated groups of the core register block (design specification, section
8.5).

10 Open items
=============

The items below are open or were not checked.

- **Global overflow.** The top's global route ends a few tracks over its
  adjusted capacity, where the bus strip meets the west leg and in the
  strip. Detailed routing leaves no marker. The README gives the present
  figure.
- **Falling edge.** The block's trees are balanced on the rising edge of
  core_clk, and its falling edge reaches the leaves 20 to 50 ps later at
  SS. Only the scan lockup latches use it, and they are clocked from
  higher in the tree to make up for it.
- **Top cells.** The top's cell count at synthesis is near its planned
  39,000 and above the specification's ceiling of 32,000. The sign-off size
  check allows 1.5 times the ceiling and passes. The README gives the
  present count.
- **SRAM.** ``fakeram_256x64`` stands in for the SRAM. A real SRAM must
  match its footprint and pins, and needs layout, Liberty at SS and FF and
  a power figure in place of the assumed 4 mW.
- **Scan.** Only shift is constrained and simulated. Capture timing, test
  patterns and test coverage were not produced.
- **Antenna.** The kit has no antenna rules, so no antenna check was made.
- **Spare cells.** The spares serve fixes in the units that the design
  specification lists in section 8.2, not in the bus strip or the port
  strip, and no spare has an asynchronous clear.
- **Hand-off views.** ``make test-handoff-LEVEL`` reads the views back
  (section 8.3). Only a few of each level's pins are routed by its chip
  floorplan, the timing checks look for arcs and checks rather than their
  values, and the shift views were not compared with flat timing.
