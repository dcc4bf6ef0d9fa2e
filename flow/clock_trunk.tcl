# clk tree: a trunk of fixed depth from the pin to taps at the register clusters and leaves below them, with
# its cells on free rows and every branch measured round the macros, so that no macro lies between a driver
# and its loads; sourced by flow/cts.tcl once the gate copies are placed
# the trunk, repeaters and taps are inverters: at ss a clkinv_16 drives 0.2 pF in 0.27 ns where a buf_16
# takes 0.43 ns, and a buffer tree of eight to thirteen cells a path put clk insertion at 5.74 ns with the
# derates (run r15); the leaves and the clock gates set each register's clock upright again; only the heads at
# the pin, the first stage, are buffers

set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TREE_INVERTER)]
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

# the branch point of a cell: the free square that turns each path from the pin to one of its loads least
# out of its way, give or take 60 um, and among those the one nearest to the farthest load; a buffer at the
# mean of its loads stood 900 um south of them at the die's edge, where the nearest free square to a mean
# inside a macro lay, and added two repeaters and 1.3 ns to the latest path (run r15)
proc branch_point {points} {
  array unset ::trunk_far
  array unset ::trunk_detour
  array unset ::trunk_reached
  foreach point $points {
    set square [lindex $point 4]
    set direct [expr {[info exists ::trunk_root_steps($square)] ? $::trunk_root_steps($square) : 0}]
    walk ::trunk_load [split $square ,]
    foreach {here steps} [array get ::trunk_load] {
      if {![info exists ::trunk_root_steps($here)]} {
        continue
      }
      set detour [expr {$::trunk_root_steps($here) + $steps - $direct}]
      if {![info exists ::trunk_far($here)]} {
        set ::trunk_far($here) $steps
        set ::trunk_detour($here) $detour
        set ::trunk_reached($here) 1
      } else {
        set ::trunk_far($here) [expr {max($::trunk_far($here), $steps)}]
        set ::trunk_detour($here) [expr {max($::trunk_detour($here), $detour)}]
        incr ::trunk_reached($here)
      }
    }
  }
  set loads [llength $points]
  set least 1e9
  foreach {here detour} [array get ::trunk_detour] {
    if {$::trunk_reached($here) == $loads} {
      set least [expr {min($least, $detour)}]
    }
  }
  set best ""
  set best_far 1e9
  foreach {here detour} [array get ::trunk_detour] {
    if {$::trunk_reached($here) == $loads && $detour <= $least + 3 && $::trunk_far($here) < $best_far} {
      set best $here
      set best_far $::trunk_far($here)
    }
  }
  lassign [split $best ,] column row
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
  [$buffer getFirstOutput] connect $net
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
# 24 onto leaves, which a tap at their branch point drives, and its clock gates hang on the level above the
# taps, since a gate takes about as long as a tap; inverters stand at each of the first three halvings, so
# that no trunk net spans more than half of its parent's cluster, and one with more than six loads is split
# by place, so that its clock gates do not crowd one net (22 loads and 1.2 ns of slew, run a3); the tree
# builder's own trees below 64 taps of about 170 registers had three and four levels (run t4), and a trunk
# grown from the pin toward the middle of each half, with the clusters at its ends, reached 4.2 to 6.3 ns
# on placement estimates against 3.5 to 3.7 ns for these halvings (runs t33 to t41)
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
    lassign [branch_point $group] x y
    set buffer [trunk_buffer ${name}[expr {[llength $groups] > 1 ? "_[incr part]" : ""}] $x $y [lmap point $group {lindex $point 0}]]
    lappend inputs [$buffer findITerm A]
  }
  # a first-halving buffer gets a head at the pin ahead of its parts, so that the port drives two loads (six
  # parts on one net drove it at 0.73 ns of slew, run t23); the heads are the tree's first stage
  if {!$spread_split} {
    lassign $::trunk_pin_point x y
    set inputs [list [[trunk_buffer ${name}_head $x $y $inputs $::trunk_head_master] findITerm A]]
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

# steps from the pin's square, for the branch points
set pin_box [$trunk_port getBBox]
set trunk_pin_square [free_square [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - $trunk_step}]]
walk ::trunk_root_steps $trunk_pin_square
lassign $trunk_pin_square column row
set trunk_pin_point [list [expr {int(($column + 0.5) * $trunk_step)}] [expr {int(($row + 0.5) * $trunk_step)}]]

