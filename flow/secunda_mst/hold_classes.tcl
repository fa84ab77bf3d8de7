# ===========================================================================
# hold_classes.tcl
# Hold buffers of a stage database sorted by path class
# ===========================================================================

source [file join [file dirname [info script]] .. scan_trace.tcl]

# ---------------------------------------------------------------------------
# Design with both corners
# ---------------------------------------------------------------------------
# The stage's own constraints are read, so the scan enable is as free as it
# was for the repair that wrote the database.
set odb_file $::env(HOLD_CLASSES_ODB)
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $odb_file]
load_design [file tail $odb_file] [file rootname [file tail $odb_file]].sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(HOLD_CLASSES_REPORT) w]

# ---------------------------------------------------------------------------
# Clock regions
# ---------------------------------------------------------------------------
# Region of a clock pin: the first clock gate above it, "ungated" below a
# leaf buffer of the trunk, or the clock port where neither is met. The leaf
# is the clock buffer that drives the pin.
proc clock_region {iterm} {
  global region_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none none}
  }
  set key [$net getName]
  if {[info exists region_of($key)]} {
    return $region_of($key)
  }
  set leaf [net_driver $net]
  set leaf [expr {$leaf eq "NULL" ? "port" : [[$leaf getInst] getName]}]
  set region unknown
  for {set depth 0} {$net ne "NULL" && $depth < 96} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set region [expr {$port eq "core_clk" ? "ungated" : $port}]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub {^u_gate_([^.]+)\..*$} $name {\1} region
      break
    }
    if {[string match clk_leaf_* $name]} {
      set region ungated
      break
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $inst]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set region_of($key) [list $region $leaf]
  return $region_of($key)
}

# Every region of the trunk belongs to core_clk.
proc clock_of_region {region} {
  expr {[regexp {^(rx_clk[0-7]?|link_clk|ring_clk|none|unknown)$} $region] ? $region : "core_clk"}
}

# Region of whatever launches or captures at an instance.
proc inst_region {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [clock_region $iterm]
    }
  }
  return {none none}
}

# ---------------------------------------------------------------------------
# Hold buffer trees
# ---------------------------------------------------------------------------
# Repairs may size a scan flop up, so any flop with an SI pin counts.
proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [is_flop $inst]}
}

