# ===========================================================================
# write_abstract.tcl
# Abstract LEF and one mode's timing model at one corner
# ===========================================================================

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

# The func views keep their plain names, which the top's flow and the
# sign-off configurations read.
set name   $::env(ABSTRACT_NAME)
set corner [string tolower $::env(ABSTRACT_CORNER)]
set mode   $::env(ABSTRACT_MODE)
set view   [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
write_timing_model -library_name $view -cell_name $name $::env(ABSTRACT_DIR)/$view.lib

# Die polygon as rectangles, one row of them between each pair of the
# polygon's y values, in microns
proc die_rectangles {block} {
  set micron [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    if {[lindex $a 0] == [lindex $b 0]} {
      lappend edges [list [lindex $a 0] {*}[lsort -integer [list [lindex $a 1] [lindex $b 1]]]]
    }
  }
  set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rectangles [lmap value [list $left $low $right $high] {expr {double($value) / $micron}}]
    }
  }
  return $rectangles
}

# The outline and pins depend on neither corner nor mode. The writer covers
# the bounding box with obstructions, so on an L-shaped level each
# obstruction is cut back to the die, and the notch stays free for the chip.
if {$corner eq "ss" && $mode eq "func"} {
  set lef $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  if {[llength [[$block getDieAreaPolygon] getPoints]] > 4} {
    set box [$block getDieArea]
    set whole [format "RECT  0 0 %g %g ;" [expr {double([$box xMax]) / [$block getDbUnitsPerMicron]}] \
      [expr {double([$box yMax]) / [$block getDbUnitsPerMicron]}]]
    set cut [join [lmap rectangle [die_rectangles $block] {format "RECT  %g %g %g %g ;" {*}$rectangle}] "\n     "]
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set stream [open $lef w]
    puts -nonewline $stream [string map [list $whole $cut] $text]
    close $stream
    puts "abstract: obstructions cut back to [llength [die_rectangles $block]] rectangles of the die"
  }
}