# the heads are buffers with a small input, since the port is driven by a weak cell: an inverting root with
# the input of a clkinv_16 (0.041 pF) at the pin took 0.275 ns to receive the clock and passed it on at
# 0.36 ns of slew, and with the heads behind it the tree spent two stages at the pin (run r24)
set trunk_head_master [[ord::get_db] findMaster $::env(CTS_TRUNK_HEAD)]

set trunk_taps 0
foreach depth {1 2 3} {
  set trunk_level_$depth 0
}
set root_loads [subtree $trunk_sinks 0]

# the heads on the port's net
set trunk_heads {}
foreach input $root_loads {
  $input connect $trunk_root_net
  lappend trunk_heads [$input getInst]
}

# leaves behind the clock gates, whose places the gates take once the parity is known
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
# a trunk branch longer than CTS_TRUNK_BRANCH um of path round the macros gets repeaters in equal steps along
# that path; long steps take less time a millimetre (runs t8 and t10), and an inverter drives 800 um in about
# 0.25 ns at ss (run t30); a trunk net over about 1 mm in all passed the 0.40 ns slew limit at ss (run t30),
# but with the trunk's twins, nets of up to 1.3 mm stayed at 0.36 ns routed (run k9)

# length of the shortest tree through some points, in straight lines
proc tree_length {points} {
  set joined [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left]} {
    set best_index 0
    set best 1e18
    set index 0
    foreach point $left {
      lassign $point x y
      foreach here $joined {
        lassign $here hx hy
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    lappend joined [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set length [expr {$length + $best}]
  }
  return $length
}

set repeaters 0
set repeat_steps [expr {int($::env(CTS_TRUNK_BRANCH) / [ord::dbu_to_microns $trunk_step])}]
set share [expr {int($::env(CTS_TRUNK_SHARE) / [ord::dbu_to_microns $trunk_step])}]
set drivers $trunk_heads
while {[llength $drivers]} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  lassign [$driver getLocation] x y
  set driver_point [list $x $y]
  set start [point_square [expr {$x + [[$driver getMaster] getWidth] / 2}] $y]
  walk ::trunk_from_driver [split $start ,]
  set net [[$driver getFirstOutput] getNet]
  set far {}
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
    if {$count >= 1} {
      lappend far [list $length $iterm $target $count]
    }
  }

  # loads that leave the same way share the repeaters of the farthest one while its steps lie within
  # CTS_TRUNK_SHARE um of their own; a chain for each load stood 8 pairs of repeaters side by side and put
  # 60 repeaters in the tree against 38 (runs m0 and m10)
  set links {}
  foreach entry [lsort -integer -decreasing -index 0 $far] {
    lassign $entry length iterm target count
    set squares {}
    for {set step 1} {$step <= $count} {incr step} {
      lappend squares [split [path_square ::trunk_from_driver [expr {$length * $step / ($count + 1)}] $target] ,]
    }
    set parent $net
    set first 1
    foreach square $squares {
      lassign $square column row
      set shared ""
      foreach link $links {
        lassign $link link_parent link_column link_row link_repeater
        if {$link_parent eq $parent && abs($link_column - $column) + abs($link_row - $row) <= $share} {
          set shared $link_repeater
          break
        }
      }
      if {$shared eq ""} {
        break
      }
      set parent [[$shared getFirstOutput] getNet]
      incr first
    }
    foreach square [lrange $squares $first-1 end] {
      lassign $square column row
      set repeater [trunk_buffer clk_trunk_repeater_[incr repeaters] [expr {int(($column + 0.5) * $trunk_step)}] \
        [expr {int(($row + 0.5) * $trunk_step)}] {}]
      [$repeater findITerm A] connect $parent
      lappend links [list $parent $column $row $repeater]
      set parent [[$repeater getFirstOutput] getNet]
    }
    $iterm disconnect
    $iterm connect $parent
  }

  # and the net's wire, taken as the shortest tree through its pins, kept under CTS_TRUNK_NET um, the longest
  # branch halved first; a head buffer with four loads 450 um away each drove them at 0.54 ns of slew at ss
  # (run r14); the limit taken as the sum of the branches from the driver to each load put six repeaters on a
  # 2.6 mm path (run t30), and taken with the loads' input capacitance it put repeaters in series on one
  # branch, which take no load off the net (run t44)
  while {1} {
    set longest ""
    set longest_steps 0
    set points [list $driver_point]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      lappend points [list $load_x $load_y]
      set target [point_square $load_x $load_y]
      if {![info exists ::trunk_from_driver($target)]} {
        continue
      }
      if {$::trunk_from_driver($target) > $longest_steps} {
        set longest $iterm
        set longest_steps $::trunk_from_driver($target)
        set longest_target $target
      }
    }
    if {[ord::dbu_to_microns [tree_length $points]] <= $::env(CTS_TRUNK_NET) || $longest_steps < 10} {
      break
    }
    lassign [split [path_square ::trunk_from_driver [expr {$longest_steps / 2}] $longest_target] ,] column row
    set repeater [trunk_buffer clk_trunk_repeater_[incr repeaters] [expr {int(($column + 0.5) * $trunk_step)}] \
      [expr {int(($row + 0.5) * $trunk_step)}] [list $longest]]
    [$repeater findITerm A] connect $net
  }
}
puts "clock trunk: $repeaters repeaters"

