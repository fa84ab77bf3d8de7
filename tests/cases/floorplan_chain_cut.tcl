# ===========================================================================
# floorplan_chain_cut.tcl
# Placed DEF with one scan input of chain 2 left open
# ===========================================================================

# fails: scan-chains

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The first scan flop reached from scan_in[2] loses its SI connection.
set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
set cut 0
while {!$cut} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      set cut 1
      break
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        set next [$out getNet]
      }
    }
  }
  if {!$cut} {
    set net $next
  }
}
write_def $::env(CASE_OUT)
