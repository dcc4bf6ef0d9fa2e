set tree_block [ord::get_db_block]

proc tree_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || [$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
    return ""
  }
  if {[llength [[[$inst getFirstOutput] getNet] getBTerms]]} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

# loads behind the buffers and inverters already on the net, each with the polarity it sees
proc tree_loads {net polarity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_repeater $inst]
    if {$kind eq ""} {
      lassign [$iterm getAvgXY] found x y
      lappend ::tree_loads($polarity) [list $iterm $x $y]
    } else {
      lappend ::tree_removed $inst
      tree_loads [[$inst getFirstOutput] getNet] [expr {$kind eq "inverter" ? !$polarity : $polarity}]
    }
  }
}

# recursive bisection: the leaf clusters to at most limit loads within span um, the upper levels to
# nets whose star of wire from the centroid stays within reach um, though a pair always makes a net
proc tree_clusters {loads limit span reach} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set star 0
  foreach load $loads {
    incr star [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
  }
  if {$count <= 2 && $reach ne ""} {
    return [list $loads]
  }
  if {$count <= $limit && ($span eq "" || max($width, $height) <= [ord::microns_to_dbu $span]) &&
      ($reach eq "" || $star <= [ord::microns_to_dbu $reach])} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$count / 2}]
  return [concat [tree_clusters [lrange $sorted 0 $half-1] $limit $span $reach] \
    [tree_clusters [lrange $sorted $half end] $limit $span $reach]]
}

# the row site nearest to a point keeps a cell off the macros, and detailed placement removes the overlaps
proc tree_place {inst x y} {
  set best ""
  set width [[$inst getMaster] getWidth]
  foreach row [$::tree_block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set site [[$row getSite] getWidth]
      set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}]
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
}

