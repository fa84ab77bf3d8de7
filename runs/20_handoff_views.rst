.. ===========================================================================
.. 20_handoff_views.rst
.. Hand-off views of both levels read back
.. ===========================================================================

======================================
Run 20: hand-off views read back
======================================

The release-1.0 hand-off views of ``secunda_mst`` and ``hdmi_port`` were
read back once as a chip team would read them, by the new target
``make test-handoff-LEVEL``. The views are those of the clean
``make signoff`` of run 17, whose final DEFs hash to 94c5bc6f (top) and
12bbefd0 (partition). They were read in place, with ``BUILD`` pointed at
that build folder, ``HANDOFF_WORK`` at a scratch folder and
``NUM_CORES=4``. The files read are listed below by the first eight digits
of their sha256.

=============  ============  ============  ============  ============  ============  ============
Level          LEF           GDS           Netlist       SS Liberty    TT Liberty    FF Liberty
=============  ============  ============  ============  ============  ============  ============
secunda_mst    3a678985      c9450f5f      b9da1aa1      d7e935bb      d02aba7d      860e2131
hdmi_port      37dcf24a      e74641e2      8e703de7      418abcde      c3767d78      95974672
=============  ============  ============  ============  ============  ============  ============

The partition reads back clean. The top passes 17 of its 20 checks and
fails the three that connect a chip to it. Its supply pins can't be
reached, and its notch pins can't be reached without a wire over its
obstruction.
Both faults lie in the abstract LEF and have one proposed fix in the
abstract script (section 3).

1 Checks
========

1.1 Steps
---------

Each level's views go through four steps, and every step writes its own
check lines. A step that stops early leaves its checks out, and the verdict
then fails them, so a check that can't run never passes. The checks are
listed below.

======================  ==========================================  ============================================
Check                   Reads                                       Passes when
======================  ==========================================  ============================================
ports                   LEF pins, netlist header, the Liberty pin   every signal pin is in all six lists with
                        lists of the three timing sessions, GDS     one direction, and the supply pins are in
                        labels                                      the LEF, every Liberty and the GDS
pin-shapes              LEF pin rectangles, GDS pin shapes and      the shapes of every pin agree on every
                        labels of the top cell                      layer, to the GDS grid of 0.25 nm
outline                 LEF SIZE, ORIGIN and obstructions, GDS      SIZE is the die area's box and no
                        die area                                    obstruction lies outside the die polygon
obstructions            GDS metal M1 to M9 through the whole        all metal lies under the LEF's obstructions
                        hierarchy                                   or pin shapes of its layer
liberty-C-link          Liberty of corner C (ss, tt, ff) under a    every netlist port links to a Liberty pin
                        one-instance netlist in OpenSTA             of the same direction
liberty-C-inputs        timing graph of that instance               every input that is no clock has setup and
                                                                    hold checks, or is listed as untimed
liberty-C-outputs       timing graph of that instance               every output has a clock-to-output or
                                                                    combinational arc
liberty-C-clocks        Liberty clock pins, level's clock list      the clock pins are the level's clocks, and
                                                                    every check and launch starts at one
route-pin-grid          LEF in the router, chip tracks              every signal pin's centre is on a track of
                                                                    its layer
route-supply            chip straps one layer above the supply      every supply shape of the block takes a via
                        pins, grid generator                        of the chip's grid
route-signal            global and detailed route, the router's     every chip net reaches its block pin and no
                        DRC check                                   rule is violated
route-obstruction       routed wires and vias, LEF obstructions     no chip wire or via lies over an obstruction
                                                                    except on its own pin
======================  ==========================================  ============================================

The Liberty pin lists for the ports check come from the timing sessions,
so the ports check reads the Liberty as OpenSTA reads it. The netlist has no
supply ports, so the supply pins are compared in the other three views.

1.2 Chip floorplan
------------------

