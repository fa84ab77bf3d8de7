# ===========================================================================
# scan_trace.tcl
# Clock domains and synchronizer stages found by netlist
# ===========================================================================

# Output pin that drives a net, or NULL for a port or an undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The one signal input of a buffer or inverter, else NULL.
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Input port that clocks a pin, followed back through buffers, inverters
# and clock gates; empty if none is found.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $inst]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# A flop has a CLK pin and is no clock gate.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}
}

# True for the first flop of a synchronizer: its D pin is fed, through
# buffers and inverters only, by a flop of another clock domain.
proc is_first_sync_stage {inst} {
  set domain [clock_port [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[clock_port [$source findITerm CLK]] ne $domain}]
    }
    set input [single_input $source]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Domains and chain indexes from SCAN_CHAINS ("clock:index,index ...").
proc scan_chain_plan {} {
  set plan {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock indexes
    dict set plan $clock [split $indexes ,]
  }
  return $plan
}
