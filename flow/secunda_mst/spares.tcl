# ===========================================================================
# spares.tcl
# Spare cell groups of the top level, by unit
# ===========================================================================
#
# Design specification, section 8: 36 groups of 14 cells, 504 cells or
# about 1.03% of the top's 48,722 placed cells. Each entry is a unit name,
# the patterns of its flops, and its number of groups; the groups sit among
# the unit's flops and take their clocks (flow/spare_cells.tcl). The core
# register block, the ring node with the top's ring registers and the gate
# controller are on ungated trees; every other unit is behind its region's
# gate.

set spare_units {
  {core_regs    {u_core_regs.* u_core_bridge.*}    6}
  {ring         {u_ring_node.* u_top_regs.*}       3}
  {gate_ctrl    {u_gate_ctrl.*}                    2}
  {slot_alloc   {u_packer.u_slot_alloc.*}          3}
  {stream       {u_packer.g_stream*}               6}
  {payload      {u_packer.u_payload_calc.*}        2}
  {out_fifo     {u_packer.u_out_fifo.*}            2}
  {funnel       {u_packer.u_funnel.*}              1}
  {link_side    {u_packer.u_link_side.*}           1}
  {rbc0         {u_rbc0.*}                         1}
  {rbc1         {u_rbc1.*}                         1}
  {rbc2         {u_rbc2.*}                         1}
  {rbc3         {u_rbc3.*}                         1}
  {rbc4         {u_rbc4.*}                         1}
  {rbc5         {u_rbc5.*}                         1}
  {rbc6         {u_rbc6.*}                         1}
  {rbc7         {u_rbc7.*}                         1}
  {rate         {g_rate*}                          2}
}
