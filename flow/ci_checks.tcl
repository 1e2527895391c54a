# ============================================================================
# ci_checks.tcl -- constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] lib.tcl]

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set ::failures 0
set ::checks   0

proc report_check {name passed detail} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# ============================================================================
# Constraints
# ============================================================================

# Every name in the SDC must match, so its warnings are collected
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {STA-\d+\].*(not found|no valid objects)} $sdc_log]
report_check "sdc names" [expr {$unmatched == 0}] "$unmatched unmatched names in [file tail $::env(CHECK_SDC)]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup_checks {-no_clock -no_input_delay -multiple_clock -loops -unconstrained_endpoints}

utl::teeStringBegin
check_setup -verbose {*}$setup_checks
set setup_log [utl::teeStringEnd]
set setup_warnings [regexp -all -line {^Warning: There (is|are) \d+} $setup_log]
report_check "check_setup" [expr {$setup_warnings == 0}] \
  "$setup_warnings classes of unconstrained or unclocked objects"

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
lassign [notch_box] notch_x1 notch_y1
set margin [core_margin]

set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "$name orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[$box xMax] > $notch_x1 - $margin && [$box yMax] > $notch_y1 - $margin} {
    lappend problems "$name in the notch"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [$other getName]"
    }
  }
}
report_check "macros" [expr {[llength $problems] == 0}] \
  "[llength $macros] SRAMs, [llength $problems] problems [lrange $problems 0 2]"

# ============================================================================
# Supplies
# ============================================================================

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "supply pins" [expr {[llength $loose] == 0}] \
  "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 2]"

# A macro counts as connected when both nets drop a via onto its M4 pins
set unreached {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend unreached "[$inst getName] $net_name"
    }
  }
}
report_check "macro supplies" [expr {[llength $unreached] == 0}] \
  "[llength $unreached] macro supplies without a grid via [lrange $unreached 0 2]"

# ============================================================================
# Summary
# ============================================================================

puts "[expr {$::checks - $::failures}] passed, $::failures failed"
if {$::failures} {
  exit 1
}
