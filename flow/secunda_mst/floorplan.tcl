# ===========================================================================
# floorplan.tcl
# Partitions, rate-buffer SRAMs, keep-outs and pins
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc box_dbu {block x0 y0 x1 y1} {
  set micron [$block getDbUnitsPerMicron]
  lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $micron)} }
}

# A keep-out is a hard placement blockage with the rows under it cut away,
# so that no tap or end cap is left inside it either.
proc keep_out {block x0 y0 x1 y1} {
  lassign [box_dbu $block $x0 $y0 $x1 $y1] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site  [$row getSite]
    set step  [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    set west_sites [expr {($left - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + (($right - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    set row_x [$box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# West to east along the south leg, all R0, on the port strip.
foreach inst [$block getInsts] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> index]} {
    continue
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $partition_x $index] $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rate-buffer SRAMs
# ---------------------------------------------------------------------------
set sram_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set buffer [lindex [split [$inst getName] /.] 0]
  dict set sram_of $buffer [$inst getName]
  set at [lsearch -exact $sram_sites $buffer]
  lassign [lrange $sram_sites $at+1 $at+3] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# The placer snaps macros onto their pin tracks, so the keep-outs are taken
# from where the macros landed.
proc macro_box {block name} {
  set micron [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }
}

# Channels between partitions, and the margins beside the row, are narrower
# than a tapped row segment, so they carry wires only.
lassign [macro_box $block u_port0] - row_bottom - row_top
set previous_edge $core_margin
for {set index 0} {$index < 8} {incr index} {
  lassign [macro_box $block u_port$index] left - right
  keep_out $block $previous_edge $row_bottom $left $row_top
  set previous_edge $right
}
keep_out $block $previous_edge $row_bottom [expr {$die_width - $core_margin}] $row_top

# The SRAM pairs stand back to back with a gap too narrow for cells. The
# channels between facing SRAMs are for their arbitration, hold buffers and
# pair gate: a soft blockage keeps the placer's bulk out of them, so the
# SRAM pins stay reachable, and leaves room for repair later.
foreach {west_left west_right east_left east_right} {
    u_rb2 u_rb3 u_rb6 u_rb7
    u_rb0 u_rb1 u_rb4 u_rb5} {
  lassign [macro_box $block [dict get $sram_of $west_right]] - bottom gap_left top
  lassign [macro_box $block [dict get $sram_of $east_left]] gap_right
  keep_out $block $gap_left $bottom $gap_right $top
  foreach {left right} [list $west_left $west_right $east_left $east_right] {
    lassign [macro_box $block [dict get $sram_of $left]] - - channel_left
    lassign [macro_box $block [dict get $sram_of $right]] channel_right
    set soft [odb::dbBlockage_create $block {*}[box_dbu $block $channel_left $bottom $channel_right $top]]
    $soft setSoft
  }
}

# The DP transmit PHY takes the northeast notch. Its blockages stand off
# the notch's edges by 0.1 um to keep clear of the DP pins there.
set notch [box_dbu $block [expr {$leg_width + 0.1}] [expr {$south_height + 0.1}] $die_width $die_height]
odb::dbBlockage_create $block {*}$notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

# Bus strip columns under the M5 straps: every rail there carries a via
# stack from M2 to M5, which takes horizontal tracks on M2 and M4. Cells are
# kept out of a narrow column over each strap, so that their pins leave
# those tracks to the wires that run along the strip. The columns are soft,
# since the rows' tap cells stand in them.
# Pitch and offset of the grid's M5 straps
set strap_pitch 5.4
set strap_first [expr {$core_margin + 1.2 + 0.06}]
for {set x $strap_first} {$x < $die_width - $core_margin} {set x [expr {$x + $strap_pitch}]} {
  set column [odb::dbBlockage_create $block {*}[box_dbu $block [expr {$x - 0.27}] $strip_bottom [expr {$x + 0.27}] $south_core_top]]
  $column setSoft
}