The router reads the kit's technology and cell LEFs and the block's LEF, and
links a chip netlist of its own (``tests/handoff/LEVEL_chip.v``), in which
one instance of the block has a buffer on each of a few pins. The die is
the block's box with 17.28 um on every side, a common multiple of every
track pitch, the site width and the row height, so the block is placed
17.28 um from the die's corner on the kit's tracks. Each buffer is placed
6 um out from its pin, on the side where the pin's layer is free of the
block's obstructions for that far. Notch pins therefore get their buffers
in the notch. The buffers' other pins go to chip ports on M4 and M5, and
signals are routed on M2 to M7. The routed pins are listed below.

=============  ===========================================================  ===========================
Level          Pins routed                                                  Chip straps
=============  ===========================================================  ===========================
secunda_mst    west: core_clk, ring_in[0], irq, ring_out[0]; south:         Pad, 2 um at 10.8 um pitch
               rx_clk0, hdmi0_data[0]; notch: link_clk, dp_ready,
               dp_data[0]
hdmi_port      north: core_clk, rb_wr_valid; west: ring_in[0]; east:        M6, 0.544 um at 10.8 um
               ring_out[0]; south: rx_clk, hdmi_data[0]                     pitch
=============  ===========================================================  ===========================

The chip's buffers are not powered. Only the block's supply pins are
joined to the chip straps, through the grid generator's macro connection
between the supply pin layer and the layer above it.

1.3 Untimed inputs
------------------

The views are written in ``func`` only, so some inputs have no check by
design. These are listed in ``tests/handoff/untimed_ports.txt`` with their
reason, as follows.

=============  ==================================================  =======  ===============================
Level          Ports                                               Checks   Reason
=============  ==================================================  =======  ===============================
both           ``test_mode``, ``scan_en``                          none     held at 0 by case analysis in
                                                                            ``func``
secunda_mst    ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``,     setup    reset release under a maximum
               ``rx_rst_nN``                                                delay with no hold check
hdmi_port      ``ring_rst_n``, ``rx_rst_n``                        setup    as above
=============  ==================================================  =======  ===============================

The partition's ``core_rst_n`` has both checks, as its constraints time it
against core_clk.

2 Results on the release views
==============================

Both levels were read at all three corners. The results are listed below.

===================  ================================  ================================
Check                secunda_mst                       hdmi_port
===================  ================================  ================================
ports                PASS, 680 signal, 2 supply pins   PASS, 178 signal, 2 supply pins
pin-shapes           PASS, 682 pins                    PASS, 180 pins
outline              PASS, 71,457.9 um2, 20 layers     PASS, 4,678.1 um2, 9 layers
obstructions         PASS, M1 to M9                    PASS, M1 to M5
liberty-C-link       PASS at SS, TT, FF                PASS at SS, TT, FF
liberty-C-inputs     PASS, 528 timed, 11 clocks,       PASS, 75 timed, 3 clocks,
                     6 listed exceptions               4 listed exceptions
liberty-C-outputs    PASS, 128 outputs                 PASS, 96 outputs
liberty-C-clocks     PASS, 1,323 checks and launches   PASS, 344 checks and launches
route-pin-grid       PASS, 680 pins                    PASS, 178 pins
route-supply         FAIL                              PASS, 18 straps reached
route-signal         FAIL                              PASS, 6 nets
route-obstruction    FAIL                              PASS
===================  ================================  ================================

The three failing lines of the top are these, with chip coordinates, in
which the block's origin is at (17.28, 17.28).

::

    check route-supply: FAIL 45 of 45 VDD shapes on M9 lie under the block's obstruction on Pad;
      45 of 45 VSS shapes on M9 lie under the block's obstruction on Pad; no grid could be built
      on Pad to the block's supply pins (route.log); 45 of 45 VDD shapes take no via; ...
    check route-signal: FAIL Short on M4 at (117.104, 257.184) between link_clk, u_block;
      Short on M4 at (117.104, 258.288) between dp_ready, u_block; Short on M4 at
      (117.104, 258.816) between dp_data[0], u_block
    check route-obstruction: FAIL dp_data[0]: M4 over the obstruction from (117.141, 258.816)
      to (117.288, 258.840); ...

