.. ===========================================================================
.. 02_top_first_placement.rst
.. First global placement of the top level
.. ===========================================================================

=====================================
Run 02: first top placement
=====================================

The top was placed on its L-shaped outline (460.35 x 266.76 um bounding box)
with the eight partitions from their placed abstract and the eight SRAMs in
two facing rows (``make place-secunda_mst``). Timing at SS missed on core_clk.

::

    core_clk  WNS -364.5 ps  TNS -6.54 ns  83 failing endpoints
    u_packer.u_payload_calc.rate_valid[4] -> u_stream.budget[6]   arrival 1249 ps
    u_ring_node.br_addr[0] -> u_core_bridge.br_rdata[5]          slack -24.5 ps

The first path is the per-MTP fill budget of section 6.3 of the interface
specification, computed in one cycle through the rate select and a chain of
seven full-adder carry cells. It is needed only once per MTP, so it can be
computed over several cycles ahead of the MTP start. The second path is the
core register read mux feeding the bridge's held read data in the same cycle
as the access, which a register in the core domain removes.

==============================  ==============
Figure                          Value
==============================  ==============
Cells at synthesis              35,599
Cells placed (no taps)          45,210
SLVT share                      3.7%
core_clk WNS / TNS              -364.5 ps / -6.54 ns
rx, link, ring clocks           met
==============================  ==============

The other clocks met. The clock tree, hold and routing were not run.
