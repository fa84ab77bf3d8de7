# ===========================================================================
# liberty_view.tcl
# Timing view of one mode and corner read under one instance
# ===========================================================================

# The func views keep the names of their checks and files from before the
# shift views, so ss stands for func at SS and shift-ss for shift at SS.
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} {
  error "mode '$mode' is neither func nor shift"
}
set view   [expr {$mode eq "func" ? $corner : "$mode-$corner"}]
set tag    [string map {- _} $view]
set report [open [file join $::env(HANDOFF_OUT) liberty_$tag.txt] w]

proc verdict {check problems summary} {
  set name "liberty-$::view-$check"
  if {[llength $problems] == 0} {
    puts $::report "check $name: PASS $summary"
  } else {
    set shown [lrange $problems 0 9]
    if {[llength $problems] > 10} {
      lappend shown "[expr {[llength $problems] - 10}] more"
    }
    puts $::report "check $name: FAIL [join $shown {; }]"
  }
  flush $::report
}

proc note {text} {
  puts $::report "note $text"
  flush $::report
}

# Roles of the timing edges that end at a pin, with the pins they start from
proc arcs_into {pin} {
  set arcs {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        lappend arcs [list [$edge role] [get_full_name [[$edge from] pin]]]
      }
    }
    $edges finish
  }
  return $arcs
}

# ---------------------------------------------------------------------------
# View, one-instance netlist and exceptions
# ---------------------------------------------------------------------------
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${level}_one_instance

set netlist_ports {}
set stream [open $::env(HANDOFF_PORTS)]
while {[gets $stream line] >= 0} {
  lappend netlist_ports {*}$line
}
close $stream

set exceptions {}
set stream [open $::env(HANDOFF_EXCEPTIONS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(func|shift)\s+(\S+)\s+(none|setup)\s+(.+)$} $line -> \
          exception_level exception_mode pattern checks reason]} {
    error "untimed ports: '$line' is not read"
  }
  if {$exception_level eq $level && $exception_mode eq $mode} {
    lappend exceptions [list $pattern $checks $reason]
  }
}
close $stream

# ---------------------------------------------------------------------------
# Port list of the Liberty cell
# ---------------------------------------------------------------------------
set cells [get_lib_cells */$level]
if {[llength $cells] != 1} {
  error "[llength $cells] Liberty cells named $level"
}
set cell [lindex $cells 0]
set stream [open [file join $::env(HANDOFF_OUT) liberty_${tag}_ports.txt] w]
set ports [$cell liberty_port_iterator]
set clock_pins {}
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    puts $stream "pg [$port name]"
    continue
  }
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    set clock [get_property $bit is_clock]
    puts $stream "port [$bit name] [get_property $bit direction] $clock"
    if {$clock} {
      lappend clock_pins [$bit name]
    }
  }
}
$ports finish
close $stream

# ---------------------------------------------------------------------------
# Every port of the netlist has a pin of the same direction
# ---------------------------------------------------------------------------
set linked {}
set problems {}
foreach {name direction} $netlist_ports {
  set pin [sta::find_pin u_block/$name]
  if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
    lappend problems "$name: no Liberty pin"
    continue
  }
  set lib_direction [get_property [$pin liberty_port] direction]
  if {$lib_direction ne $direction} {
    lappend problems "$name: $direction in the netlist, $lib_direction in the Liberty"
    continue
  }
  lappend linked $name $direction $pin
}
verdict link $problems "[expr {[llength $netlist_ports] / 2}] netlist ports linked to Liberty pins of\
  [file tail $::env(HANDOFF_LIB)]"

# ---------------------------------------------------------------------------
# Inputs: setup and hold, unless a clock or listed as untimed
# ---------------------------------------------------------------------------
# The first entry of the list that matches a port decides for it.
set problems {}
set timed 0
set excused {}
set starts {}
foreach {name direction pin} $linked {
  if {$direction ne "input" || $name in $clock_pins} {
    continue
  }
  set roles {}
  foreach arc [arcs_into $pin] {
    lassign $arc role from
    lappend roles $role
    lappend starts [list $name $role [string range $from [string length u_block/] end]]
  }
  set setup [expr {"setup" in $roles || "recovery" in $roles}]
  set hold  [expr {"hold" in $roles || "removal" in $roles}]
  set allowed ""
  foreach exception $exceptions {
    lassign $exception pattern checks reason
    if {[string match $pattern $name]} {
      set allowed $checks
      dict set excused "$pattern $checks" $reason
      break
    }
  }
  if {$setup && $hold} {
    incr timed
  } elseif {$allowed eq "none" || ($allowed eq "setup" && $setup)} {
    continue
  } elseif {!$setup && !$hold} {
    lappend problems "$name: no setup or hold check"
  } elseif {!$hold} {
    lappend problems "$name: no hold check"
  } else {
    lappend problems "$name: no setup check"
  }
}
dict for {exception reason} $excused {
  note "untimed $exception: $reason"
}
verdict inputs $problems "$timed inputs with setup and hold, [llength $clock_pins] clocks,\
  [dict size $excused] listed exceptions"

# ---------------------------------------------------------------------------
# Outputs: an arc from a clock or an input
# ---------------------------------------------------------------------------
set problems {}
set outputs 0
foreach {name direction pin} $linked {
  if {$direction ne "output"} {
    continue
  }
  incr outputs
  set found 0
  foreach arc [arcs_into $pin] {
    lassign $arc role from
    if {$role in {"Reg Clk to Q" "combinational" "Latch D to Q" "Latch En to Q"}} {
      set found 1
      lappend starts [list $name $role [string range $from [string length u_block/] end]]
    }
  }
  if {!$found} {
    lappend problems "$name: no arc"
  }
}
verdict outputs $problems "$outputs outputs with arcs"

# ---------------------------------------------------------------------------
# Clock pins: the level's clocks, and the start of every check and launch
# ---------------------------------------------------------------------------
set problems {}
set expected [lsort $::env(HANDOFF_CLOCKS)]
foreach name $expected {
  if {$name ni $clock_pins} {
    lappend problems "$name: not a clock in the Liberty"
  }
}
foreach name $clock_pins {
  if {$name ni $expected} {
    lappend problems "$name: a clock in the Liberty, not a clock of $level"
  }
}
set launches 0
foreach start $starts {
  lassign $start name role from
  if {$role in {setup hold recovery removal "Reg Clk to Q"}} {
    incr launches
    if {$from ni $clock_pins} {
      lappend problems "$name: $role from $from, which is no clock"
    }
  }
}
verdict clocks [lsort -unique $problems] "[llength $clock_pins] clock pins ([join [lsort $clock_pins] { }]), the\
  start of all $launches checks and launches"

close $report
