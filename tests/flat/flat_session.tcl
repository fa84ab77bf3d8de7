# ===========================================================================
# flat_session.tcl
# Flat timing of one mode at one corner
# ===========================================================================

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open [file join $out_dir summary.txt] w]
set started [clock seconds]

proc stage {name} {
  note time_$name [expr {[clock seconds] - $::started}]
}

proc note {key args} {
  puts $::summary "$key [join $args { }]"
  flush $::summary
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc ui_ps {value} {
  ps [sta::time_ui_sta $value]
}

proc edges_of {vertex {direction out}} {
  set found {}
  set iterator [$vertex ${direction}_edge_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Arrival of a clock's edge at a pin, from the source edge that launched it
proc pin_arrival {pin clock side {edge rise}} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] - [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    return nan
  }
  return [ps $found]
}

# The clock edge that launches a register or macro output
proc active_edge {pin} {
  foreach vertex [$pin vertices] {
    foreach edge [edges_of $vertex] {
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        return [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  return rise
}

# Clock edges that a register's checks and launch arcs are timed from
proc used_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge [edges_of $vertex] {
      if {[$edge role] in {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}} {
        foreach arc [$edge timing_arcs] {
          lappend found [$arc from_edge_name]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc register_kind {pin} {
  if {[get_property [[$pin instance] liberty_cell] is_memory]} {
    return macro
  }
  foreach vertex [$pin vertices] {
    foreach edge [edges_of $vertex] {
      if {[$edge role] eq "Latch En to Q"} {
        return latch
      }
    }
  }
  return flop
}

# Clock edges that arrive at a pin, from any clock
proc clocked_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        if {[regexp {\(clock (?:prop|ideal)\)} [[$paths next] tag]]} {
          lappend found $edge
          break
        }
      }
      $paths finish
    }
  }
  return $found
}

if {[catch {

note top $::env(FLAT_TOP)
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
note sdc $::env(FLAT_SDC) {*}$extra_sdc

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The SDC is written in picoseconds, so the first Liberty read must set them.
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "time unit is [sta::time_ui_sta 1.0] s, not 1 ps: read the kit Liberty ahead of the SRAM's"
}

# A module missing from the netlists links as an empty box, so every leaf
# must have a Liberty cell.
set leaf_count 0
set unbound {}
set gates {}
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    lappend unbound "[get_full_name $inst] ([get_name [$inst cell]])"
  } elseif {[string match ICG* [get_name $cell]]} {
    lappend gates $inst
  }
}
note leaf_cells $leaf_count
stage link
note unbound_cells [llength $unbound] {*}[lrange $unbound 0 9]
if {[llength $unbound]} {
  error "[llength $unbound] cells have no Liberty view, first [lindex $unbound 0]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$::env(FLAT_SPEF_TOP) ne ""} {
  read_spef $::env(FLAT_SPEF_TOP)
}
foreach copy $::env(FLAT_COPIES) {
  if {[get_cells -quiet $copy] eq ""} {
    error "no instance $copy in $::env(FLAT_TOP)"
  }
  read_spef -path $copy $::env(FLAT_SPEF_COPY)
}

stage parasitics

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Hold SE at 0 on the gates themselves in shift. With SE at 1 the gate's
# conditional fall arc is true, and OpenSTA then drops the unconditional CLK
# to GCLK arc, so no rising edge reaches the registers behind the gate. A
# generated clock at GCLK would start there with no insertion. Held before
# the SDC, the gated registers also count in the port budgets, as in func.
if {$::env(FLAT_MODE) eq "shift" && [llength $gates]} {
  set_case_analysis 0 [lmap gate $gates { $gate find_pin SE }]
}
note shift_gates_held [expr {$::env(FLAT_MODE) eq "shift" ? [llength $gates] : 0}]

# The port budgets follow the mean arrival of the propagated tree only when
# this is set before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach extra $extra_sdc {
  read_sdc $extra
}
set_propagated_clock [all_clocks]
stage constraints
note clocks {*}[lmap clock [all_clocks] { get_name $clock }]

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Drivers without a load (spare adder outputs, unused QN) carry no SPEF net
# and are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} continue
    set pin [sta::get_port_pin $pin]
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  if {[llength [sta::net_load_pins $net]] == 0} continue
  lappend unannotated $name
}
regexp {Found (\d+) partially} $annotation -> partial
note unannotated_loaded [llength $unannotated] {*}[lrange $unannotated 0 19]
note partially_annotated $partial
stage annotation

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  note ${check}_wns [ui_ps [worst_slack -$side]]
  note ${check}_tns [ui_ps [total_negative_slack -$side]]
  note ${check}_failing [sta::endpoint_violation_count $side]
}