The partition's GDS labels only one of the nine M5 straps of each supply
net. The pin-shapes check takes the other eight of each net by position,
since each matches a LEF rectangle of that net exactly, and says so in a
note line. The straps are joined inside the partition by its rails, so this
matters only to a reader that takes pins from labels alone.

3 Cause and proposed fix
========================

3.1 Supply pins under Pad
-------------------------

The top's abstract obstructs every layer up to Pad over the whole L. Its
supply pins are the M9 straps, which stop at least 1 um inside the
outline, and M9 is obstructed around them. The only way to them is a V9 via
from Pad, and Pad is obstructed too, so the grid generator refused to
connect the chip straps and no supply shape took a via. The top draws nothing on Pad, and
the integration notes (section 2.5) leave Pad free above the top for the
bumps.

3.2 Notch pins set back from the edge
-------------------------------------

The 75 notch pins stand 0.1 um inside the west leg (x 99.824 to 99.908,
edge at 100.008), as the integration notes (section 2.2) describe. The
abstract's M4 obstruction runs to the edge, so a chip wire reaching a notch
pin crosses 0.1 um of obstruction. The router reported it as a short with
the block on each of the three notch nets. The pins on the west and south
edges routed clean in this run, but with Pad freed the router took other
ways to them and reported spacing violations at ``irq`` on the west edge
(section 3.3), so they need room as well.

3.3 Fix
-------

The proposed fix is a change to ``flow/write_abstract.tcl``, after the
obstructions are cut back to the L. Two changes are needed, as follows.

#. Leave Pad out of the obstructions.
#. On the layer of each signal pin, open the obstruction 0.072 um around
   the pin, and from a pin that is set back to the outline, while the
   block's own wire behind the pin stays covered. 0.072 um is the M4 and M5
   spacing to wide metal in the kit's spacing tables, and the router takes
   an obstruction as wide metal.

The GDS has no other metal in any of the 680 openings. A prototype LEF with
both changes was written in the scratch folder (sha256 305ac476) and read
in place of the release LEF, with every other view unchanged. Two earlier
prototypes failed. With Pad freed and only the notch strips opened
(0.024 um margin), the router reported spacing violations at the notch pins
and at ``irq`` on the west edge. With 0.048 um openings around every pin,
it reported 18 spacing violations, two at each of the nine routed pins. The
results of the release LEF and of the prototype are listed below.

=================  ==============================  ==============================
Check (top)        Release LEF                     Prototype LEF
=================  ==============================  ==============================
route-supply       FAIL, no via on 90 shapes       PASS, 90 shapes reached
route-signal       FAIL, 3 shorts with the block   PASS, 9 nets, no violation
route-obstruction  FAIL, 3 notch nets              PASS
obstructions       PASS                            PASS
other 16 checks    PASS                            PASS
=================  ==============================  ==============================

The partition's abstract needs neither change, since its obstructions stop
at M5 and all its pins stand on its edges.

3.4 Fix in the flow
-------------------

