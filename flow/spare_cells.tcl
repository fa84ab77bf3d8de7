# ===========================================================================
# spare_cells.tcl
# Spare cell groups, placed after global placement and before legalization
# ===========================================================================
#
# The groups are planned in the design specification, section 8. A level's
# plan file (SPARE_PLAN) lists its units, each with a name, the patterns of
# its flops and the number of groups that it carries. This script:
#   1. collects each unit's placed flops by name and cuts them into as many
#      slices of equal count as the unit has groups, along the longer side
#      of the flops' spread;
#   2. puts one group at the median point of each slice;
#   3. ties every gate input to the group's tie cells and leaves the gate
#      outputs open;
#   4. clocks each spare flop from the net of the nearest flop of its slice,
#      which is the leaf net of that flop's region, gated or not;
#   5. stitches each spare flop into the scan chain behind that flop's
#      nearest scan flop, with the same scan enable.
# The legalizer, the tree builder and the repairs that follow see the spares
# as cells of the level. Gates and ties are marked dont_touch so that no
# repair sizes, buffers or removes them; the flops are left free, since the
# tree builder must reach their clock pins.

source [file join [file dirname [info script]] scan_trace.tcl]

# The flow sources its hooks inside a procedure, so what the procedures
# below share is global.
set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set block    $::block

# ---------------------------------------------------------------------------
# The mix of one group
# ---------------------------------------------------------------------------
# Each entry: kind, master, then the tie ("hi" or "lo") of each input pin.
# Both ties of a group have loads, so neither stands alone.
set spare_mix {
  nand2_0 NAND2x1_ASAP7_75t_L  {A hi B hi}
  nand2_1 NAND2x1_ASAP7_75t_L  {A hi B hi}
  nor2_0  NOR2x1_ASAP7_75t_L   {A lo B lo}
  nor2_1  NOR2x1_ASAP7_75t_L   {A lo B lo}
  inv_0   INVx1_ASAP7_75t_L    {A lo}
  inv_1   INVx1_ASAP7_75t_L    {A hi}
  buf_0   BUFx2_ASAP7_75t_L    {A lo}
  aoi21_0 AOI21x1_ASAP7_75t_L  {A1 lo A2 lo B lo}
  oai21_0 OAI21x1_ASAP7_75t_L  {A1 hi A2 hi B hi}
  ao22_0  AO22x1_ASAP7_75t_L   {A1 lo A2 lo B1 lo B2 lo}
}
set ::spare_flop_master $::env(SCAN_FLOP_CELL)
set spare_flop_master $::spare_flop_master
set spare_flops_per_group 2
set spare_tie_hi TIEHIx1_ASAP7_75t_L
set spare_tie_lo TIELOx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "spare cells: no master $name"
  }
  return $master
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::micron}] \
       [expr {0.5 * ([$box yMin] + [$box yMax]) / $::micron}]
}

proc spare_new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [spare_master $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "spare cells: $name exists already"
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::micron) - $width / 2}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "spare cells: net $name exists already"
  }
  return $net
}

# Median of a list of numbers.
proc spare_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

# The pin that follows a scan flop in its chain: an SI pin or a scan output
# port on the flop's QN net.
proc spare_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list iterm $iterm $net]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
      return [list bterm $bterm $net]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# The plan file sets spare_units: a list of {name patterns groups}.
source $::env(SPARE_PLAN)

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

set group_count 0
set cell_count 0
set flop_count 0
set stitched 0
foreach unit $spare_units {
  lassign $unit unit_name patterns groups

  # Flops of the unit, with their places
  set members {}
  foreach inst $flops {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members [list {*}[spare_center $inst] $inst]
        break
      }
    }
  }
  if {[llength $members] < $groups} {
    utl::error FLW 933 "spare cells: unit $unit_name has [llength $members] flops for $groups groups"
  }

  # Slices of equal count along the longer side of the spread
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set members [lsort -real -index $axis $members]
  set size [expr {double([llength $members]) / $groups}]

  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $members [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    set x [spare_median [lmap member $slice {lindex $member 0}]]
    set y [spare_median [lmap member $slice {lindex $member 1}]]
    set prefix "spare_${unit_name}_${group}"

    # Ties
    set ties {}
    foreach {level master} [list hi $spare_tie_hi lo $spare_tie_lo] {
      set tie [spare_new_inst $master "${prefix}_tie_$level" $x $y]
      set net [spare_new_net "${prefix}_$level"]
      [$tie findITerm [expr {$level eq "hi" ? "H" : "L"}]] connect $net
      $tie setDoNotTouch 1
      dict set ties $level $net
      incr cell_count
    }

    # Gates, outputs open
    foreach {kind master pins} $spare_mix {
      set gate [spare_new_inst $master "${prefix}_$kind" $x $y]
      foreach {pin level} $pins {
        [$gate findITerm $pin] connect [dict get $ties $level]
      }
      $gate setDoNotTouch 1
      incr cell_count
    }

    # Scan flops: the nearest flop of the slice gives the clock net, the
    # nearest scan flop of the same clock the chain position.
    for {set index 0} {$index < $spare_flops_per_group} {incr index} {
      set best {}
      set best_scan {}
      foreach member $slice {
        lassign $member fx fy inst
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
        if {[$inst getMaster] eq [spare_master $spare_flop_master] && [llength [spare_successor $inst]]
            && (![llength $best_scan] || $distance < [lindex $best_scan 0])} {
          set best_scan [list $distance $inst]
        }
      }
      set anchor [lindex $best 1]
      set clock_net [[$anchor findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        utl::error FLW 934 "spare cells: [$anchor getName] has no clock net"
      }

      set flop [spare_new_inst $spare_flop_master "${prefix}_flop_$index" $x $y]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect [dict get $ties lo]

      if {[llength $best_scan]
          && [clock_port [[lindex $best_scan 1] findITerm CLK]] eq [clock_port [$anchor findITerm CLK]]} {
        # Behind the scan flop: its QN feeds the spare's SI, and the spare's
        # QN feeds what followed it.
        set scan [lindex $best_scan 1]
        lassign [spare_successor $scan] kind next net
        [$flop findITerm SE] connect [[$scan findITerm SE] getNet]
        $next disconnect
        [$flop findITerm SI] connect $net
        set out [spare_new_net "${prefix}_flop_${index}_scan_q"]
        [$flop findITerm QN] connect $out
        $next connect $out
        incr stitched
      } else {
        # No chain of this clock in the slice: the flop stays off the chains
        # with its scan inputs tied low.
        [$flop findITerm SE] connect [dict get $ties lo]
        [$flop findITerm SI] connect [dict get $ties lo]
      }
      incr cell_count
      incr flop_count
    }
    incr group_count
  }
  puts "spare cells: unit $unit_name, $groups groups over [llength $members] flops"
}

# Supplies of the new cells
global_connect

puts "spare cells: $group_count groups, $cell_count cells, $flop_count flops, $stitched stitched"
