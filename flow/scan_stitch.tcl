# ===========================================================================
# scan_stitch.tcl
# Stitch scan chains by location after a first placement
# ===========================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------
# With every pin placed the flow skips this step, but the chains need cell
# locations.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------
set plan [scan_chain_plan]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]
  dict lappend flops [clock_port [$inst findITerm CLK]] [list $x $y $inst]
}

# Net on a port, made if the port has none.
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the buffers and tie cell
# that drove only it.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [single_input $inst]
      if {$input ne "NULL"} {
        set next [$input getNet]
      } elseif {![string match TIE* [[$inst getMaster] getName]]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Serpentine over columns of about 12 um, an even number of them, so that a
# chain starts and ends at the north edge where its scan pins are.
proc serpentine {members} {
  set members [lsort -real -index 0 $members]
  set left  [lindex $members 0 0]
  set right [lindex $members end 0]
  set columns [expr {2 * max(1, round(($right - $left) / 24.0))}]
  set pitch [expr {($right - $left) / $columns + 1e-6}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set group {}
    foreach member $members {
      if {min($columns - 1, int(([lindex $member 0] - $left) / $pitch)) == $column} {
        lappend group $member
      }
    }
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 $group]
  }
  return $order
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# A domain with several chains is cut into strips of equal flop count from
# west to east.
dict for {domain indexes} $plan {
  if {![dict exists $flops $domain]} {
    utl::error FLW 901 "scan stitch: no scan flops on $domain"
  }
  set members [lsort -real -index 0 [dict get $flops $domain]]
  set count [llength $indexes]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $indexes $part]
    set chain [serpentine [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]

    set previous [port_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
    foreach member $chain {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The scan output leaves its tie cell for the last flop.
    set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
      remove_dead_driver $tied
    }
    puts "scan stitch: chain $index on $domain, [llength $chain] flops"
  }
}
