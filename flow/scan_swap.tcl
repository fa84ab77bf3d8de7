# ===========================================================================
# scan_swap.tcl
# Replace plain flops by scan flops after the floorplan
# ===========================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_port   [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $scan_port connect $scan_enable
}
set plan [scan_chain_plan]

# ---------------------------------------------------------------------------
# Flops to swap
# ---------------------------------------------------------------------------
# First synchronizer stages stay plain flops and off the chains, so that no
# chain starts or ends on one. They are found by their register name in the
# synchronizer wrapper and by their drive from another clock domain.
set swapped {}
set kept_sync 0
set kept_other 0
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_SWAP_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $plan [clock_port [$inst findITerm CLK]]]} {
    incr kept_other
  } elseif {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]] || [is_first_sync_stage $inst]} {
    incr kept_sync
  } else {
    lappend swapped $inst
  }
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# The flop is rebuilt under its own name, since the scan cell has pins
# that the plain one lacks. SI stays open until the chains are stitched.
foreach inst $swapped {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $swapped] flops to $::env(SCAN_FLOP_CELL),\
  $kept_sync first synchronizer stages and $kept_other others kept"
