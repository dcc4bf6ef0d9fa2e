# clk tree: a trunk of fixed depth from the pin to taps at the register clusters and leaf buffers below them,
# with its buffers on free rows and every branch measured round the macros, so that no macro lies between a
# driver and its loads; sourced by flow/cts.tcl once the gate copies are placed

set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TREE_BUFFER)]
set trunk_step [ord::microns_to_dbu 20]
set trunk_die [$trunk_block getDieArea]
set trunk_columns [expr {[$trunk_die xMax] / $trunk_step + 1}]
set trunk_rows [expr {[$trunk_die yMax] / $trunk_step + 1}]

# map of free squares
# a square is blocked if it touches a macro or the notch's hard blockage
set trunk_walls {}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend trunk_walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$trunk_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend trunk_walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
array unset ::trunk_blocked
for {set column 0} {$column < $trunk_columns} {incr column} {
  for {set row 0} {$row < $trunk_rows} {incr row} {
    set x0 [expr {$column * $trunk_step}]
    set y0 [expr {$row * $trunk_step}]
    foreach wall $trunk_walls {
      lassign $wall wx0 wy0 wx1 wy1
      if {$x0 < $wx1 && $wx0 < $x0 + $trunk_step && $y0 < $wy1 && $wy0 < $y0 + $trunk_step} {
        set ::trunk_blocked($column,$row) 1
        break
      }
    }
  }
}

proc square_of {x y} {
  list [expr {$x / $::trunk_step}] [expr {$y / $::trunk_step}]
}

# the free square nearest to a point
proc free_square {x y} {
  lassign [square_of $x $y] column row
  for {set radius 0} {$radius < 200} {incr radius} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set c [expr {$column + $dx}]
        set r [expr {$row + $dy}]
        if {$c >= 0 && $r >= 0 && $c < $::trunk_columns && $r < $::trunk_rows && ![info exists ::trunk_blocked($c,$r)]} {
          return [list $c $r]
        }
      }
    }
  }
  error "clock trunk: no free square near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# steps from one square to every other, round the blocked ones
proc walk {name square} {
  upvar #0 $name steps
  array unset steps
  array set steps {}
  set steps([join $square ,]) 0
  set front [list $square]
  while {[llength $front]} {
    set next {}
    foreach here $front {
      lassign $here column row
      set count [expr {$steps($column,$row) + 1}]
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set c [expr {$column + $dc}]
        set r [expr {$row + $dr}]
        if {$c < 0 || $r < 0 || $c >= $::trunk_columns || $r >= $::trunk_rows} {
          continue
        }
        if {[info exists ::trunk_blocked($c,$r)] || [info exists steps($c,$r)]} {
          continue
        }
        set steps($c,$r) $count
        lappend next [list $c $r]
      }
    }
    set front $next
  }
}

# the square of a point, or the nearest free one
proc point_square {x y} {
  set square [join [square_of $x $y] ,]
  if {[info exists ::trunk_blocked($square)]} {
    set square [join [free_square $x $y] ,]
  }
  return $square
}

# halves of equal weight by distance round the macros: each point is {item x y weight square}; the two
# seeds are the points farthest apart, and the points go by the difference of their distances to them
proc halves {points} {
  walk ::trunk_from [split [lindex $points 0 4] ,]
  set seeds {}
  foreach round {1 2} {
    set far [lindex $points 0]
    set far_steps -1
    foreach point $points {
      set steps [expr {[info exists ::trunk_from([lindex $point 4])] ? $::trunk_from([lindex $point 4]) : -1}]
      if {$steps > $far_steps} {
        set far $point
        set far_steps $steps
      }
    }
    lappend seeds $far
    walk ::trunk_from [split [lindex $far 4] ,]
    array set ::trunk_from_$round [array get ::trunk_from]
  }
  set order {}
  foreach point $points {
    set square [lindex $point 4]
    set first [expr {[info exists ::trunk_from_1($square)] ? $::trunk_from_1($square) : 1e6}]
    set second [expr {[info exists ::trunk_from_2($square)] ? $::trunk_from_2($square) : 1e6}]
    lappend order [list [expr {$second - $first}] $point]
  }
  array unset ::trunk_from_1
  array unset ::trunk_from_2
  set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 3}]]
  set low {}
  set high {}
  set sum 0.0
  foreach entry [lsort -real -index 0 $order] {
    set point [lindex $entry 1]
    if {$sum < $total / 2.0} {
      lappend low $point
    } else {
      lappend high $point
    }
    set sum [expr {$sum + [lindex $point 3]}]
  }
  if {![llength $high]} {
    set high [list [lindex $low end]]
    set low [lrange $low 0 end-1]
  }
  return [list $low $high]
}

