# ============================================================================
# eco.tcl -- output stream to the east edge on the routed base
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/util.tcl
source $project_dir/flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results   $::env(RESULTS_DIR)
set base_odb  [setting ECO_BASE_ODB $results/5_4_eco_base.odb]
set base_spef [setting ECO_BASE_SPEF ""]

# ============================================================================
# Base database
# ============================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base_odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ============================================================================
# Port groups
# ============================================================================

set output_stream {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend output_stream "out_tdata\[$bit\]"
}
lappend output_stream out_tlast out_tready out_tvalid

set payload {pld_tvalid pld_tlast pld_tready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend payload "pld_tdata\[$bit\]"
}

proc worst_port_slack {names scene delay} {
  set worst ""
  set where ""

  # Path ends live until the next search, so each search is read at once
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -quiet $names -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    foreach path [find_timing_paths $option $ports -path_delay $delay -scenes $scene \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    return [list n/a -]
  }
  return [list [format %.1f $worst] $where]
}

proc report_ports {label} {
  foreach {group names} [list payload $::payload output_stream $::output_stream] {
    foreach {scene delay check} {WC max setup BC min hold} {
      lassign [worst_port_slack $names $scene $delay] slack where
      puts [format "eco: %-6s %-14s %-5s %-2s %8s ps  %s" $label $group $check $scene $slack $where]
    }
  }
}

# ============================================================================
# Pins on the east edge below the notch
# ============================================================================

remove_fillers
source $::env(FASTROUTE_TCL)
source $project_dir/flow/global_route_pre.tcl
global_route -start_incremental -allow_congestion

lassign [notch_box] notch_x1 notch_y1
set die   [$block getDieArea]
set layer [$tech findLayer M4]

# The base pins run south to north at one pitch, so the pitch is taken from
# their two ends, and the new order is the base order from north to south
set south [lindex [[$block findBTerm "out_tdata\[0\]"] getFirstPinLocation] 2]
set north [lindex [[$block findBTerm out_tvalid] getFirstPinLocation] 2]
set pitch [expr {($north - $south) / ([llength $output_stream] - 1)}]

set tracks       [[$block findTrackGrid $layer] getGridY]
set track_origin [lindex $tracks 0]
set track_step   [expr {[lindex $tracks 1] - $track_origin}]
set top [expr {$notch_y1 - [core_margin] - [microns 2]}]
set top [expr {(($top - $track_origin) / $track_step) * $track_step + $track_origin}]

set lowest [expr {$top - ([llength $output_stream] - 1) * $pitch}]
if {$pitch <= 0 || $lowest <= [[$block getCoreArea] yMin]} {
  utl::error FLW 921 "eco: the pins don't fit below the notch (pitch $pitch, lowest at $lowest)"
}

set depth [microns 0.5]
set half  [expr {[$layer getWidth] / 2}]
set x2    [$die xMax]
set x1    [expr {$x2 - $depth}]
set y     $top
foreach name $output_stream {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
  $bpin setPlacementStatus FIRM

  # Reconnecting the port marks its net for the incremental global route
  $bterm disconnect
  $bterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set y [expr {$y - $pitch}]
}
puts [format "eco: %d pins on M4 at the east edge from y = %.3f to %.3f um, pitch %.3f um" \
  [llength $output_stream] [expr {double($top) / $dbu}] [expr {double($lowest) / $dbu}] \
  [expr {double($pitch) / $dbu}]]

# ============================================================================
# Port buffers follow their pins
# ============================================================================

# A moved input pin that drives one buffer takes that buffer with it, beside
# the pin inside the core, and the legalizer then finds it a site. On the
# final base of sixth_pass out_tready drove a BUFx12f repeater that the
# routed-database repair had placed at the old pin, 250 um from the new one,
# so the ECO's path ran out to the old pin and back (-75.9 ps of setup in
# the what-if). Output pins keep their drivers, since a register would then
# drive the long wire.
set moved_cells {}
set core_x2 [[$block getCoreArea] xMax]
foreach name $output_stream {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$core_x2 - $width - [microns 2]}] $pin_y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend moved_cells [$inst getName]
  puts [format "eco: %s moves with %s to (%.3f, %.3f) um" [$inst getName] $name \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The pins are moved first, because the estimator refuses to repair while
# nets changed after the extraction was read (EST-0104). Nets that the ECO
# changes are estimated from placement, the rest keep the base extraction.
# The SDC is read on the estimate, because its port budgets count from the
# mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/eco_func.sdc

if {$base_spef ne ""} {
  if {![file exists $base_spef]} {
    utl::error FLW 920 "eco: no base SPEF $base_spef"
  }
  read_spef $base_spef
}

# The moved nets lost their wires, and the extraction was reduced without
# the SDC's port loads
foreach name [concat $output_stream $payload] {
  est::estimate_parasitic_net [get_nets [[[$block findBTerm $name] getNet] getName]]
}
report_ports moved

foreach {group names} [list payload $payload output_stream $output_stream] {
  set hold_before($group) [lindex [worst_port_slack $names BC min] 0]
}

# ============================================================================
# Repair scope
# ============================================================================

# Only the cells and nets between the stream ports and their registers may
# change. Everything else is held by dont_touch, the clock tree included.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc cone {net direction depth} {
  global scope_nets scope_insts
  if {[$net getSigType] ne "SIGNAL" || [info exists scope_nets([$net getName])]} {
    return
  }
  set scope_nets([$net getName]) 1
  if {$depth == 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    if {($direction eq "in" && [$iterm isOutputSignal]) ||
        ($direction eq "out" && [$iterm isInputSignal])} {
      set scope_insts([$inst getName]) $inst
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$wanted && [$other getNet] ne "NULL"} {
          cone [$other getNet] $direction [expr {$depth - 1}]
        }
      }
    }
  }
}

