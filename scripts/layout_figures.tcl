# ============================================================================
# layout_figures.tcl -- utilisation, Vt mix and clock figures at one corner
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "layout_figures: cannot run: $message"
  exit 2
}

# ============================================================================
# Settings
# ============================================================================

set corner       [setting FIGURES_CORNER TT]
set mode         [setting FIGURES_MODE func]
set odb_file     [file normalize [setting FIGURES_ODB $project_dir/build/flow/results/6_final.odb]]
set figures_dir  [file normalize [setting FIGURES_DIR $project_dir/build/figures]]
set slvt_max_pct [setting FIGURES_SLVT_MAX_PCT 25]
set slew_max_ps  [setting FIGURES_CLOCK_SLEW_PS 60]

if {$corner ni {SS TT FF}} {
  give_up "corner $corner is not one of SS, TT, FF"
}
if {$mode ni {func shift}} {
  give_up "mode $mode is not func or shift"
}
if {![file isfile $odb_file]} {
  give_up "no database $odb_file"
}
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set, so the ASAP7 libraries cannot be found"
}

# A SPEF that was asked for must exist. The one beside the database is
# optional, and without it the parasitics are estimated.
if {[setting FIGURES_SPEF ""] ne ""} {
  set spef_file [file normalize [setting FIGURES_SPEF ""]]
  if {![file isfile $spef_file]} {
    give_up "no SPEF $spef_file"
  }
} elseif {[file isfile [file rootname $odb_file].spef]} {
  set spef_file [file rootname $odb_file].spef
} else {
  set spef_file ""
}
if {$spef_file ne ""} {
  foreach section {*SPEF *DESIGN *DIVIDER *T_UNIT *C_UNIT *R_UNIT *D_NET} {
    if {[catch {exec grep -q -m1 -F -- $section $spef_file}]} {
      give_up "$spef_file has no $section section"
    }
  }
}

set session_dir $figures_dir/${corner}_$mode
file mkdir $session_dir

# ============================================================================
# Libraries and database
# ============================================================================

suppress_message STA 1212
suppress_message ORD 2056

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir     $platform_dir/lib/NLDM

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no block"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the gated flops would see no clock rise. The sequential library
# is read from a copy without that condition on the arc.
foreach flavour {LVT SLVT RVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $nldm_dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
  }

  set kit_file $nldm_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set channel  [open $kit_file]
  set text     [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set mended_file $session_dir/[file tail $kit_file]
  set channel [open $mended_file w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $mended_file
}

# The SRAMs have a typical view only, used at every corner
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach macro [lsort -unique $macro_masters] {
  read_liberty $nldm_dir/$macro.lib
}

proc physical {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

# Every logic cell needs a timing view
set used_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![physical $master] && ![$master isBlock]} {
    dict set used_masters [$master getName] 1
  }
}
foreach name [dict keys $used_masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    give_up "no $corner Liberty view for $name"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Limits set by set_max_transition are kept, so the tree can be held to them
set sdc_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::sdc_slew_limits $args
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The SDC is read from the project root, as sign-off reads it
set sdc_file [file normalize [setting FIGURES_SDC $project_dir/constraints/$mode.sdc]]
if {![file isfile $sdc_file]} {
  give_up "no SDC $sdc_file"
}
set ::clock_tree_built 1
set here [pwd]
cd $project_dir
source $sdc_file
cd $here

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ============================================================================
# Parasitics
# ============================================================================

if {$spef_file ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 -F *DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics extracted
  puts "layout_figures: parasitics from $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
  puts "layout_figures: no SPEF beside [file tail $odb_file], so parasitics are estimated from placement"
}

# ============================================================================
# Utilisation of the L
# ============================================================================

# Same outline as the floorplan: the core less the notch and its margin
source $project_dir/flow/lib.tcl
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set keepout_x [expr {$notch_x - [core_margin]}]
set keepout_y [expr {$notch_y - [core_margin]}]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cut_area  [expr {double(max(0, [$core xMax] - $keepout_x)) * max(0, [$core yMax] - $keepout_y)}]
set l_area    [expr {($core_area - $cut_area) / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
set vt_count   {SL 0 L 0 R 0 SRAM 0}
set vt_area    {SL 0.0 L 0.0 R 0.0 SRAM 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box  [$inst getBBox]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[physical $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    give_up "no Vt flavour in the name [$master getName]"
  }
  dict incr vt_count $flavour
  dict set vt_area $flavour [expr {[dict get $vt_area $flavour] + $area}]
}

set logic_count [tcl::mathop::+ {*}[dict values $vt_count]]
set logic_area  [tcl::mathop::+ {*}[dict values $vt_area]]
set slvt_count_pct [expr {100.0 * [dict get $vt_count SL] / $logic_count}]
set slvt_area_pct  [expr {100.0 * [dict get $vt_area SL] / $logic_area}]

# ============================================================================
# Clock trees
# ============================================================================

set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_pins [get_full_name $pin] 1
}

# Each tree is walked from its source through every cell that passes the
# clock on. Loads that pass nothing on are its sinks.
set trees {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]

  set pending {}
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      set net_name [[[$block findBTerm [get_full_name $source]] getNet] getName]
      lappend pending {*}[get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    } else {
      lappend pending {*}[get_nets -quiet -of_objects $source]
    }
  }

  set visited {}
  set tree_pins {}
  set sinks {flops {} srams {} other {}}
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]

    # The tree builder's dummy loads leave their outputs unconnected
    if {$net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1

    foreach port [get_ports -quiet -of_objects $net] {
      lappend tree_pins $port
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst   [get_cells -of_objects $pin]
      set onward 0
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set onward 1
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
      if {$onward} {
        continue
      }
      if {[get_property $inst ref_name] in $macro_masters} {
        dict lappend sinks srams $pin
      } elseif {[dict exists $register_pins [get_full_name $pin]]} {
        dict lappend sinks flops $pin
      } else {
        dict lappend sinks other $pin
      }
    }
  }
  dict set trees $clock_name [list $tree_pins $sinks]
}