# the free square nearest to the weighted mean of some points, as a location
proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0.0
  foreach point $points {
    lassign $point item x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set sum_weight [expr {$sum_weight + $weight}]
  }
  lassign [free_square [expr {int($sum_x / $sum_weight)}] [expr {int($sum_y / $sum_weight)}]] column row
  list [expr {int(($column + 0.5) * $::trunk_step)}] [expr {int(($row + 0.5) * $::trunk_step)}]
}

# the points split in halves, depth times over
proc clusters {points depth} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list $points]
  }
  set parts {}
  foreach half [halves $points] {
    lappend parts {*}[clusters $half [expr {$depth - 1}]]
  }
  return $parts
}


# one trunk buffer, its output net and its loads
proc trunk_buffer {name x y loads {master ""}} {
  set master [expr {$master eq "" ? $::trunk_master : $master}]
  set buffer [odb::dbInst_create $::trunk_block $master $name]
  set net [odb::dbNet_create $::trunk_block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# sinks on the pin's net: registers, and the clock gates with their copies
set trunk_port [$trunk_block findBTerm clk]
set trunk_root_net [$trunk_port getNet]
set trunk_sinks {}
foreach iterm [$trunk_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend trunk_sinks [list $iterm $x $y 1 [point_square $x $y]]
  }
}

# levels
# the sinks are halved six times into 64 clusters of about 170; each cluster's registers go in groups of up to
# 24 onto leaf buffers, which a tap at the cluster's centre drives, and its clock gates hang on the level
# above the taps, since a gate takes about as long as a tap; buffers stand at each of the first three
# halvings, so that no trunk net spans more than half of its parent's cluster, and a
# buffer with more than six loads is split by place, so that its clock gates do not crowd one net (22 loads
# and 1.2 ns of slew, run a3); the tree builder's own trees below 64 taps of about 170 registers had three
# and four levels (run t4)
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc is_gate {point} {
  string match $::env(CTS_CLOCK_GATE_CELL) [[[[lindex $point 0] getInst] getMaster] getName]
}

proc buffered {name points loads {spread_split 1} {spread 800}} {
  set load_points [lmap load $loads {
    lassign [$load getAvgXY] found x y
    list $load $x $y 1 [point_square $x $y]
  }]
  set groups [expr {[llength $loads] > 6 ? [clusters $load_points [expr {int(ceil(log([llength $loads] / 6.0) / log(2)))}]] :
    [list $load_points]}]
  # and halved again while a group's loads lie further apart than the spread given
  set parts {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread_split && [llength $group] > 1 && $span > [ord::microns_to_dbu $spread]} {
      lappend groups {*}[halves $group]
    } else {
      lappend parts $group
    }
  }
  set groups $parts
  set inputs {}
  set part 0
  foreach group $groups {
    lassign [centre [expr {[llength $groups] > 1 ? $group : $points}]] x y
    set buffer [trunk_buffer ${name}[expr {[llength $groups] > 1 ? "_[incr part]" : ""}] $x $y [lmap point $group {lindex $point 0}]]
    lappend inputs [$buffer findITerm A]
  }
  # a first-halving buffer split by its loads gets one buffer ahead of the parts, so that the root drives
  # two loads (six drove it at 0.73 ns of slew, run t23)
  if {!$spread_split && [llength $inputs] > 1} {
    lassign [centre $points] x y
    set inputs [list [[trunk_buffer ${name}_head $x $y $inputs] findITerm A]]
  }
  return $inputs
}

# leaf buffers for groups of up to 24 registers
proc leaves {name points} {
  set depth [expr {[llength $points] > 24 ? int(ceil(log([llength $points] / 24.0) / log(2))) : 0}]
  # and halved again while a group's registers lie over 120 um apart, so that a register far from its
  # cluster gets a leaf of its own beside it (0.29 ns of slew at ss on a leaf 450 um from it, run t24)
  set groups {}
  set pending [clusters $points $depth]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $span > [ord::microns_to_dbu 120]} {
      lappend pending {*}[halves $group]
    } else {
      lappend groups $group
    }
  }
  set inputs {}
  set part 0
  foreach group $groups {
    lassign [centre $group] x y
    set buffer [trunk_buffer ${name}_[incr part] $x $y [lmap point $group {lindex $point 0}] $::leaf_master]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

proc subtree {points depth} {
  if {$depth == 6 || [llength $points] < 2} {
    lassign [centre $points] x y
    set index [incr ::trunk_taps]
    set loads [lmap point $points {expr {[is_gate $point] ? [lindex $point 0] : [continue]}}]
    set registers [lmap point $points {expr {[is_gate $point] ? [continue] : $point}}]
    if {[llength $registers]} {
      lappend loads {*}[buffered clk_tap_$index $registers [leaves clk_leaf_$index $registers] 1 300]
    }
    return $loads
  }
  set loads {}
  foreach half [halves $points] {
    lappend loads {*}[subtree $half [expr {$depth + 1}]]
  }
  if {$depth in {1 2 3}} {
    # the first halving's buffers are not split by spread, since their loads lie far apart by design and
    # the root then drove ten of them at 0.83 ns of slew (run a7)
    return [buffered clk_trunk_${depth}_[incr ::trunk_level_$depth] $points $loads [expr {$depth > 1}]]
  }
  return $loads
}

set trunk_taps 0
foreach depth {1 2 3} {
  set trunk_level_$depth 0
}
set root_loads [subtree $trunk_sinks 0]

# root at the pin
set pin_box [$trunk_port getBBox]
lassign [free_square [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - $trunk_step}]] column row
set root [trunk_buffer clk_trunk_root [expr {int(($column + 0.5) * $trunk_step)}] [expr {int(($row + 0.5) * $trunk_step)}] \
  $root_loads]