# A lockup latch passes the chain on within the same cycle.
proc is_latch {inst} {
  regexp {^D[HL]Lx} [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Pins that a hold buffer serves: every load met through hold buffers only.
# Output ports are given as port:NAME.
proc served_pins {inst} {
  global served
  set key [$inst getName]
  if {[info exists served($key)]} {
    return $served($key)
  }
  set pins {}
  set net [[buffer_output $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend pins {*}[served_pins $load]
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins port:[$bterm getName]
    }
  }
  set served($key) $pins
  return $pins
}

# First hold buffer of the tree that holds a buffer.
proc tree_root {inst} {
  while 1 {
    set input [single_input $inst]
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      return $inst
    }
    set inst [$driver getInst]
  }
}

# Launching pin of a net, followed back through buffers and inverters:
# an output pin, or port:NAME.
proc launch_pin {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set input [single_input [$driver getInst]]
    if {$input eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return none
}

proc pin_name {pin} {
  if {[string match port:* $pin]} {
    return $pin
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Startpoint of the worst min-delay path into a pin, as an instance pin or
# port:NAME. Placement estimates serve here, since only the startpoint is
# taken.
proc worst_startpoint {pin} {
  if {[string match port:* $pin]} {
    set object [get_ports [string range $pin 5 end]]
  } else {
    set object [sta::db_to_sta_pin $pin]
  }
  set ends [find_timing_paths -to $object -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set start [get_property [lindex $ends 0] startpoint]
  set iterm [sta::sta_to_db_pin $start]
  if {$iterm eq "NULL"} {
    return port:[get_full_name $start]
  }
  return $iterm
}

# Endpoint of the worst min-delay path through a pin, for a hold buffer
# that feeds logic rather than a register, a macro or a port.
proc worst_endpoint {pin} {
  set ends [find_timing_paths -through [sta::db_to_sta_pin $pin] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set end [get_property [lindex $ends 0] endpoint]
  set iterm [sta::sta_to_db_pin $end]
  if {$iterm eq "NULL"} {
    return port:[get_full_name $end]
  }
  return $iterm
}

proc is_endpoint {pin} {
  if {[string match port:* $pin]} {
    return 1
  }
  set inst [$pin getInst]
  expr {[$inst isBlock] || [is_flop $inst] || [string match ICG* [[$inst getMaster] getName]]}
}

# Clock of the check at a partition pin, from the partition's timing view.
proc pin_clock {pin} {
  set ends [find_timing_paths -to [sta::db_to_sta_pin $pin] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return untimed
  }
  get_full_name [get_property [lindex $ends 0] endpoint_clock]
}

# ---------------------------------------------------------------------------
# Endpoint classes
# ---------------------------------------------------------------------------
# Region pair of a launching and a capturing instance, as a class suffix.
proc region_pair {launch capture} {
  lassign [inst_region $launch] from from_leaf
  lassign [inst_region $capture] to to_leaf
  if {[clock_of_region $from] ne [clock_of_region $to]} {
    return "between clocks ($from -> $to)"
  }
  if {$from ne $to} {
    return "between regions ($from -> $to)"
  }
  if {$from_leaf eq $to_leaf} {
    return "within region ($to, same leaf)"
  }
  return "within region ($to, other leaf)"
}

proc classify {pin} {
  if {[string match port:* $pin]} {
    return "top output port"
  }
  set inst   [$pin getInst]
  set master [[$inst getMaster] getName]
  set name   [[$pin getMTerm] getName]

  if {$master eq "fakeram_256x64"} {
    regsub {\[[0-9]+\]$} $name {} bus
    return "SRAM input ($bus)"
  }
  if {$master eq "hdmi_port"} {
    if {[string match scan_in* $name]} {
      return "partition input (scan_in)"
    }
    regsub {\[[0-9]+\]$} $name {} bus
    return "partition input ($bus)"
  }
  if {[string match ICG* $master]} {
    return "gate enable"
  }
  if {![is_flop $inst]} {
    return "other ($master/$name)"
  }
  if {$name in {RESETN SETN}} {
    return "flop reset"
  }

  # Scan links start where the SI net leads back to through buffers.
  if {[is_scan_flop $inst] && $name eq "SI"} {
    set launch [launch_pin [$pin getNet]]
    if {[string match port:* $launch]} {
      return "scan from top port"
    }
    set source [$launch getInst]
    if {[$source isBlock]} {
      return "scan from partition output"
    }
    return "scan [region_pair $source $inst]"
  }

  # Functional paths start at their worst hold path's startpoint.
  set start [worst_startpoint $pin]
  if {$start eq "none"} {
    return "functional, untimed"
  }
  if {[string match port:* $start]} {
    return "functional from top port"
  }
  set source [$start getInst]
  if {[$source isBlock]} {
    return "functional from partition output"
  }
  set pair [region_pair $source $inst]
  if {[string match "between clocks*" $pair] && [is_first_sync_stage $inst]} {
    return "crossing, synchronizer first stage"
  }
  if {[[$source getMaster] getName] eq "fakeram_256x64"} {
    return "functional from SRAM, $pair"
  }
  return "functional $pair"
}

# Family of a class: its name without the region pair.
proc family {class} {
  regsub { \(.*\)$} $class {} class
  return $class
}

# ---------------------------------------------------------------------------
# Buffers by class
# ---------------------------------------------------------------------------
# Each buffer is counted once. A buffer is new when the previous stage's
# listing, if one is given, does not name it.
set previous {}
if {[info exists ::env(HOLD_CLASSES_PREVIOUS)] && $::env(HOLD_CLASSES_PREVIOUS) ne ""} {
  set stream [open $::env(HOLD_CLASSES_PREVIOUS)]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} {
      dict set previous [lindex [split $line \t] 0] 1
    }
  }
  close $stream
}

set listing [open $::env(HOLD_CLASSES_LIST) w]
set split_trees {}
set count {}
set fresh {}
set ends {}
set fresh_ends {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  set tree_input [[single_input [tree_root $inst]] getNet]
  set classes {}
  set names {}
  foreach pin [served_pins $inst] {
    set name [pin_name $pin]
    if {![info exists endpoint_of($name)]} {
      set endpoint_of($name) [expr {[is_endpoint $pin] ? $pin : [worst_endpoint $pin]}]
    }
    set pin $endpoint_of($name)
    if {$pin eq "none"} {
      continue
    }
    set name [pin_name $pin]
    if {![info exists class_of($name)]} {
      set class_of($name) [classify $pin]
    }
    if {$name ni $names} {
      lappend names $name
    }
    if {$class_of($name) ni $classes} {
      lappend classes $class_of($name)
    }
  }

  # Where the served pins differ in class, the worst path through the
  # buffer decides.
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } elseif {![llength $classes]} {
    set class "no timed endpoint"
  } else {
    set name [pin_name [worst_endpoint [buffer_output $inst]]]
    set class [expr {[info exists class_of($name)] ? $class_of($name) : "several classes"}]
    dict incr split_trees $class
  }
  # Endpoints are counted under their own class.
  set new [expr {![dict exists $previous [$inst getName]]}]
  foreach key [list $class "[family $class] (all)"] {
    dict incr count $key
    if {$new} {
      dict incr fresh $key
    }
  }
  foreach name $names {
    foreach key [list $class_of($name) "[family $class_of($name)] (all)"] {
      dict set ends $key $name 1
      if {$new} {
        dict set fresh_ends $key $name 1
      }
    }
  }
  puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $class \
    [pin_name [launch_pin $tree_input]] [join $names " "]] \t]
}
close $listing

puts $report "database $odb_file"
puts $report "hold buffers $buffers, listed before [dict size $previous]"
puts $report "buffers serving several classes, by the class of their worst path: $split_trees\n"
puts $report [format "%-64s %8s %8s %8s %8s" class buffers ends new new_ends]
foreach key [lsort -unique [concat [dict keys $count] [dict keys $ends]]] {
  set size      [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  set size_new  [expr {[dict exists $fresh $key] ? [dict get $fresh $key] : 0}]
  set ends_all  [expr {[dict exists $ends $key] ? [dict size [dict get $ends $key]] : 0}]
  set ends_new  [expr {[dict exists $fresh_ends $key] ? [dict size [dict get $fresh_ends $key]] : 0}]
  puts $report [format "%-64s %8d %8d %8d %8d" $key $size $ends_all $size_new $ends_new]
}

# ---------------------------------------------------------------------------
# Scan flops by region
# ---------------------------------------------------------------------------
set census {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [inst_region $inst] region leaf
    dict incr census $region
    dict set leaves $region $leaf 1
  }
}
puts $report "\nregion      scan flops  leaf buffers"
foreach region [lsort [dict keys $census]] {
  puts $report [format "%-11s %10d %13d" $region [dict get $census $region] [dict size [dict get $leaves $region]]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Next element of a chain after a net, searched through buffers and
# inverters: a scan flop's SI pin, a partition's scan input, or the chain's
# output port.
proc chain_next {net out_port} {
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $name eq "SI"} {
          return [list flop $inst]
        }
        if {[is_latch $inst] && $name eq "D"} {
          return [list latch $inst]
        }
        if {[$inst isBlock] && [string match scan_in* $name]} {
          return [list partition $iterm]
        }
        if {[single_input $inst] eq $iterm && [$inst findITerm CLK] eq "NULL"} {
          set output [[buffer_output $inst] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

puts $report "\nchain  flops  partition            clock      complete  latches  regions  region_changes  clock_changes  flops by region"
foreach bterm [$block getBTerms] {
  if {![regexp "^$::env(SCAN_IN_PORT)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set out_port "$::env(SCAN_OUT_PORT)\[$index\]"
  set net [$bterm getNet]
  set flops 0
  set partitions {}
  set sequence {}
  set last ""
  set region_changes 0
  set clock_changes 0
  set complete 0
  set latches 0
  while {$net ne "NULL"} {
    lassign [chain_next $net $out_port] kind object
    if {$kind eq "flop"} {
      incr flops
      set region [lindex [inst_region $object] 0]
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    } elseif {$kind eq "partition"} {
      set pin [[$object getMTerm] getName]
      set inst [$object getInst]
      lappend partitions "[$inst getName]/$pin"
      set region [pin_clock $object]
      regsub {scan_in} $pin scan_out pin
      set net [[$inst findITerm $pin] getNet]
    } else {
      set complete [expr {$kind eq "port"}]
      break
    }
    if {$region ne $last} {
      if {$last ne ""} {
        incr region_changes
        if {[clock_of_region $region] ne [clock_of_region $last]} {
          incr clock_changes
        }
      }
      lappend sequence $region 0
      set last $region
    }
    lset sequence end [expr {[lindex $sequence end] + 1}]
  }
  set sizes {}
  foreach {region size} $sequence {
    dict incr sizes $region $size
  }
  set distinct [dict size $sizes]
  set clock [clock_of_region [lindex $sequence 0]]
  lappend chains [list $index [format "%-6d %-6d %-20s %-10s %-9s %-8d %-8d %-15d %-14d %s" $index $flops \
    [expr {[llength $partitions] ? [join $partitions ,] : "-"}] $clock [expr {$complete ? "yes" : "no"}] \
    $latches $distinct $region_changes $clock_changes $sizes]]
}
foreach chain [lsort -integer -index 0 $chains] {
  puts $report [lindex $chain 1]
}
close $report
