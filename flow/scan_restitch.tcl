# ===========================================================================
# scan_restitch.tcl
# Scan chains stitched again by clock region after the tree
# ===========================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set block  [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
set micron $::micron

proc location {inst} {
  set box [$inst getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::micron}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::micron}]
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [is_flop $inst]}
}

# ---------------------------------------------------------------------------
# Region roots
# ---------------------------------------------------------------------------
# A flop's root is the clock gate above it, the trunk's leaf buffer for an
# ungated flop, or the clock port. Each ungated leaf tree counts as a region
# of its own, since two of them share only the trunk.
proc region_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 96} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $net]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_leaf_* [$inst getName]]} {
      return [list [$inst getName] $net]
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
  return {}
}

# A lockup latch opens on the falling edge, which leaves each buffer of a
# tree later than the rising edge that the tree builder balanced. The latch
# therefore takes its clock from the lowest net of its flop's tree whose
# falling edge comes no later than the flop's rising edge, never from above
# the region's root.
proc opening_net {flop} {
  set clock [get_clocks -quiet [clock_port [$flop findITerm CLK]]]
  set net [[$flop findITerm CLK] getNet]
  if {$clock eq ""} {
    return $net
  }
  set half [expr {0.5 * [get_property $clock period]}]
  set target [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set fall [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_fall]
    set master [[$inst getMaster] getName]
    if {$fall - $half <= $target || [string match ICG* $master] || [string match clk_leaf_* [$inst getName]] ||
        ![string match BUF* $master]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Members nearest first from a point, each step from the last one taken.
proc nearest_order {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach member $members {
      lassign [lindex $member 0] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    lassign [lindex $member 0] x y
    set members [lreplace $members $best $best]
  }
  return $order
}

# Scan flops below a clock net in the order of the tree: the flops of a
# leaf buffer stay together, and the buffers of one parent follow each
# other, nearest first.
proc tree_order {net} {
  global cursor
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list [location $inst] $inst]
    } elseif {[single_input $inst] eq $iterm} {
      lappend buffers [list [location $inst] $inst]
    }
  }
  set order {}
  foreach member [nearest_order $flops {*}$cursor] {
    lappend order [lindex $member 1]
    set cursor [lindex $member 0]
  }
  foreach member [nearest_order $buffers {*}$cursor] {
    set output NULL
    foreach iterm [[lindex $member 1] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL"} {
      lappend order {*}[tree_order $output]
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Old links
# ---------------------------------------------------------------------------
# Removes a net that nothing reads any more, with the buffers that drove
# only it. A port's own buffer is kept, so the port keeps its isolation.
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL" || [$inst findITerm CLK] ne "NULL"} {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      return
    }
    set next [$input getNet]
    if {$next ne "NULL" && [llength [$next getBTerms]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Net that a chain starts from: the port's net, or the output of the
# port's buffer.
proc head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_input $inst] eq $iterm && [$inst findITerm CLK] eq "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# ---------------------------------------------------------------------------
# Flops by domain and root
# ---------------------------------------------------------------------------
set plan [scan_chain_plan]
set roots {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $plan $domain]} {
    continue
  }
  set root [region_root [$inst findITerm CLK]]
  if {![llength $root]} {
    utl::error FLW 920 "scan restitch: no clock root above [$inst getName]"
  }
  lassign $root root_name root_net
  dict set roots $domain $root_name $root_net
  dict set ::root_of [$inst getName] $root_name
  dict lappend flops_of $domain $inst
}

# ---------------------------------------------------------------------------
# Old chains taken apart
# ---------------------------------------------------------------------------
# Each SI pin leaves its net, and each scan output its last flop.
set old_nets {}
dict for {domain flops} $flops_of {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
dict for {domain indexes} $plan {
  foreach index $indexes {
    set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "NULL" && [single_input [$driver getInst]] ne "NULL"} {
      set tail [single_input [$driver getInst]]
    } else {
      set tail $port
    }
    dict set tail_of $index $tail
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}

# ---------------------------------------------------------------------------
# New order
# ---------------------------------------------------------------------------
# The regions of a domain are visited on a short round trip from the
# domain's scan ports, and the domain is then cut into chains of equal
# length along it. Each region's flops follow its tree.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tour_length {points} {
  set length 0.0
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set length [expr {$length + [distance $a $b]}]
  }
  return $length
}

# Round trip through points from the first one: nearest first, then
# reversed stretches while any shortens it.
proc short_tour {points} {
  set tour [list 0]
  set left [lrange [lsearch -all $points *] 1 end]
  while {[llength $left]} {
    set here [lindex $points [lindex $tour end]]
    set best [lindex $left 0]
    foreach index $left {
      if {[distance $here [lindex $points $index]] < [distance $here [lindex $points $best]]} {
        set best $index
      }
    }
    lappend tour $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set better 1
  while {$better} {
    set better 0
    for {set first 1} {$first < [llength $tour] - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < [llength $tour]} {incr last} {
        set trial [concat [lrange $tour 0 [expr {$first - 1}]] [lreverse [lrange $tour $first $last]] \
          [lrange $tour [expr {$last + 1}] end]]
        if {[tour_length [lmap index $trial {lindex $points $index}]] < \
            [tour_length [lmap index $tour {lindex $points $index}]] - 1e-6} {
          set tour $trial
          set better 1
        }
      }
    }
  }
  return $tour
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  list $x $y
}