[$root findITerm A] connect $trunk_root_net

# leaves behind the clock gates
set gate_leaves 0
foreach inst [$trunk_block getInsts] {
  if {![string match $::env(CTS_CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y 1 [point_square $x $y]]
    }
  }
  if {![llength $points]} {
    continue
  }
  set inputs [leaves clk_gate_leaf_[incr gate_leaves] $points]
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
}
puts "clock trunk: [llength $trunk_sinks] sinks, $trunk_taps taps, $gate_leaves clock gates with their own leaves"

# repeaters
# a trunk branch longer than 600 um of path round the macros gets repeaters in equal steps along that path;
# a buffer drove 1.3 mm in about 0.5 ns at ss and 450 um in about 0.33 ns, so long steps take less time a
# millimetre (runs t8 and t10), but a trunk net over about 1 mm in all passes the 0.40 ns slew limit at ss
proc path_square {name from to} {
  # the square on the shortest path from a walk's start to a square, at a given number of steps from the start
  upvar #0 $name steps
  set here $to
  while {$steps($here) > $from} {
    lassign [split $here ,] column row
    foreach {dc dr} {0 1 0 -1 1 0 -1 0} {
      set next "[expr {$column + $dc}],[expr {$row + $dr}]"
      if {[info exists steps($next)] && $steps($next) == $steps($here) - 1} {
        break
      }
    }
    set here $next
  }
  return $here
}

set repeaters 0
set repeat_steps [expr {int(600 / [ord::dbu_to_microns $trunk_step])}]
set drivers [list $root]
while {[llength $drivers]} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  lassign [$driver getLocation] x y
  set start [point_square [expr {$x + [[$driver getMaster] getWidth] / 2}] $y]
  walk ::trunk_from_driver [split $start ,]
  set net [[$driver findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clk_trunk_} [$inst getName]]} {
      lappend drivers $inst
    }
    lassign [$iterm getAvgXY] found x y
    set target [point_square $x $y]
    if {![info exists ::trunk_from_driver($target)]} {
      continue
    }
    set length $::trunk_from_driver($target)
    set count [expr {int(ceil(double($length) / $repeat_steps)) - 1}]
    set load $iterm
    for {set step $count} {$step >= 1} {incr step -1} {
      lassign [split [path_square ::trunk_from_driver [expr {$length * $step / ($count + 1)}] $target] ,] column row
      set repeater [trunk_buffer clk_trunk_repeater_[incr repeaters] [expr {int(($column + 0.5) * $trunk_step)}] \
        [expr {int(($row + 0.5) * $trunk_step)}] [list $load]]
      set load [$repeater findITerm A]
    }
    if {$load ne $iterm} {
      $load connect $net
    }
  }

  # and the net as a whole kept under 900 um of branches, the longest halved first, since a head buffer
  # with four loads 450 um away each drove them at 0.54 ns of slew at ss (run r14)
  while {1} {
    set total 0
    set longest ""
    set longest_steps 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set target [point_square $x $y]
      if {![info exists ::trunk_from_driver($target)]} {
        continue
      }
      incr total $::trunk_from_driver($target)
      if {$::trunk_from_driver($target) > $longest_steps} {
        set longest $iterm
        set longest_steps $::trunk_from_driver($target)
        set longest_target $target
      }
    }
    if {$total * [ord::dbu_to_microns $trunk_step] <= 900 || $longest_steps < 10} {
      break
    }
    lassign [split [path_square ::trunk_from_driver [expr {$longest_steps / 2}] $longest_target] ,] column row
    set repeater [trunk_buffer clk_trunk_repeater_[incr repeaters] [expr {int(($column + 0.5) * $trunk_step)}] \
      [expr {int(($row + 0.5) * $trunk_step)}] [list $longest]]
    [$repeater findITerm A] connect $net
  }
}
puts "clock trunk: $repeaters repeaters"

# legal places, then held there
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$trunk_block getInsts] {
  if {[regexp {^clk_(trunk|tap)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