# a cell for each cluster, at the centroid of its loads unless told where
proc tree_driver {master loads {at ""}} {
  set name $::tree_name[incr ::tree_cells]
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::tree_block ${name}_out]
  [$inst getFirstOutput] connect $net
  set x 0
  set y 0
  foreach load $loads {
    [lindex $load 0] connect $net
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  if {$at eq ""} {
    set at [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }
  tree_place $inst {*}$at
  lassign [[$inst findITerm A] getAvgXY] found x y
  lappend ::tree_insts $inst
  lappend ::tree_nets $net
  return [list [$inst findITerm A] $x $y]
}

# levels up to a single top buffer; a lone node goes up a level as it is
proc tree_levels {loads} {
  set clusters [tree_clusters $loads $::env(FANOUT_TREE_SINKS) $::env(FANOUT_TREE_SPAN) ""]
  set level 1
  while {1} {
    set loads {}
    foreach cluster $clusters {
      if {$level > 1 && [llength $cluster] == 1 && [llength $clusters] > 1} {
        lappend loads [lindex $cluster 0]
      } else {
        set buffer [expr {$level == 1 ? $::env(FANOUT_TREE_LEAF) : $::env(FANOUT_TREE_BUFFER)}]
        lappend loads [tree_driver $buffer $cluster]
        lappend ::tree_counts($level) [llength $cluster]
      }
    }
    if {[llength $loads] == 1} {
      return [lindex $loads 0]
    }
    set clusters [tree_clusters $loads 1000000 "" $::env(FANOUT_TREE_REACH)]
    incr level
  }
}

proc tree_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# a tree from a cell's output or from an input port, in place of what the placer and synthesis put there
proc fanout_tree {name source} {
  set ::tree_name ${name}_tree_
  set inst [$::tree_block findInst $source]
  set port [$::tree_block findBTerm $source]
  if {$inst ne "NULL"} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "$name tree: $source drives no net"
    }
    set root [$output getNet]
    lassign [$output getAvgXY] found source_x source_y
  } elseif {$port ne "NULL"} {
    set root [$port getNet]
    set box [$port getBBox]
    set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "$name tree: no instance or port $source"
  }

  array unset ::tree_loads
  array set ::tree_loads {0 {} 1 {}}
  set ::tree_removed {}
  tree_loads $root 0
  if {[llength $::tree_loads(0)] + [llength $::tree_loads(1)] == 0} {
    error "$name tree: [$root getName] from $source has no loads"
  }

  # old repeaters out
  foreach polarity {0 1} {
    foreach load $::tree_loads($polarity) {
      [lindex $load 0] disconnect
    }
  }
  # a port's buffer is among them, and the tree's top buffer takes its place
  foreach inst $::tree_removed {
    set net [[$inst getFirstOutput] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "$name tree: [llength $::tree_removed] buffers and inverters taken off [$root getName],\
    [llength $::tree_loads(0)] loads upright and [llength $::tree_loads(1)] inverted"

  set ::tree_cells 0
  set ::tree_insts {}
  set ::tree_nets [list $root]
  array unset ::tree_counts

  # inverted loads get an inverter for each cluster, which joins the upright loads
  set inverted {}
  if {[llength $::tree_loads(1)]} {
    foreach cluster [tree_clusters $::tree_loads(1) $::env(FANOUT_TREE_SINKS) $::env(FANOUT_TREE_SPAN) ""] {
      lappend ::tree_loads(0) [tree_driver $::env(FANOUT_TREE_INVERTER) $cluster]
      lappend inverted [llength $cluster]
    }
  }
  set top [tree_levels $::tree_loads(0)]

  # the top buffer stands at the source, since a mux or a pin drives a long wire poorly
  tree_place [[lindex $top 0] getInst] $source_x $source_y
  [lindex $top 0] connect $root

  # repeaters along branches longer than FANOUT_TREE_BRANCH um, mostly those of the top buffer and of pairs
  set repeaters 0
  set branch [ord::microns_to_dbu $::env(FANOUT_TREE_BRANCH)]
  foreach net $::tree_nets {
    if {$net eq $root} {
      set x0 $source_x
      set y0 $source_y
    } else {
      lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x1 y1
      set steps [expr {(abs($x1 - $x0) + abs($y1 - $y0) - 1) / $branch}]
      if {$steps < 1} {
        continue
      }
      $iterm disconnect
      set load [list $iterm $x1 $y1]
      for {set step $steps} {$step >= 1} {incr step -1} {
        set x [expr {$x0 + ($x1 - $x0) * $step / ($steps + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / ($steps + 1)}]
        set load [tree_driver $::env(FANOUT_TREE_BUFFER) [list $load] [list $x $y]]
        incr repeaters
      }
      [lindex $load 0] connect $net
    }
  }

  # kept from the repairs
  foreach net $::tree_nets {
    $net setDoNotTouch 1
  }
  foreach inst $::tree_insts {
    $inst setDoNotTouch 1
  }

  # summary
  estimate_parasitics -placement
  set begin [tree_arrival [sta::find_pin [[lindex $top 0] getName]]]
  set delay 0.0
  set slew 0.0
  foreach net $::tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin [$iterm getName]]
        set delay [expr {max($delay, [tree_arrival $pin] - $begin)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  if {[llength $inverted]} {
    set counts [lsort -integer $inverted]
    puts "$name tree inverting leaves: [llength $counts] cells driving [lindex $counts 0] to [lindex $counts end] loads"
  }
  foreach level [lsort -integer [array names ::tree_counts]] {
    set counts [lsort -integer $::tree_counts($level)]
    puts "$name tree level $level: [llength $counts] buffers driving [lindex $counts 0] to [lindex $counts end] loads"
  }
  puts "$name tree: $::tree_cells cells in [array size ::tree_counts] levels with $repeaters repeaters,\
    longest path [format %.3f $delay] ns from $source, worst slew [format %.3f $slew] ns"
}

foreach {name source} $::env(FANOUT_TREES) {
  fanout_tree $name $source
}
