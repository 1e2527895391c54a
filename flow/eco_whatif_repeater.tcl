# ============================================================================
# eco_whatif_repeater.tcl -- trial for review finding R7: repeaters on the
# base's out_tready net between its two port buffers
# ============================================================================
#
# Reads the routed base at SS with its SPEF, estimates the net between
# wire44324 (the pin's repeater) and wire18730 (the repeater beside the
# output stage) from placement, reports out_tready's setup slack, inserts
# TRIAL_COUNT buffers of TRIAL_CELL evenly along the line between the two,
# estimates the new nets and reports the slack again. Nothing is written.
# Record: runs/eco_whatif_repeater.rst.
#
#   TRIAL_COUNT=1 TRIAL_CELL=BUFx12f_ASAP7_75t_SL \
#     openroad -no_init -exit -threads 2 flow/eco_whatif_repeater.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set base_odb [setting ECO_BASE_ODB $project_dir/build/flow/results/6_final.odb]
set spef     [file rootname $base_odb].spef
set count    [setting TRIAL_COUNT 1]
set cell     [setting TRIAL_CELL BUFx12f_ASAP7_75t_SL]
set first    [setting TRIAL_FROM wire44324]
set last     [setting TRIAL_TO wire18730]
foreach path [list $base_odb $spef] {
  if {![file exists $path]} {
    puts "no $path"
    exit 1
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $path
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $base_odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
foreach name [list $first $last] {
  if {[$block findInst $name] eq "NULL"} {
    puts "no instance $name in [file tail $base_odb]"
    exit 1
  }
}
set trial_nets [list [get_name [get_nets -of_objects [get_pins $last/A]]]]

# The SPEF for every net, the trial's nets estimated (as in flow/eco_whatif.tcl)
proc annotate {} {
  estimate_parasitics -placement
  read_spef $::spef
  foreach net $::trial_nets {
    est::estimate_parasitic_net [get_nets $net]
  }
}
proc show {tag} {
  set slack [get_property [get_ports out_tready] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "out_tready has no setup path"
    exit 1
  }
  puts [format "trial: %s, out_tready setup at SS %.1f ps" $tag $slack]
  report_checks -path_delay max -through [get_ports out_tready] -fields {capacitance slew fanout} -digits 1
}

annotate
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
annotate
show "net [lindex $trial_nets 0] estimated"

set from [[$block findInst $first] getBBox]
set to   [[$block findInst $last] getBBox]
for {set k 1} {$k <= $count} {incr k} {
  set fraction [expr {double($count + 1 - $k) / ($count + 1)}]
  set x [expr {([$from xMin] + ([$to xMin] - [$from xMin]) * $fraction) / 1000.0}]
  set y [expr {([$from yMin] + ([$to yMin] - [$from yMin]) * $fraction) / 1000.0}]
  set net  [get_nets -of_objects [get_pins -of_objects [get_cells $first] -filter "direction == output"]]
  set load [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $cell -net $net -load_pins $load -location [list $x $y] \
    -buffer_name trial_$k -net_name trial_net_$k
  lappend trial_nets [get_name [get_nets -of_objects [lindex $load 0]]]
  puts [format "trial: %s at (%.1f, %.1f) um" $cell $x $y]
}
annotate
show "$count x $cell"
