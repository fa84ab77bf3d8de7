# ===========================================================================
# spares.tcl
# Spare cell groups of the port partition, by unit
# ===========================================================================
#
# Design specification, section 8: 14 groups of 14 cells, 196 cells or
# about 1.05% of the partition's 18,617 placed cells. Each entry is a unit
# name, the patterns of its flops, and its number of groups; the groups sit
# among the unit's flops and take their clocks (flow/spare_cells.tcl).

set spare_units {
  {ring      {u_regs.* u_node.*}                                          2}
  {rx_regs   {u_rx.u_regs.*}                                              2}
  {formatter {u_formatter.*}                                              2}
  {write     {u_write.*}                                                  1}
  {packet    {u_rx.u_packet.*}                                            2}
  {timing    {u_rx.u_timing.* u_rx.u_period.*}                            1}
  {align     {u_rx.g_align* u_rx.u_deskew.* u_rx.g_descramble* u_rx.hdmi_data_q*} 2}
  {fifo      {u_fifo.*}                                                   2}
}
