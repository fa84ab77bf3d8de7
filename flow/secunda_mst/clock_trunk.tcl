# ===========================================================================
# clock_trunk.tcl
# Core clock trunk ahead of the tree builder
# ===========================================================================

set ::env(TOP_TRUNK_BUFFERS) 1
source [file join [file dirname [info script]] .. top_trunk.tcl]

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------
# Below each tap the builder grows the gated region's tree and the leaf
# tree. The trunk itself is not listed, so it is not buffered again. The
# other clocks get their trees from their ports.
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    set_dont_touch [get_cells $name]
  } elseif {[string match clk_leaf_* $name]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
  if {[string match clk_trunk_* $name] || [string match clk_tap_* $name] || [string match clk_leaf_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(rx_clk[0-7]|link_clk|ring_clk)$} $port]} {
    lappend tree_nets [[$bterm getNet] getName]
  }
}
puts "clock trunk: [llength $tree_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets {*}$::env(CTS_EXTRA_ARGS)]
