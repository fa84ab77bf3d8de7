# ===========================================================================
# route_repair.tcl
# Hold, slew and setup repair of the routed top
# ===========================================================================

# The stock routing step loads no dont-use list, so the repair would take
# the platform's barred cells.
set_dont_use $::env(DONT_USE_CELLS)

# Flat timing of the block takes ring_clk's mean arrival, which the port
# budgets count from, over the partitions' ring registers as well. That lies
# about 50 ps ahead of the top's own registers, so an input into a top
# ring_clk register there has up to 22 ps less hold than in the top's own
# timing. The ring_clk paths of the top are therefore repaired with 30 ps
# more hold uncertainty, which is taken off again after the repair.
set ring_clk [get_clocks ring_clk]
set_clock_uncertainty -hold 30 -from $ring_clk -to $ring_clk

# Scan steps between clock regions pass lockup latches, so the routed
# repair keeps the 10 ps hold margin of the repair behind the tree.
source $::env(PNR_COMMANDS)
layout_repair_routed 10

unset_clock_uncertainty -hold -from $ring_clk -to $ring_clk