# Both ends of a chain lie at its ports, so a chain runs out from them
# and back. Its leaf clusters are ranked by distance from the ports, and the
# chain takes every other cluster of a region on the way out, the rest on
# the way back.
proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}]
}

proc out_and_back {flops port} {
  set clusters {}
  set regions {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $clusters $leaf]} {
      set region [dict get $::root_of [$inst getName]]
      if {[lsearch -exact $regions $region] < 0} {
        lappend regions $region
      }
      dict set region_of $leaf $region
    }
    dict lappend clusters $leaf $inst
  }
  set ranked {}
  dict for {leaf members} $clusters {
    lappend ranked [list [distance [centre $members] $port] $leaf]
  }
  set ranked [lsort -real -index 0 $ranked]
  set region_distance {}
  foreach region $regions {
    set nearest 1e30
    foreach item $ranked {
      if {[dict get $region_of [lindex $item 1]] eq $region} {
        set nearest [expr {min($nearest, [lindex $item 0])}]
      }
    }
    lappend region_distance [list $nearest $region]
  }
  set out {}
  set back {}
  foreach item [lsort -real -index 0 $region_distance] {
    set region [lindex $item 1]
    set rank 0
    set region_back {}
    foreach cluster $ranked {
      set leaf [lindex $cluster 1]
      if {[dict get $region_of $leaf] ne $region} {
        continue
      }
      if {$rank % 2 == 0} {
        lappend out $leaf
      } else {
        set region_back [linsert $region_back 0 $leaf]
      }
      incr rank
    }
    set back [concat $region_back $back]
  }
  set order {}
  set cursor $port
  foreach leaf [concat $out $back] {
    set members [lmap inst [dict get $clusters $leaf] {list [location $inst] $inst}]
    foreach member [nearest_order $members {*}$cursor] {
      lappend order [lindex $member 1]
      set cursor [lindex $member 0]
    }
  }
  return $order
}

set lockup_cell [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0

dict for {domain indexes} $plan {
  set port_box [[$block findBTerm "$::env(SCAN_IN_PORT)\[[lindex $indexes 0]\]"] getBBox]
  set points [list [list [expr {[$port_box xMin] / $micron}] [expr {[$port_box yMin] / $micron}]]]
  set nets {}
  dict for {name net} [dict get $roots $domain] {
    set members {}
    foreach inst [dict get $flops_of $domain] {
      if {[dict get $::root_of [$inst getName]] eq $name} {
        lappend members $inst
      }
    }
    lappend points [centre $members]
    lappend nets $net
  }
  set ::cursor [lindex $points 0]
  set sequence {}
  foreach index [lrange [short_tour $points] 1 end] {
    lappend sequence {*}[tree_order [lindex $nets [expr {$index - 1}]]]
  }

  set count [llength $indexes]
  set size [expr {int(ceil(double([llength $sequence]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $indexes $part]
    set chain [out_and_back [lrange $sequence [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] \
      [port_location $block "$::env(SCAN_OUT_PORT)\[$index\]"]]

    # A negative-level latch on the launching flop's clock holds each step
    # into another region for half a period. It adds one sink to a net of
    # that flop's tree, which the tree builder has already sized.
    set previous [head_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
    set last_flop NULL
    set steps 0
    foreach inst $chain {
      if {$last_flop ne "NULL" && [dict get $::root_of [$inst getName]] ne [dict get $::root_of [$last_flop getName]]} {
        # A latch on a net above its flop's leaf stands beside that net's
        # driver. At the flop, a branch across the region broke the clock
        # slew limit at the latch (60.8 ps at TT against 60).
        set latch [odb::dbInst_create $block $lockup_cell scan_lockup_$latches]
        set clock_net [opening_net $last_flop]
        set site $last_flop
        if {$clock_net ne [[$last_flop findITerm CLK] getNet]} {
          set site [[net_driver $clock_net] getInst]
        }
        lassign [location $site] x y
        $latch setOrient [$site getOrient]
        $latch setLocation [expr {round($x * $micron)}] [[$site getBBox] yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_${latches}_q]
        [$latch findITerm Q] connect $previous
        puts [format "scan restitch: %s after %s, %.1f um to %s, clock %s" [$latch getName] [$last_flop getName] \
          [distance [location $last_flop] [location $inst]] [$inst getName] [$clock_net getName]]
        incr latches
        incr steps
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      set last_flop $inst
    }
    [dict get $tail_of $index] connect $previous
    puts "scan restitch: chain $index on $domain, [llength $chain] flops, $steps lockup latches"
  }
}

# Flop outputs that fed only the old links
foreach inst [concat {*}[dict values $flops_of]] {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

puts "scan restitch: $latches lockup latches"

# ---------------------------------------------------------------------------
# Long links
# ---------------------------------------------------------------------------
# Steps between regions and to the ports can cross the die, so the new nets
# are buffered for slew and length before any timing repair.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
