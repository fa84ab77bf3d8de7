# ===========================================================================
# check_constraints.tcl
# Constraint, supply and macro checks of a placed level
# ===========================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set failures {}

# ---------------------------------------------------------------------------
# Patterns that match nothing
# ---------------------------------------------------------------------------
# Every query is wrapped while the constraints are read, and each pattern
# that it names is looked up alone, so that one that finds nothing is
# recorded even where others in the same list match.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags && "-of_objects" ni $flags} {
      foreach pattern $patterns {
        if {![llength [plain_QUERY -quiet {*}$flags $pattern]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    return [plain_QUERY {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}
foreach query [lsort -unique $::empty_queries] {
  lappend failures "matches nothing: $query"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and gaps in the constraints
# ---------------------------------------------------------------------------
source $::env(CHECK_WIRE_RC)
estimate_parasitics -placement
with_output_to_variable gaps {
  check_setup -verbose
}
if {[string trim $gaps] ne ""} {
  lappend failures "check_setup: [string range [string trim $gaps] 0 400]"
}

# An endpoint whose every path comes from an untimed start lands in the
# group of unconstrained paths, which check_setup does not count.
with_output_to_variable paths {
  report_checks -unconstrained -path_delay max -format end -group_path_count 1000000
}
set unconstrained {}
set in_group 0
foreach line [split $paths \n] {
  if {[regexp {group (\S+)} $line -> group]} {
    set in_group [expr {$group eq "unconstrained"}]
  } elseif {$in_group && [regexp {^(\S+) \(} $line -> endpoint]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Macros and placement
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} illegal] || ($illegal ne "" && $illegal > 0)} {
  lappend failures "placement is not legal: $illegal"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) a]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $mode: $failure"
  }
} else {
  puts $report "pass $mode: constraints match, endpoints constrained,\
    supplies connected, [llength $macros] macros legal"
}
close $report
exit [expr {[llength $failures] > 0}]
