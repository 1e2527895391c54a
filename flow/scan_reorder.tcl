# ============================================================================
# scan_reorder.tcl -- order each scan chain by clock leaf after the tree
# ============================================================================

# A shift path between flops on different leaves of the tree sees their skew
# as hold time, and before this step most of the flow's hold buffers sat on
# scan inputs. Each chain keeps its flops and its stripe, but its flops are
# regrouped so that every leaf net's flops follow each other. Ordered along
# the stripe alone, 1,301 of the second pass's leaf changes still needed hold
# buffers (2,141 of them), every one where the next leaf was clocked later.
# The leaf groups are therefore taken in bands of clock latency, latest
# first, so that a change of band always steps to an earlier clock, and in
# the chain's old order within a band.
#
# The first register of a chain is a port register for sign-off, which holds
# it within 50 ps of the mean clock arrival. On run seventh_pass the latest
# band came first, and the first registers of the LDPC engine's chains were
# 98 ps late at SS. So each chain of clk starts with the leaf group clocked
# nearest the mean arrival of every clk register; one change of band on each
# chain then steps to a later clock.

set block [ord::get_db_block]

proc reorder_chain_input {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The next flop on a chain, through any buffers that placement added on
# the shift path. Those buffers are collected, since the new order skips them.
proc reorder_next {net chain} {
  upvar ::reorder_passed passed
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [$inst getName] ne "scan_out_buffer_$chain"} {
      set found [reorder_next [[$inst findITerm Y] getNet] $chain]
      if {$found ne ""} {
        lappend passed $inst
        return $found
      }
    }
  }
  return ""
}

proc reorder_reaches_end {net chain} {
  upvar ::reorder_passed passed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [reorder_reaches_end [[$inst findITerm Y] getNet] $chain]} {
      lappend passed $inst
      return 1
    }
  }
  return 0
}

# ============================================================================
# Chains as stitched
# ============================================================================

set chain_count 16

# Width of a latency band at the slow corner, in ps
set reorder_band 10.0
set reorder_pins [all_registers -clock [get_clocks clk] -clock_pins]
set reorder_mean 0.0
foreach pin $reorder_pins {
  set reorder_mean [expr {$reorder_mean + [get_property $pin arrival_max_rise]}]
}
set reorder_mean [expr {$reorder_mean / [llength $reorder_pins]}]
set heads_moved 0
set ::reorder_passed {}
set transitions_before 0
set transitions_after  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [reorder_chain_input $block $chain]
  set net   $start
  set flops {}
  while {[set inst [reorder_next $net $chain]] ne ""} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 5000} {
      utl::error FLW 921 "scan_reorder: chain $chain does not end"
    }
  }
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL" || ![reorder_reaches_end $net $chain]} {
    utl::error FLW 922 "scan_reorder: chain $chain does not end at scan_out_buffer_$chain"
  }

  # Leaf groups in the order of their mean position on the old chain
  set groups [dict create]
  set index  0
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr transitions_before
    }
    set previous_leaf $leaf
    dict lappend groups $leaf [list $inst $index]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    set first [lindex $members 0 0]
    set latency [get_property [get_pins [$first getName]/CLK] arrival_max_rise]
    set band [expr {-int(floor($latency / $reorder_band))}]
    lappend ranked [list $leaf [expr {double($sum) / [llength $members]}] $band $latency]
  }
  set ranked [lsort -integer -index 2 [lsort -real -index 1 $ranked]]
  # The leaf group of clk clocked nearest the mean goes first
  set head -1
  set nearest Inf
  for {set i 0} {$i < [llength $ranked]} {incr i} {
    lassign [lindex $ranked $i] leaf position band latency
    set first [lindex [dict get $groups $leaf] 0 0]
    if {[lsearch -exact $reorder_pins [get_pins [$first getName]/CLK]] >= 0 &&
        abs($latency - $reorder_mean) < $nearest} {
      set head $i
      set nearest [expr {abs($latency - $reorder_mean)}]
    }
  }
  if {$head > 0} {
    set ranked [linsert [lreplace $ranked $head $head] 0 [lindex $ranked $head]]
    incr heads_moved
  }
  set order {}
  foreach group $ranked {
    foreach member [dict get $groups [lindex $group 0]] {
      lappend order [lindex $member 0]
    }
  }
  incr transitions_after [llength $ranked]

  # Stitch again in the new order
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set previous $start
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous
}

# Buffers left without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $::reorder_passed] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set ::reorder_passed $kept
}
puts "scan_reorder: $removed shift-path buffers without loads removed"
puts "scan_reorder: leaf changes along the chains $transitions_before before, $transitions_after after"
puts [format "scan_reorder: %d chains start with the leaf group nearest the mean arrival %.1f ps" \
  $heads_moved $reorder_mean]