# Every net of the trees must be in the SPEF
if {$parasitics eq "extracted"} {
  set annotation_file $session_dir/annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set channel [open $annotation_file]
  set missing {}
  foreach line [split [read $channel] "\n"] {
    if {[string match " *" $line]} {
      dict set missing [string trim $line] 1
    }
  }
  close $channel
  dict for {clock_name tree} $trees {
    foreach pin [lindex $tree 0] {
      if {[dict exists $missing [get_full_name $pin]]} {
        give_up "$spef_file has no parasitics for the $clock_name net driven by [get_full_name $pin]"
      }
    }
  }
}

# ============================================================================
# SDC slew limits
# ============================================================================

# Limit in ps for each clock or port, with "*" for the design
set sdc_limits {}
proc sdc_limit {names} {
  set found 1e30
  foreach name $names {
    if {[dict exists $::sdc_limits $name]} {
      set found [expr {min($found, [dict get $::sdc_limits $name])}]
    }
  }
  return $found
}

foreach arguments $sdc_slew_limits {
  set flags  [lsearch -all -inline -glob $arguments -*]
  set values [lsearch -all -inline -not -glob $arguments -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    continue
  }
  lassign $values limit objects
  sta::parse_clk_cell_port_args $objects limit_clocks limit_cells limit_ports
  set names [lmap clock $limit_clocks {get_name $clock}]
  if {[llength $limit_cells]} {
    lappend names *
  }
  foreach port $limit_ports {
    lappend names [get_full_name $port]
  }
  foreach name $names {
    dict set sdc_limits $name [expr {min($limit * $ps, [sdc_limit [list $name]])}]
  }
}

# ============================================================================
# Figures
# ============================================================================

set rows {}
proc row {figure clock group value limit status pins {note -}} {
  lappend ::rows [list $figure $::corner $::mode $clock $group $value $limit $status $pins $note]
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 * $::ps}]
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $::ps}]
}

# Layout
row parasitics     - - $parasitics - info -
row l_area_um2     - - [format %.1f $l_area] - info -
row cell_area_um2  - - [format %.1f $cell_area] - info -
row macro_area_um2 - - [format %.1f $macro_area] - info -
row utilisation_pct - - [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]] - info -

