# ============================================================================
# clock_edits.tcl -- edits of the built clock tree, shared by the tree step
# (cts_post.tcl) and the routed-database repair (route_repair.tcl)
# ============================================================================
#
# Each edit changes the database and then calls the caller's refresh
# command with the names of the nets that it changed, so that the caller
# keeps its parasitics (placement estimate or extraction) up to date.
#
#   clock_edits::repair_tree_slew   tree nets over a slew target get a
#                                   stronger driver or a repeater
#   clock_edits::balance_gates      clock gates whose flops' mean arrival lies
#                                   outside a window move up or down the tree
#   clock_edits::hold_port_registers early port registers get delay buffers
#                                   ahead of their clock pins

namespace eval clock_edits {
  variable refresh_command {}
  variable repeater_count 0
  variable repeater_depth {}
}

proc clock_edits::refresh {names} {
  variable refresh_command
  if {$refresh_command ne ""} {
    {*}$refresh_command $names
  }
  sta::delays_invalid
}

proc clock_edits::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_edits::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_edits::sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_edits::pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Worst slew over a net's load pins, in the SDC's time unit (ps)
proc clock_edits::net_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [sta_pin $iterm]
    if {$pin ne "" && $pin ne "NULL"} {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

proc clock_edits::tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [net_loads $net]] > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Count and worst pin of the tree pins over a slew
proc clock_edits::tree_slew_state {block limit} {
  set over 0
  set worst 0.0
  set worst_pin -
  foreach net [tree_nets $block] {
    foreach iterm [net_loads $net] {
      set pin [sta_pin $iterm]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set slew [pin_slew $pin]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $over $worst $worst_pin]
}

# ============================================================================
# Slew of the tree's nets
# ============================================================================

# A tree net whose loads see more than the target gets the next stronger
# buffer as its driver, pass by pass. A net that still misses with the
# strongest one is a long wire, and gets repeaters of that size (below).
# Nets driven by a clock gate or by a port are left, and reported.
proc clock_edits::stronger_buffer {master sizes} {
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster "BUF[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt"]
}

# Loads in groups, a load joining every group that has a member within
# the distance (single linkage)
proc clock_edits::load_groups {loads distance} {
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [$member getAvgXY] found mx my
        if {abs($mx - $x) + abs($my - $y) <= $distance} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }
  return $groups
}

proc clock_edits::group_centre {loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

proc clock_edits::nearest_group {groups dx dy} {
  set best 0
  set best_distance inf
  set index 0
  foreach group $groups {
    lassign [group_centre $group] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# A repeater of the driver's size halfway between the driver and the centre
# of the loads that it takes over
proc clock_edits::insert_repeater {block driver_inst net loads dx dy} {
  variable repeater_count
  lassign [group_centre $loads] cx cy
  incr repeater_count
  set name "clock_slew_repeater_$repeater_count"
  set repeater [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  $repeater setLocation [expr {round(($cx + $dx) / 2.0)}] [expr {round(($cy + $dy) / 2.0)}]
  $repeater setPlacementStatus PLACED
  return $out
}

proc clock_edits::repair_tree_slew {block target sizes {passes 6} {group_um 40}} {
  set db [ord::get_db]
  set resized 0
  set repeaters 0
  set left {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed {}
    set left {}
    foreach net [tree_nets $block] {
      if {[net_slew $net] <= $target} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        lappend left [$net getName]
        continue
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx} $master]} {
        lappend left [$net getName]
        continue
      }
      set stronger [stronger_buffer $master $sizes]
      if {$stronger ne "" && $stronger ne "NULL"} {
        $inst swapMaster $stronger
        incr resized
        lappend changed [$net getName] [[[$inst findITerm A] getNet] getName]
        continue
      }
      # The strongest driver still misses, so the wire is long. The net gets
      # a repeater of the same size halfway between the driver and the
      # centre of its loads, which takes every load, so that every load
      # keeps the same number of stages; at most two repeaters follow one
      # another. A macro's clock pin gets none, since the macro's own edge
      # sets its nearest legal sites.
      set macro_load 0
      foreach iterm [net_loads $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_load 1
        }
      }
      variable repeater_depth
      set depth [expr {[dict exists $repeater_depth [$net getName]] ? [dict get $repeater_depth [$net getName]] : 0}]
      if {$macro_load || $depth >= 2} {
        lappend left [$net getName]
        continue
      }
      # Where the loads lie in groups more than group_um apart (a flop or
      # gate that the tree builder hung on a distant branch), the group
      # nearest the driver stays on it and every other group gets a
      # repeater of its own, one stage more for those loads only.
      lassign [$driver getAvgXY] found dx dy
      set groups [load_groups [net_loads $net] [expr {$group_um * [$block getDbUnitsPerMicron]}]]
      if {[llength $groups] > 1} {
        set nearest [nearest_group $groups $dx $dy]
        set groups [lreplace $groups $nearest $nearest]
      }
      foreach loads $groups {
        set out [insert_repeater $block $inst $net $loads $dx $dy]
        dict set repeater_depth [$out getName] [expr {$depth + 1}]
        incr repeaters
        lappend changed [$out getName]
      }
      dict set repeater_depth [$net getName] 2
      lappend changed [$net getName]
    }
    if {[llength $changed] == 0} {
      break
    }
    refresh [lsort -unique $changed]
  }
  puts "clock_edits: tree slew target $target ps: $resized drivers resized, $repeaters repeaters, [llength $left] nets left over"
  foreach name $left {
    puts [format "clock_edits:   left %s at %.1f ps" $name [net_slew [$block findNet $name]]]
  }
  return [list $resized $repeaters]
}

