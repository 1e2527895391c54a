# ============================================================================
# clock_split.tcl -- clone tree buffers that drive long clock nets
# ============================================================================

# The tree builder leaves nets of up to 16 buffers over 100 um of M5, whose
# far sinks reached 143 ps of slew once extracted. Such a net keeps its
# driver for the sinks nearest it, and a clone of the driver, fed from the
# same net, takes the others from their centre. Both stay at one level of
# the tree, so the branch keeps its depth.

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set split_slew   $::env(CLOCK_SPLIT_SLEW)
set split_rounds 5
set split_count  0

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only nets that span at least 40 um are timed, since the slew of every
# clock pin takes minutes to read one by one
proc span_um {iterms dbu} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sized_count 0

for {set round 1} {$round <= $split_rounds} {incr round} {
  estimate_parasitics -placement

  # Nets driven by a tree buffer or clock gate whose far sinks are slow
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 1} {
      continue
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match ICG* $master_name]} {
      continue
    }
    if {[span_um [concat [list $driver] $sinks] $dbu] < 40} {
      continue
    }
    if {[worst_sink_slew $net] > $split_slew} {
      lappend slow [list $net $driver $sinks]
    }
  }
  puts "clock_split: round $round, [llength $slow] clock nets over $split_slew ps"
  if {[llength $slow] == 0} {
    break
  }

  foreach entry $slow {
    lassign $entry net driver sinks
    set driver_inst [$driver getInst]

    # A clock gate is made stronger, not cloned
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      if {[[$driver_inst getMaster] getName] ne [$gate_master getName]} {
        $driver_inst swapMaster $gate_master
        incr sized_count
      }
      continue
    }

    # A buffer fed by a clock gate makes the gate stronger first
    set parent [driver_of [[$driver_inst findITerm A] getNet]]
    if {$parent ne "" && [string match ICG* [[[$parent getInst] getMaster] getName]] &&
        [[[$parent getInst] getMaster] getName] ne [$gate_master getName]} {
      [$parent getInst] swapMaster $gate_master
      incr sized_count
    }
    if {[llength $sinks] < 2} {
      continue
    }

    # Split along the longer side at the median sink
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [iterm_center $iterm] $axis]}]]
    set half   [expr {[llength $sorted] / 2}]
    set lower  [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set upper  [lmap item [lrange $sorted $half end] {lindex $item 0}]

    # The clone takes the half farther from the driver
    lassign [iterm_center $driver] driver_x driver_y
    set driver_side [expr {$axis == 0 ? $driver_x : $driver_y}]
    set split_at    [lindex [lindex $sorted $half] 1]
    set moved [expr {$driver_side < $split_at ? $upper : $lower}]

    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set clone_x [expr {$sum_x / [llength $moved]}]
    set clone_y [expr {$sum_y / [llength $moved]}]

    set input_net [[$driver_inst findITerm A] getNet]
    set clone     [odb::dbInst_create $block [$driver_inst getMaster] "clock_split_$split_count"]
    set clone_net [odb::dbNet_create $block "clock_split_net_$split_count"]
    $clone_net setSigType CLOCK
    $clone setLocation $clone_x $clone_y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr split_count
  }
  global_connect
}
puts "clock_split: $split_count tree buffers cloned, $sized_count clock gates made ICGx5"
