# ===========================================================================
# synth.tcl
# gatesyn script for every level
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings from the Makefile
# ---------------------------------------------------------------------------
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT is read first, so that it sets the units and gives the flops.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) {
  lappend rtl_options -include $folder
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Registers keep their names and their stored polarity, and none is joined
# or dropped for being constant, so that the sign-off RTL check and the scan
# swap see every register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable synthesis sees as
# constant, because each is a planned regional gate.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -stages $out/stages

report_results             > $out/results.txt
report_estimate            > $out/estimate.txt
report_cell_usage -flat    > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/$top.v