# ============================================================================
# Gated branches near the mean clock arrival
# ============================================================================

# Clock pins of the flops behind a gate, through buffers, inverters and
# further gates
proc clock_edits::gate_clock_pins {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend pins [get_pins "[$load getName]/CLK"]
        } elseif {[regexp {^(BUF|INV)} $master] ||
                  ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

proc clock_edits::mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The buffer ahead of a gate's clock pin and that buffer's input net
proc clock_edits::upstream_net {clock_iterm} {
  set driver [net_driver [$clock_iterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A gate whose flops are early gets a clock buffer ahead of its clock pin,
# and a late one takes its clock pin from the net ahead of its driving
# buffer, until its flops' mean lies between low and high ps after the
# mean arrival of every clk register. Gates share their upstream nets, so a
# second pass takes up what the later moves of the first changed.
proc clock_edits::balance_gates {block pattern low high delay_cell prefix} {
  set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
  set mean [mean_arrival $clock_pins]
  set window_low  [expr {$mean + $low}]
  set window_high [expr {$mean + $high}]
  puts [format "clock_edits: gates held between %.1f and %.1f ps, mean clk arrival %.1f ps" $window_low $window_high $mean]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set gates {}
  foreach gate [$block getInsts] {
    if {[regexp {^ICG} [[$gate getMaster] getName]] && [regexp -- $pattern [$gate getName]]} {
      lappend gates $gate
    }
  }
  set buffers 0
  set moves 0
  foreach gate [concat $gates $gates] {
    set pins [gate_clock_pins $gate]
    if {[llength $pins] == 0} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set start [mean_arrival $pins]
    set arrival $start
    for {set step 0} {$step < 4} {incr step} {
      if {$arrival > $window_high} {
        set upstream [upstream_net $clock_iterm]
        if {$upstream eq "NULL"} {
          break
        }
        set old [$clock_iterm getNet]
        set old_name [$old getName]
        $clock_iterm disconnect
        $clock_iterm connect $upstream
        incr moves
        # A buffer left without loads goes
        set names [list [$upstream getName]]
        if {[llength [net_loads $old]] == 0} {
          set driver [net_driver $old]
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old
        } else {
          lappend names $old_name
        }
        refresh $names
      } elseif {$arrival < $window_low} {
        lassign [$gate getLocation] x y
        set net [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $delay_master ${prefix}_gate_delay_$buffers]
        set delay_net [odb::dbNet_create $block ${prefix}_gate_delay_net_$buffers]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delay_net
        $clock_iterm disconnect
        $clock_iterm connect $delay_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffers
        refresh [list [$net getName] [$delay_net getName]]
      } else {
        break
      }
      set arrival [mean_arrival $pins]
    }
    puts [format "clock_edits: gate %s flops %.1f ps to %.1f ps (%d flops)" [$gate getName] $start $arrival [llength $pins]]
  }
  puts "clock_edits: $buffers clock buffers ahead of gates, $moves gate clock pins moved ahead of a buffer"
  return [list $buffers $moves]
}

# ============================================================================
# Port registers near the mean clock arrival
# ============================================================================

# Registers on port paths: those that an input port reaches through logic,
# at the data or the scan input (sign-off counts the first register of
# each scan chain in every mode), and those that reach an output port
proc clock_edits::port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk reg_clk rst_n reg_rst_n}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
              dict set registers [$inst getName] 1
            }
            continue
          }
          if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND} ||
                ($forward ? ![$other isOutputSignal] : ![$other isInputSignal]) ||
                [dict exists $seen [$other_net getName]]} {
              continue
            }
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

