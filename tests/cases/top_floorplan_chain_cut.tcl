# ===========================================================================
# top_floorplan_chain_cut.tcl
# Placed top DEF with the link_clk chain cut at its first flop
# ===========================================================================

# fails: scan-chains

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)

# Chain 36 is the top's own; the first scan flop after scan_in[36] loses SI.
set net [[[ord::get_db_block] findBTerm {scan_in[36]}] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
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
  set net $next
}
write_def $::env(CASE_OUT)
