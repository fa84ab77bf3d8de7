.. ===========================================================================
.. 12_top_routing.rst
.. Top routed, strip congestion and pin faults
.. ===========================================================================

=====================================
Run 12: top routing
=====================================

The first routed top overflowed its global routes in the bus strip and at
the elbow, and the router's repair then buffered every net that runs over a
partition against crosstalk.

::

    [INFO GRT-9038] Overflow: 1175 tracks on 1044 gcell edges
    [INFO GRT-9011] Tightest area (99.2, 110.6) (101.5, 112.9) um: 109% ...
    [INFO RSZ-0038] Inserted 15549 buffers in 12558 nets.
    [INFO RSZ-9972] Found 9708 net(s) into or over blocks that need sharper edges.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_half0
    Short, Lef58SpacingEndOfLine: net:dp_data[0] obstruction (x 100.008, M4), 77 pins

The crosstalk cures answer no limit of the specification and were turned
off. The 77 DP pins ended on the notch edge, and the router takes the
outside of the die as metal, so each pin's M4 line end broke the spacing
rule; the pins now stand 0.1 um inside. With the M6 supply vias taken out
of the strip too, global overflow fell to 420 tracks, and one short stayed
at port 7's south pins, where an M5 strap of the top under two HDMI pins
forced both nets over M6. The port strip under each partition now has no
M5 strap, and global routing keeps a tenth of M4 to M7 back instead of a
quarter, since the router had closed that overflow by itself.

The top then routed with no marker, but its first sign-off read 22.7% of
drop in the strip: without the vias, the strip's cells hung on M2 rails
that reach the channels' straps 25 um away. The strip has its vias again.

=====================================  ==============  ==============
Figure                                 First route     Routed clean
=====================================  ==============  ==============
Global overflow before repair          1,175 tracks    9 tracks
Global overflow after repair           1,067 tracks    97 tracks
Buffers from the route stage's repair  15,549          15
Router markers at the end              6               0
=====================================  ==============  ==============

The clean route is the one without strip vias. With them back, the next
run's overflow and markers are in the run table.