# inversions
# the registers and macros must see clk upright: a clock gate whose clock input is inverted gets an
# inverter of its own beside it, and then each leaf whose input is inverted becomes an inverter
proc is_inverting {inst} {
  regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]
}

proc tree_parity {} {
  array unset ::trunk_parity
  set queue [list [list $::trunk_root_net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set ::trunk_parity([$net getName]) $parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$gate) || ($gate && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {($parity + [is_inverting $inst]) % 2}]]
      }
    }
  }
}

tree_parity
set gate_inverter [[ord::get_db] findMaster $::env(CTS_GATE_INVERTER)]
set gate_inverters 0
foreach inst [$trunk_block getInsts] {
  if {[string match $::env(CTS_CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$::trunk_parity([$net getName])} {
      lassign [$inst getLocation] x y
      set inverter [trunk_buffer clk_trunk_gate_[incr gate_inverters] $x $y [list $clock] $gate_inverter]
      [$inverter findITerm A] connect $net
    }
  }
}
tree_parity
set leaf_inverter [[ord::get_db] findMaster $::env(CTS_LEAF_INVERTER)]
set inverted_leaves {}
foreach inst [$trunk_block getInsts] {
  if {[regexp {^clk_(gate_)?leaf_} [$inst getName]] && $::trunk_parity([[[$inst findITerm A] getNet] getName])} {
    lappend inverted_leaves $inst
  }
}
foreach inst $inverted_leaves {
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set leaf [odb::dbInst_create $trunk_block $leaf_inverter $name]
  [$leaf findITerm A] connect $input
  [$leaf getFirstOutput] connect $output
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
}
tree_parity
set upright [llength [lmap inst [$trunk_block getInsts] {
  expr {[regexp {^clk_(gate_)?leaf_} [$inst getName]] ? $inst : [continue]}
}]]
foreach inst [$trunk_block getInsts] {
  if {[regexp {^clk_(gate_)?leaf_} [$inst getName]] && $::trunk_parity([[[$inst getFirstOutput] getNet] getName])} {
    error "clock trunk: leaf [$inst getName] drives its registers with an inverted clock"
  }
}
puts "clock trunk: $gate_inverters clock gates behind an inverter, [llength $inverted_leaves] of $upright leaves made inverters"

# gates in their leaves' places
# each group of registers behind a clock gate is driven by a copy of the gate standing where its leaf was,
# since a gate and a leaf buffer took 0.40 and 0.32 ns at ss where a gate into its registers takes about
# 0.45 ns; the copies share their gate's inverter, and those over CTS_GATE_SLEW get twins in the tree stage
set gate_copies 0
set gates {}
foreach gate [$trunk_block getInsts] {
  if {![string match $::env(CTS_CLOCK_GATE_CELL) [[$gate getMaster] getName]]} {
    continue
  }
  lappend gates $gate
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set gate_leaves {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk_gate_leaf_} [[$iterm getInst] getName]]} {
      lappend gate_leaves [$iterm getInst]
    }
  }
  if {![llength $gate_leaves]} {
    continue
  }
  [$gate findITerm GCLK] disconnect
  set driver $gate
  foreach leaf $gate_leaves {
    set output [[$leaf getFirstOutput] getNet]
    lassign [$leaf getLocation] x y
    odb::dbInst_destroy $leaf
    if {$driver eq ""} {
      set driver [odb::dbInst_create $trunk_block [$gate getMaster] "[$gate getName]_twin[incr ::twins]"]
      foreach pin {CLK GATE SCE} {
        connect_input [$driver findITerm $pin] [[$gate findITerm $pin] getNet]
      }
      incr gate_copies
    }
    [$driver findITerm GCLK] connect $output
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set driver ""
  }
  odb::dbNet_destroy $gated
}
puts "clock trunk: clock gates in their leaves' places, $gate_copies gate copies added"

# legal places, then held there
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$trunk_block getInsts] {
  if {[regexp {^clk_(trunk|tap)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