The fix went into the flow as ``flow/abstract_access.py``, which the
abstract step runs on the SS session's LEF. It leaves Pad out of the
obstructions at both levels. On the top it also opens M4 and M5 round each
signal pin by 0.072 um along the edge and from the pin out to the edge,
keeping the obstruction behind the pin (``secunda_mst_ABSTRACT_ACCESS`` in
the top's ``level.mk``). A first version that also opened 0.072 um behind
each pin failed the obstructions check, on 136 M4 and 129 M5 shapes of the
block's own wires at its pins. On the release GDS the final version passed
all 20 checks.

4 Views of the new layout
=========================

The views of the layout of run 18, written by the flow with the fix,
passed all 20 checks at the top and all 20 at the partition
(``make test-handoff-secunda_mst test-handoff-hdmi_port`` in the project's
build folder). Every spoiled case failed at its own check at both levels.
The top's supply case now fails because of its own spoiled Pad
obstruction, where on the release views it failed with the same words as
the views themselves. The release views of run 22 are read by the same
target in ``make signoff``.

5 Spoiled cases
===============

Each case in ``tests/cases/handoff_*.py`` spoils a copy of one view, with
links to the others, and names the check that must fail and a pattern that
its line must match. Both levels ran all twelve cases, and every case
failed at its own check. The lines seen are listed below, with the
partition's where the two differ in more than the coordinates.

=========================  ===========  ==================  ==============================================
Case                       View         Check               Line seen (top, or partition where marked)
=========================  ===========  ==================  ==============================================
pin_missing                LEF          ports               scan_out[0] missing in LEF
gds_pin_moved              GDS          pin-shapes          ring_out[0] on M4: LEF and GDS differ over
                                                            (0.000, 250.848) to (0.084, 250.920)
size_wrong                 LEF          outline             LEF SIZE 484.596 BY 281.61, GDS die area
                                                            484.542 by 281.610
obstruction_dropped        LEF          obstructions        M1: 7093715 shapes of the GDS outside the
                                                            LEF's obstructions and pins
pin_renamed                SS Liberty   liberty-ss-link     test_mode: no Liberty pin
no_hold                    TT Liberty   liberty-tt-inputs   ring_in[0]: no hold check
output_no_arc              SS Liberty   liberty-ss-outputs  scan_out[0]: no arc
not_clock                  FF Liberty   liberty-ff-clocks   core_clk: not a clock in the Liberty
pin_off_grid               LEF          route-pin-grid      core_clk on M4 at 122.718 is off its tracks
                                                            (partition: on M5 at 31.998)
supply_covered             LEF          route-supply        partition: 9 of 9 VDD shapes on M5 lie under
                                                            the block's obstruction on M6
pin_buried                 LEF          route-signal        ring_in[0]: M4 is obstructed on every side of
                                                            the pin
pin_inset                  LEF          route-obstruction   ring_out[0]: M4 over the obstruction from
                                                            (17.280, 268.128) to (17.409, 268.152)
=========================  ===========  ==================  ==============================================

At the top the release views already fail route-supply with the same
words, so supply_covered shows the check failing only at the partition.
pin_inset and pin_buried name their own pin, which the release failures
don't, so they are told apart from them at both levels.

6 Run time
==========

The run times are listed below. The router took four threads and each
timing session one, and other runs kept the machine at a load of about 9.

=============  ============  =====================  ============
Level          Views alone   Views and 12 cases     Peak memory
=============  ============  =====================  ============
secunda_mst    11.6 s        241 s                  1.05 GB
hdmi_port      2.9 s         107 s                  0.62 GB
=============  ============  =====================  ============

The longest case is pin_buried at the top, where the detailed route spends
about 48 s on the net that can't reach its pin.

7 Weaknesses and what was not checked
=====================================

* The timing checks look for arcs and checks and where they start, not at
  their values. The view's accuracy against flat timing is that of run 15.
* Every output of both Liberty views has two clock-to-output arcs from
  the same clock, one of them with ``sdf_cond : "1'b1"`` and the early
  times. In a one-instance session at SS with propagated clocks, OpenSTA
  took that arc for the minimum at ``irq`` (669.8 ps) and the other for the
  maximum (690.5 ps). How a reader that treats conditional arcs otherwise
  would take them was not tried. With ideal clocks OpenSTA takes both net
  of the view's clock tree arcs (218.2 and 166.9 ps), so a chip must time
  the block's clocks propagated.
* The views are written in ``func`` only, so ``test_mode`` and ``scan_en``
  are untimed and ``shift`` can't be timed from them.
* Only 9 pins of the top and 6 of the partition are routed. The rest are
  checked for tracks, shapes and cover, and the prototype's openings were
  checked in the GDS for all 680 top pins.
* The obstructions check covers M1 to M9, the layers with pins in the
  kit's layer map. Cut layers and Pad are not checked, and the implant and
  well obstructions are not judged.
* The chip's buffers are not powered, so the chip grid is checked only at
  the block's supply pins.
* The SPEF and the hand-off SDC were not read back.
* The detailed route stops after 16 iterations. The release top reached
  that limit with its three shorts left, and an earlier trial without the
  limit, on a copy with only Pad freed, ended after 31 with the same three.
* The top's LEF is read by this check alone. The sign-off command reads
  the partition's LEF at the top, not the top's own.