# Sign-off holds the port registers of clk within 50 ps of the mean clock
# arrival. Each one more than target ps late takes its clock pin from the
# net ahead of its driving buffer, up to four buffers up in each of up to
# three rounds and never across a clock gate (one that its gate drives
# directly moves with its gate), as long as the net that it moves to stays
# within slew_limit ps of slew and the register no more than target ps
# early; each one more than target ps early then gets delay buffers
# ahead of its clock pin, up to four. On run seventh_pass the first
# registers of the LDPC engine's scan chains were 98 ps late at SS, behind
# three repeaters of a long branch.
proc clock_edits::hold_port_registers {block target delay_cell prefix {settle {}} {slew_limit 45}} {
  set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
  set mean [mean_arrival $clock_pins]
  set buffers 0
  set moves 0
  set names {}
  set start [dict create]
  foreach name [port_registers $block] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne "" && [lsearch -exact $clock_pins $pin] >= 0} {
      lappend names $name
      dict set start $name [get_property $pin arrival_max_rise]
    }
  }
  # Late registers first. The resizer's parasitics are settled once these
  # edits are done, since insert_buffer stops on a net list that odb edits
  # changed under it (EST-0104).
  # Registers share the nets that they move to, so with a settle command
  # the moves are made in up to three rounds, each on settled parasitics.
  for {set round 1} {$round <= ($settle eq "" ? 1 : 3)} {incr round} {
    set round_moves 0
    set round_edits 0
    foreach name $names {
      set clock_iterm [[$block findInst $name] findITerm CLK]
      for {set step 1} {$step <= 4 && [get_property [get_pins "$name/CLK"] arrival_max_rise] - $mean > $target} {incr step} {
        # A register that its clock gate drives directly moves with its gate
        set moving $clock_iterm
        set driver [net_driver [$clock_iterm getNet]]
        if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
          set moving [[$driver getInst] findITerm CLK]
        }
        set upstream [upstream_net $moving]
        if {$upstream eq "NULL"} {
          break
        }
        set old [$moving getNet]
        set old_name [$old getName]
        $moving disconnect
        $moving connect $upstream
        incr round_edits
        if {[llength [net_loads $old]] == 0} {
          refresh [list [$upstream getName]]
        } else {
          refresh [list [$upstream getName] $old_name]
        }
        # A move that leaves the net's slew over the limit or the register
        # more than target ps early is taken back. In the tree step of run
        # eighth_pass (make signoff on commit a943157), without this test,
        # a scan chain's first register hung on a long repeater net with
        # 270 ps of clock slew, and another moved 73 ps early.
        if {[net_slew $upstream] > $slew_limit ||
            $mean - [get_property [get_pins "$name/CLK"] arrival_max_rise] > $target} {
          $moving disconnect
          $moving connect $old
          refresh [list [$upstream getName] $old_name]
          break
        }
        incr moves
        incr round_moves
        set changed [list [$upstream getName]]
        if {[llength [net_loads $old]] == 0} {
          odb::dbInst_destroy [[net_driver $old] getInst]
          odb::dbNet_destroy $old
        } else {
          lappend changed $old_name
        }
        refresh $changed
      }
    }
    # A move taken back is an edit too
    if {$round_edits > 0 && $settle ne ""} {
      {*}$settle
    }
    if {$round_moves == 0} {
      break
    }
  }
  # Then early ones
  foreach name $names {
    set inst [$block findInst $name]
    for {set step 1} {$step <= 4 && $mean - [get_property [get_pins "$name/CLK"] arrival_max_rise] > $target} {incr step} {
      set pin [get_pins "$name/CLK"]
      lassign [$inst getLocation] x y
      set net [get_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_port_skew_$buffers -net_name ${prefix}_port_skew_net_$buffers
      refresh [list $net ${prefix}_port_skew_net_$buffers]
      incr buffers
    }
  }
  set latest -
  set latest_arrival -Inf
  set earliest -
  set earliest_arrival Inf
  foreach name $names {
    set end [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {$end != [dict get $start $name]} {
      puts [format "clock_edits: port register %s clock %.1f ps to %.1f ps against the mean %.1f ps" $name [dict get $start $name] $end $mean]
    }
    if {$end > $latest_arrival} {
      set latest $name
      set latest_arrival $end
    }
    if {$end < $earliest_arrival} {
      set earliest $name
      set earliest_arrival $end
    }
  }
  puts "clock_edits: $buffers delay buffers ahead of port registers' clock pins, $moves clock pins moved ahead of a buffer"
  puts [format "clock_edits: port registers from %.1f ps (%s) to %.1f ps (%s) against the mean %.1f ps" \
    [expr {$earliest_arrival - $mean}] $earliest [expr {$latest_arrival - $mean}] $latest $mean]
  return $buffers
}
