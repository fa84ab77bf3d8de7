.. ===========================================================================
.. 27_release_1_4.rst
.. Release run of release 1.4
.. ===========================================================================

=============================================================
Run 27: release 1.4
=============================================================

Release 1.4 is release 1.3 with ECO 2, which makes revision 3 of the top in
metal on revision 2 (run 26). Run 27 is ``make signoff NUM_CORES=8
SIGNOFF_RELEASE=1`` in one go from a clean checkout of commit 800c9a0 on 15
cores, with ``build/`` linked to an empty folder.

1 Layouts
=========

The run built the partition, the top, ECO 1 and ECO 2 from the committed
sources. Each routed DEF equals the one of the working tree bit for bit,
those of release 1.3 included, so the figures recorded by runs 25 and 26
stand for these layouts.

======================  ================  =======
Level                   Routed DEF        Same as
======================  ================  =======
``hdmi_port``           sha256 dc05e6bd   run 25
``secunda_mst``         sha256 19209188   run 25
``secunda_mst_eco1``    sha256 92564522   run 25
``secunda_mst_eco2``    sha256 49d28bd4   run 26
======================  ================  =======

ECO 2's script reported the same spares, nets and layers as in run 26.

::

    eco: 42 nets with new or changed pins
    eco: 0 router markers with every net in place
    eco: the wires of the changed nets differ on M1 M2 M3 V1 V2

2 Sign-off
==========

The partition was signed off first, and then the top and both ECOs side by
side, each with the release bars. Every run compared its figures with
``signoff.csv`` and passed, and ECO 2's own goals (0 cells added, moved,
removed and resized, 42 nets routed again) and its frozen table held.

::

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS secunda_mst_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS secunda_mst_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The three top-level runs side by side took memory down to 1.5 GB free at
one point. A watch on the free memory then stopped ECO 2's run for 37
seconds until 8.5 GB were free again, so that no run was killed. The runs'
figures are given below.

======================  ==========  ==========  ======  ========  =======
Level                   Setup       Hold        IR      Power     Placed
======================  ==========  ==========  ======  ========  =======
``hdmi_port``           +297.0 ps   +13.5 ps    0.22%   2.87 mW   18,831
``secunda_mst``         +47.7 ps    +6.7 ps     2.46%   100.9 mW  48,087
``secunda_mst_eco1``    +47.6 ps    +3.1 ps     2.46%   100.9 mW  48,395
``secunda_mst_eco2``    +47.6 ps    +3.1 ps     2.46%   100.9 mW  48,395
======================  ==========  ==========  ======  ========  =======

3 Project checks
================

The levels' chain passed, and so did each ECO's four-state check, hand-off
read-back and benches, each failing case failing as it should. The
session ended while the ECOs' flat timing was in its shift sessions, so
the run did not end, and its flat timing, clock tables, shares and scan
shift checks of revisions 2 and 3 were not seen. Those passed in runs 25
and 26 on the same layouts.