# Vt mix
set slvt_status [expr {$slvt_count_pct > $slvt_max_pct ? "FAIL" : "PASS"}]
row logic_cells   - - $logic_count - info -
row slvt_count_pct - - [format %.2f $slvt_count_pct] $slvt_max_pct $slvt_status $logic_count
row slvt_area_pct  - - [format %.2f $slvt_area_pct] - info $logic_count

# Arrival and skew, functional mode only
if {$mode eq "func"} {
  dict for {clock_name tree} $trees {
    set sinks [lindex $tree 1]
    set means {}
    foreach group {flops srams} {
      set pins [dict get $sinks $group]
      if {![llength $pins]} {
        continue
      }
      set times [lmap pin $pins {arrival $pin}]
      set low   [tcl::mathfunc::min {*}$times]
      set high  [tcl::mathfunc::max {*}$times]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $group $mean
      row arrival_min_ps  $clock_name $group [format %.1f $low] - info [llength $pins]
      row arrival_mean_ps $clock_name $group [format %.1f $mean] - info [llength $pins]
      row arrival_max_ps  $clock_name $group [format %.1f $high] - info [llength $pins]
      row skew_ps         $clock_name $group [format %.1f [expr {$high - $low}]] - info [llength $pins]
    }
    if {[dict exists $means srams] && [dict exists $means flops]} {
      set lead [expr {[dict get $means flops] - [dict get $means srams]}]
      row sram_lead_ps $clock_name srams [format %.1f $lead] 40 info [llength [dict get $sinks srams]]
    }
    if {[llength [dict get $sinks other]]} {
      row other_loads $clock_name other [llength [dict get $sinks other]] - info - \
        [get_full_name [lindex [dict get $sinks other] 0]]
    }
  }
}

# Slew at every pin of each tree, with the pins over a limit listed
set slew_list [open $session_dir/clock_slew_over.txt w]
dict for {clock_name tree} $trees {
  set pins [lindex $tree 0]
  set worst     0.0
  set worst_pin -
  set over      0
  set sdc_over  0
  set sdc_limit [sdc_limit [list $clock_name *]]
  foreach pin $pins {
    set value [slew $pin]
    set pin_limit [expr {min($sdc_limit, [sdc_limit [list [get_full_name $pin]]])}]
    if {$value > $worst} {
      set worst     $value
      set worst_pin [get_full_name $pin]
    }
    if {$value > $slew_max_ps} {
      incr over
    }
    if {$value > $pin_limit} {
      incr sdc_over
    }
    if {$value > min($slew_max_ps, $pin_limit)} {
      puts $slew_list [format "%-8s %8.1f  %s" $clock_name $value [get_full_name $pin]]
    }
  }

  # The kit's clock slew limit binds at the typical corner
  if {$corner eq "TT"} {
    set status [expr {$worst > $slew_max_ps ? "FAIL" : "PASS"}]
  } else {
    set status info
  }
  row clock_slew_max_ps $clock_name tree [format %.1f $worst] $slew_max_ps $status [llength $pins] $worst_pin
  row clock_slew_over   $clock_name tree $over $slew_max_ps $status [llength $pins]
  if {[dict size $sdc_limits]} {
    set limit_text [expr {$sdc_limit < 1e30 ? [format %.1f $sdc_limit] : "ports"}]
    row clock_slew_over_sdc $clock_name tree $sdc_over $limit_text [expr {$sdc_over ? "FAIL" : "PASS"}] [llength $pins]
  }
}
close $slew_list

# ============================================================================
# Report
# ============================================================================

set header {figure corner mode clock group value limit status pins note}
set csv_file $session_dir/figures.csv
set channel  [open $csv_file w]
puts $channel [join $header ,]
foreach item $rows {
  puts $channel [join $item ,]
}
puts $channel [join [list complete $corner $mode - - [llength $rows] - info - -] ,]
close $channel

puts ""
puts [format "%-20s %-6s %-6s %-8s %-6s %10s %8s %-6s %s" {*}[lrange $header 0 end-1]]
foreach item $rows {
  puts [format "%-20s %-6s %-6s %-8s %-6s %10s %8s %-6s %s" {*}[lrange $item 0 end-1]]
}
puts "layout_figures: figures written to $csv_file"

set failed [llength [lsearch -all -index 7 $rows FAIL]]
if {$failed} {
  puts "layout_figures: $failed figures over their bar"
  exit 1
}
