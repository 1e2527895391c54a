# ============================================================================
# route_markers.tcl -- reroute the nets at detailed-route markers
# ============================================================================

# The nets that the router's marker report names, supplies left out
proc marker_nets {report} {
  set nets {}
  set markers 0
  if {![file exists $report]} {
    utl::error FLW 932 "route_markers: no marker report $report"
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Split on white space: as a Tcl list the names would lose the
      # backslashes of their escaped brackets
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [list $markers [lsort -unique $nets]]
}

# Each round takes the wires off the nets at the markers and routes them
# again. Returns the last marker report.
proc clean_markers {block report rounds route_args} {
  set stem [file rootname $report]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [marker_nets $report] markers names
    puts "route_markers: round $round, $markers markers on [llength $names] nets"
    if {$markers == 0} {
      break
    }
    set freed 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        puts "route_markers: no signal net $name"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "route_markers: $freed nets lose their wires"
    global_route -allow_congestion -verbose
    set report ${stem}_clean_$round.rpt
    detailed_route -output_drc $report -verbose 1 {*}$route_args
  }
  lassign [marker_nets $report] markers names
  puts "route_markers: $markers markers left"
  return $report
}

# The pins that the router names in DRT-1231, read back from this step's log
proc pins_without_access {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} {
    return {}
  }
  after 2000
  set handle [open $log]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# Signal wires at the instances of the given pins, clock pins aside
proc free_pin_nets {block pins} {
  set freed 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
          [[$iterm getMTerm] getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