array set scope_nets  {}
array set scope_insts {}
foreach name [concat $output_stream $payload] {
  set bterm [$block findBTerm $name]
  cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}] 3
}
puts "eco: repair scope [array size scope_nets] nets, [array size scope_insts] cells"

# The flags are odb's own, so each is put back as the base had it
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists scope_nets([$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![info exists scope_insts([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# ============================================================================
# Buffering and sizing
# ============================================================================

# Masters before repair, to find new and resized cells
array set before_master {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
# Buffer removal is left out: on the final base of sixth_pass it joined a
# held net to a stream cell and stopped the run with ODB-0373
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 10] -repair_tns 100 -skip_gate_cloning \
  -skip_buffer_removal -verbose

# ============================================================================
# Hold of the moved ports
# ============================================================================

# The placement estimate of a moved port net holds more wire than the route
# gives it. On the fifth pass's routed database the output stream had
# +17.8 ps of hold at FF on this estimate and -2.1 ps once routed and
# extracted (out_tready into u_output_stage.out_tvalid, 69.1 ps on the
# estimate and 38.0 ps routed; runs/eco_trial_fifth_pass.rst). A wire-free
# estimate is no better guide: it took out_tready's arrival from 84.4 ps to
# 4.1 ps, against 38.0 ps routed. So each moved port is held to
# ECO_HOLD_MARGIN on the estimate. The trial lost 19.9 ps, and the ECO on
# the sixth pass's final base 31.8 ps (out_tready +30.1 ps on the estimate,
# -1.7 ps at FF in sign-off, runs/eco_sixth_pass.rst), so the margin is
# 45 ps. The resizer's hold repair stops with RSZ-3009 where a held register
# sits behind a stream net, so a port below the margin gets a delay buffer
# between its pin and its cells, at most ECO_HOLD_STEPS in turn. Three were
# enough on the sixth pass's base; on the base of commit 7fcfda9's make
# signoff out_tready began at -13.5 ps and three buffers took it to 15.9 ps,
# about 9.5 ps each, so up to eight are allowed.
proc estimate_moved {} {
  foreach name $::output_stream {
    est::estimate_parasitic_net [get_nets [[[$::block findBTerm $name] getNet] getName]]
  }
  foreach net [get_nets -quiet eco_hold_net_*] {
    est::estimate_parasitic_net $net
  }
  # A net's estimate alone leaves its old delays in place
  sta::delays_invalid
}

proc port_hold {name} {
  return [lindex [worst_port_slack [list $name] BC min] 0]
}

set hold_margin [setting ECO_HOLD_MARGIN 45]
set delay_cell  [setting ECO_DELAY_CELL BUFx2_ASAP7_75t_L]
set hold_steps  [setting ECO_HOLD_STEPS 8]
set delay_buffers 0
foreach name $output_stream {
  set bterm [$block findBTerm $name]
  for {set step 1} {$step <= $hold_steps} {incr step} {
    set slack [port_hold $name]
    if {$slack eq "n/a" || $slack >= $hold_margin} {
      break
    }
    # Beside the port's first cell; the register that drives an output pin
    # or the loads of an input pin keep their dont_touch flag around the edit
    set net [$bterm getNet]
    set near [lindex [$net getITerms] 0]
    lassign [[$near getInst] getLocation] x y
    set freed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend freed $inst
      }
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$delay_buffers -net_name eco_hold_net_$delay_buffers
    foreach inst $freed {
      $inst setDoNotTouch 1
    }
    incr delay_buffers
    estimate_moved
    puts [format "eco: hold of %s %.1f ps against the margin of %.1f ps, delay buffer %d" $name $slack $hold_margin $delay_buffers]
  }
}
set bound [lindex [worst_port_slack $output_stream BC min] 0]
puts "eco: output_stream hold at BC $bound ps on the estimate, $delay_buffers delay buffers"
if {$bound ne "n/a" && $bound < $hold_margin} {
  utl::error FLW 923 "eco: output stream hold at BC is $bound ps, below the margin of $hold_margin ps"
}

# A resized cell could still shorten a path, so no port group's hold may
# get worse than the base's on the estimate, nor negative
foreach {group names} [list payload $payload output_stream $output_stream] {
  set after [lindex [worst_port_slack $names BC min] 0]
  if {$after ne "n/a" && $after < 0 && $after < $hold_before($group)} {
    utl::error FLW 922 "eco: $group hold at BC fell from $hold_before($group) to $after ps"
  }
}

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Cells that the ECO did not touch are locked while the placer legalizes,
# so only new and resized cells can move
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName] &&
      $name ni $moved_cells} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells to legalize"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach object $held {
  $object setDoNotTouch 0
}

# ============================================================================
# Global route of the changed nets
# ============================================================================

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

report_ports repaired

write_db  $results/5_4_eco_grt.odb
write_sdc -no_timestamp $results/5_4_eco_grt.sdc
