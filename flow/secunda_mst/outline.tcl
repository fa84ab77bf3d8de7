# ===========================================================================
# outline.tcl
# L-shaped die and core from the planned regions
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The outline follows the partition's abstract, so it is set here rather
# than typed into the settings.
set ::env(DIE_AREA)  $die_polygon
set ::env(CORE_AREA) $core_polygon
puts [format "outline: die %.3f x %.3f um, south leg %.3f um high, west leg %.3f um wide" \
  $die_width $die_height $south_height $leg_width]
