# ============================================================================
# scan_swap.tcl -- replace every DFFHQN by its SDFH scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain flops, so that no scan path joins a
# crossing's first stage
set flops {}
set kept  0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {u_\w*sync\.stage_[12]} [$inst getName]]} {
    incr kept
    continue
  }
  lappend flops $inst
}

# Each scan input loops back from the flop's own QN until the chains are
# stitched after placement. That keeps SI driven without a tie cell per flop.
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set state [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $state
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $state
}

puts "scan_swap: [llength $flops] flops replaced by SDFH, $kept synchronizer flops kept"

# The flow times scan_en free, so that shift paths get hold repair. The
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift mode, which sign-off times at 10 ns. The
# flow leaves its setup to that mode and keeps its hold.
set_false_path -setup -from [get_ports scan_en]
