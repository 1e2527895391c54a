# ============================================================================
# eco_whatif.tcl -- base port timing with the ECO pins and budgets
# ============================================================================

set script      [file normalize [info script]]
set flow_dir    [file dirname $script]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set base_odb [file normalize [setting ECO_BASE_ODB $project_dir/build/flow/results/6_final.odb]]
set out_dir  [file normalize [setting ECO_OUT_DIR $project_dir/build/eco_whatif]]

set groups {
  payload       {pld_tvalid pld_tdata[*] pld_tlast pld_tready}
  output_stream {out_tvalid out_tready out_tdata[*] out_tlast}
}

# ============================================================================
# Session of one revision at one corner
# ============================================================================

if {[info exists ::env(ECO_SESSION)]} {
  lassign $::env(ECO_SESSION) revision corner

  # Libraries
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set lib_corner [dict get {slow SS fast FF} $corner]
  foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*]] {
    read_liberty $path
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }

  read_db $base_odb

  # Base SPEF
  set spef [setting ECO_BASE_SPEF ""]
  if {$spef eq "" && [file exists [file rootname $base_odb].spef]} {
    set spef [file rootname $base_odb].spef
  }
  if {$spef ne "" && ![file exists $spef]} {
    error "no SPEF $spef"
  }
  puts "base [file tail $base_odb], parasitics [expr {$spef eq "" ? "estimated from placement" : "from [file tail $spef]"}]"

  # ECO pin positions
  set moved_nets {}
  if {$revision eq "eco"} {
    source $flow_dir/lib.tcl
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer M4]
    lassign [notch_box] notch_x1 notch_y1

    set eco_pins {}
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend eco_pins "out_tdata\[$bit\]"
    }
    lappend eco_pins out_tlast out_tready out_tvalid

    # The base pins run in the reverse order at the same pitch, so the pitch
    # is taken from their two ends.
    set south [lindex [[$block findBTerm "out_tdata\[0\]"] getFirstPinLocation] 2]
    set north [lindex [[$block findBTerm out_tvalid] getFirstPinLocation] 2]
    set pitch [expr {($north - $south) / ([llength $eco_pins] - 1)}]

    set tracks [[$block findTrackGrid $layer] getGridY]
    set track_origin [lindex $tracks 0]
    set track_step   [expr {[lindex $tracks 1] - $track_origin}]
    set y [expr {$notch_y1 - [core_margin] - [microns 2]}]
    set y [expr {(($y - $track_origin) / $track_step) * $track_step + $track_origin}]
    set top    $y
    set lowest [expr {$top - ([llength $eco_pins] - 1) * $pitch}]
    if {$pitch <= 0 || $lowest <= [[$block getCoreArea] yMin]} {
      error "the ECO pins don't fit below the notch (pitch $pitch, lowest pin at $lowest)"
    }

    set depth [microns 0.5]
    set x_um  [expr {double([$die xMax] - $depth / 2) / $dbu}]
    set size  [list [expr {double($depth) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]]
    foreach name $eco_pins {
      place_pin -pin_name $name -layer M4 -location [list $x_um [expr {double($y) / $dbu}]] \
        -pin_size $size -force_to_die_boundary
      lappend moved_nets [get_nets [[[$block findBTerm $name] getNet] getName]]
      set y [expr {$y - $pitch}]
    }
    puts [format "ECO pins on the east edge from y = %.3f to %.3f um, pitch %.3f um" \
      [expr {double($top) / $dbu}] [expr {double($lowest) / $dbu}] [expr {double($pitch) / $dbu}]]
  }

  # Wire models
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # The clock tree is routed on M5, so its nets are estimated on M5 as in the
  # clock tree step rather than with the platform's clock wire
  set_wire_rc -clock -layer M5

  # Parasitics, first for the clock arrival that the SDC measures. A single
  # net can only be estimated after a whole-design estimate, because
  # est::estimate_parasitic_net crashes in computeAverageCutResistance until
  # the routing layers are sorted.
  proc annotate_parasitics {spef nets} {
    estimate_parasitics -placement
    if {$spef ne ""} {
      read_spef $spef
      foreach net $nets {
        est::estimate_parasitic_net $net
      }
    }
  }
  annotate_parasitics $spef $moved_nets

  # Constraints
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc $project_dir/constraints/[dict get {base func.sdc eco eco_func.sdc} $revision]

  # The estimate reduces each net with the loads known at that time, so the
  # ports' set_load is only seen once the nets are annotated again.
  annotate_parasitics $spef $moved_nets

  # Worst slack per port group
  set check    [dict get {slow setup fast hold} $corner]
  set property [dict get {slow slack_max fast slack_min} $corner]
  set side     [dict get {slow max fast min} $corner]
  foreach {group names} $groups {
    set worst ""
    foreach port [get_ports $names] {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "[get_full_name $port] has no $check path"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst      $slack
        set worst_port [get_full_name $port]
      }
    }
    report_checks -path_delay $side -through [get_ports $names] -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1
    puts [format "worst %s %s %.1f %s" $group $check $worst $worst_port]
  }
  exit
}

