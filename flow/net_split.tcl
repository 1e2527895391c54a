# ============================================================================
# net_split.tcl -- long nets on near-critical paths split by load clusters,
# shared by the global-route repair (grt_repair.tcl) and the routed-database
# repair (route_repair.tcl)
# ============================================================================

# On run sixth_pass every failing setup path of the routed database crossed
# the turbo tile's select net, where one BUFx24 drove 110 loads in a 16 um
# square with 89 ps of wire delay on sign-off's extraction, and then one of
# the tile's capture nets (up to 78 ps over 87 um). The resizer's
# rebuffering of them came out 40 to 60 ps slower once routed than on its
# estimate. Such a net gets a buffer at the centre of each cluster of its
# loads instead: a net with more than wire ps of wire delay and at least
# fanout loads on a path within margin ps of setup, in clusters of at most
# loads pins and span um.

namespace eval net_split {}

# Loads in count clusters by their positions (k-means from a split along
# the longer side), as {centre members} pairs
proc net_split::cluster_loads {iterms count} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set size [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set chunk [lrange $sorted [expr {int($cluster * $size)}] [expr {int(($cluster + 1) * $size) - 1}]]
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk])}] \
                          [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk])}]]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance Inf
      for {set cluster 0} {$cluster < $count} {incr cluster} {
        lassign [lindex $centres $cluster] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $cluster
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set chunk [lindex $members $cluster]
      if {[llength $chunk] > 0} {
        lset centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk])}] \
                                    [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk])}]]
      }
    }
  }
  set result {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set chunk [lindex $members $cluster]
    if {[llength $chunk] > 0} {
      lappend result [list [lindex $centres $cluster] [lmap p $chunk {lindex $p 0}]]
    }
  }
  return $result
}

proc net_split::split_long_nets {block margin wire fanout loads span cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set long_nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" &&
          $arrival - $previous > $wire} {
        dict set long_nets [get_full_name [get_nets -of_objects $pin]] 1
      }
      set previous $arrival
    }
  }
  set buffers 0
  foreach name [dict keys $long_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend net_loads $iterm
      }
    }
    if {[llength $net_loads] < $fanout || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $net_loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
    set count [expr {max(int(ceil(double([llength $net_loads]) / $loads)), int(ceil($extent / $span)))}]
    if {$count < 2} {
      continue
    }
    set clusters [cluster_loads $net_loads $count]
    foreach cluster $clusters {
      lassign $cluster centre members
      lassign $centre x y
      set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${prefix}_split_$buffers -net_name ${prefix}_split_net_$buffers
      incr buffers
    }
    puts [format "net_split: net %s with %d loads over %.1f um split in %d" $name [llength $net_loads] $extent [llength $clusters]]
  }
  sta::delays_invalid
  puts "net_split: $buffers buffers on long nets"
  return $buffers
}