# ---------------------------------------------------------------------------
# Registers without a clock
# ---------------------------------------------------------------------------
# A register, latch or macro counts as unclocked when an edge that its checks
# or its launch use has no clock arrival at its clock pin. check_setup
# -no_clock is not used, because it passes a pin that still sees the other
# edge or is held constant.
set unclocked {}
set table [open [file join $out_dir unclocked.tsv] w]
puts $table "pin\tcell\tkind\tmissing"
foreach pin [all_registers -clock_pins] {
  set used [used_edges $pin]
  if {![llength $used]} {
    set used {rise fall}
  }
  set arrived [clocked_edges $pin]
  set missing {}
  foreach edge $used {
    if {$edge ni $arrived} {
      lappend missing $edge
    }
  }
  if {![llength $missing]} continue
  set cell [[$pin instance] liberty_cell]
  lappend unclocked [get_full_name $pin]
  puts $table [join [list [get_full_name $pin] [get_name $cell] [register_kind $pin] [join $missing ,]] \t]
}
close $table
note unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]
stage unclocked

# Failing endpoints by launch and capture clock
foreach {check side} {setup max hold min} {
  array unset pairs
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max 0.0] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set key "[expr {$launch eq "" ? "none" : [get_name $launch]}]>[expr {$capture eq "" ? "none" : [get_name $capture]}]"
    set slack [ps [$end slack]]
    if {![info exists pairs($key)]} {
      set pairs($key) [list 0 $slack [get_full_name [$end pin]]]
    }
    lassign $pairs($key) count worst pin
    if {$slack < $worst} {
      lassign [list $slack [get_full_name [$end pin]]] worst pin
    }
    set pairs($key) [list [incr count] $worst $pin]
  }
  foreach key [lsort [array names pairs]] {
    note ${check}_pair $key {*}$pairs($key)
  }
}

set report [open [file join $out_dir paths.rpt] w]
foreach {check side} {setup max hold min} {
  set ends [lrange [sta::find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] 0 4]
  foreach end $ends {
    set path [$end path]
    note ${check}_path [ps [$end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]
  }
  puts $report "\n$check, worst [llength $ends] paths\n"
  close $report
  sta::redirect_file_append_begin [file join $out_dir paths.rpt]
  sta::report_path_ends $ends
  sta::redirect_file_end
  set report [open [file join $out_dir paths.rpt] a]
}
close $report
stage paths

# ---------------------------------------------------------------------------
# Clock sinks, regions and gate enables
# ---------------------------------------------------------------------------
if {$::env(FLAT_CLOCKS)} {
  set gate_master $::env(FLAT_GATE_MASTER)
  set sinks [open [file join $out_dir sinks.tsv] w]
  puts $sinks "clock\tregion\tkind\tedge\tlate_ps\tearly_ps\tpin"
  set gates [open [file join $out_dir gates.tsv] w]
  puts $gates "gate\tclock\tclk_late_ps\tena_setup_ps\tena_hold_ps"

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue {}
    foreach source [$clock sources] {
      lappend queue [list $source leaf]
    }
    array unset seen
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item driver region
      foreach vertex [$driver vertices] {
        foreach edge [edges_of $vertex] {
          if {[$edge role] ne "wire"} continue
          set load [$edge to_pin]
          if {[info exists seen($load)]} continue
          set seen($load) 1
          set cell [[$load instance] liberty_cell]
          set roles {}
          set outputs {}
          foreach load_vertex [$load vertices] {
            foreach out [edges_of $load_vertex] {
              lappend roles [$out role]
              if {[$out role] eq "combinational"} {
                lappend outputs [$out to_pin]
              }
            }
          }
          if {$cell eq "NULL"} {
            puts $sinks [join [list $name $region other rise nan nan [get_full_name $load]] \t]
          } elseif {[get_name $cell] eq $gate_master && [llength $outputs]} {
            set gate [get_full_name [$load instance]]
            set ena [[$load instance] find_pin ENA]
            puts $gates [join [list $gate $name [pin_arrival $load $name max] \
              [ui_ps [get_property $ena slack_max]] [ui_ps [get_property $ena slack_min]]] \t]
            foreach output [lsort -unique $outputs] {
              lappend queue [list $output $gate]
            }
          } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            foreach output [lsort -unique $outputs] {
              lappend queue [list $output $region]
            }
          } else {
            set kind other
            if {"Reg Clk to Q" in $roles} {
              set kind [expr {[get_property $cell is_memory] ? "macro" : "flop"}]
            } elseif {"Latch En to Q" in $roles} {
              set kind latch
            }
            set edge_name rise
            if {$kind ne "other"} {
              set edge_name [active_edge $load]
            }
            puts $sinks [join [list $name $region $kind $edge_name [pin_arrival $load $name max $edge_name] \
              [pin_arrival $load $name min $edge_name] [get_full_name $load]] \t]
          }
        }
      }
    }
  }
  close $sinks
  close $gates
  stage clocks
}

note seconds [expr {[clock seconds] - $started}]
note status complete

} error]} {
  note status error [string map {\n { }} $error]
  puts "flat_session: $error"
  exit 1
}