# ============================================================================
# Sessions
# ============================================================================

if {![file exists $base_odb]} {
  puts "no base database $base_odb"
  exit 1
}
file mkdir $out_dir
set failures 0

foreach session {{base slow} {base fast} {eco slow} {eco fast}} {
  lassign $session revision corner
  set log [file join $out_dir ${revision}_${corner}.log]
  set ::env(ECO_SESSION) $session
  if {[catch {exec openroad -no_init -exit -threads [thread_count] $script >& $log}]} {
    puts "session $revision $corner stopped, see $log"
    incr failures
  }

  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach {line group check slack port} [regexp -all -inline -line {^worst (\S+) (\S+) (\S+) (\S+)$} $text] {
    set result($revision,$group,$check) [list $slack $port]
  }
}
unset ::env(ECO_SESSION)

# ============================================================================
# Margins and table
# ============================================================================

# Base setup margins of the design review (finding R7), in ps
set bars [dict create \
  payload,setup       [setting ECO_PAYLOAD_MARGIN_PS 150] \
  output_stream,setup [setting ECO_OUTPUT_MARGIN_PS 350]]

proc judge {slack bar} {
  if {$bar eq "-"} {
    return "-"
  }
  if {$slack eq "n/a" || $slack < $bar} {
    return fail
  }
  return pass
}

set csv [open [file join $out_dir eco_whatif.csv] w]
puts $csv "group,check,corner,base_ps,base_port,base_bar_ps,base_result,whatif_ps,whatif_port,whatif_result"
set format "%-14s %-6s %-6s %10s %9s %-7s %12s %-7s %s"
puts [format $format group check corner base_ps bar result whatif_ps result "worst ECO port"]

foreach {group names} $groups {
  foreach {check corner} {setup SS hold FF} {
    set values {}
    foreach revision {base eco} {
      if {[info exists result($revision,$group,$check)]} {
        lappend values {*}$result($revision,$group,$check)
      } else {
        lappend values n/a -
      }
    }
    lassign $values base_slack base_port eco_slack eco_port

    set bar "-"
    if {[dict exists $bars $group,$check]} {
      set bar [dict get $bars $group,$check]
    }
    set base_result [judge $base_slack $bar]
    set eco_result  [judge $eco_slack 0]
    foreach outcome [list $base_result $eco_result] {
      if {$outcome eq "fail"} {
        incr failures
      }
    }

    puts $csv [join [list $group $check $corner $base_slack $base_port $bar $base_result \
      $eco_slack $eco_port $eco_result] ,]
    puts [format $format $group $check $corner $base_slack $bar $base_result $eco_slack $eco_result $eco_port]
  }
}
close $csv

if {$failures} {
  puts "ECO what-if: $failures failures, results in $out_dir"
  exit 1
}
puts "ECO what-if: every margin met, results in $out_dir"
