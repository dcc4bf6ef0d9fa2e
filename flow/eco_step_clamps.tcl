source flow/read_corners.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock trunks to their layers and length, as in the release's route stages, since the router also routes again the
# neighbours of the nets it routes; without it a trunk net took 1.2 um of met2 (run r32)
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]

# start cells
global_route -start_incremental
set start_cells {}
set start_names [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  lappend start_cells $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
  dict set start_names $inst [$inst getName]
  dict set start_masters $inst [$inst getMaster]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets $net 1
}
puts "eco: [expr {[llength $start_cells] / 4}] start cells"

# registers by name
# a register's instance is named after it with the synthesis suffix ($_DFF_P_ and the like)
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict set registers [string map {\\[ [ \\] ]} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}
proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives nothing"
  }
  return $net
}

# kept nets (the reset tree) take their new pins and are kept again after routing
set kept {}
proc join_pin {iterm net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::kept $net
  }
  $iterm connect $net
}

# copies of a register's output, through buffers and pairs of inverters, nearest first
proc copies {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inversions
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {$inversions % 2 == 0} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# the change's netlist
# one cell a statement, as synthesis writes it: master, instance, then .PIN(net) pairs
proc plain {name} {
  return [string trim [string trimleft [string trim $name] "\\"]]
}
set text [read [open $::env(ECO_NETLIST)]]
regsub -all {/\*.*?\*/} $text {} text
set change_cells {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sky130_\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [plain $net]
  }
  lappend change_cells [list $master [plain $name] $pins]
}
if {![llength $change_cells]} {
  error "eco: no cells read from $::env(ECO_NETLIST)"
}
puts "eco: [llength $change_cells] cells in the change"

# joins
# each port bit of the change is a register output, a read data register's next state, or a tree net chosen later
set joins [dict create]
dict set joins step_switch [register_output u_timing.step_switch]
dict set joins add_valid [register_output u_timing.add_valid]
for {set bit 0} {$bit < 17} {incr bit} {
  dict set joins "step_difference\[$bit\]" [register_output "u_timing.step_difference\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set joins "sweep_step\[$bit\]" [register_output "u_timing.sweep_step\[$bit\]"]
  dict set joins "access_address\[$bit\]" [register_output "u_registers.held_address\[$bit\]"]
}
dict set joins access_valid [register_output u_registers.access_valid]
dict set joins access_write [register_output u_registers.held_write]

# the read data registers' D pins move from their old next state to the change's output
set moved_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_registers.u_file.access_rdata\[$bit\]"]
  set d_pin [$flop findITerm D]
  dict set joins "rdata_next_before\[$bit\]" [$d_pin getNet]
  set next [odb::dbNet_create $block "eco_step_clamps.rdata_next\\\[$bit\\\]"]
  $d_pin disconnect
  $d_pin connect $next
  dict set joins "rdata_next\[$bit\]" $next
  lappend moved_pins $d_pin
}

# names in the design
# registers take the RTL's names, the rest a prefix of the change
set register_prefix {add_limited u_timing. u_step_clamps u_timing. clear_step_clamps u_registers.u_file.}
# brackets inside a name are escaped, as everywhere in the database
proc design_name {name} {
  set name [string map {[ \\[ ] \\]} $name]
  foreach {start prefix} $::register_prefix {
    if {[string match "${start}*" $name]} {
      return "$prefix$name"
    }
  }
  return "eco_step_clamps.$name"
}

# cells
# flops become their scan twins, as everywhere in the block
set new_cells {}
set new_flops {}
set tree_pins {}
set net_of [dict create]
foreach cell $change_cells {
  lassign $cell master_name name pins
  set scan_flop [regexp {^sky130_fd_sc_hd__(df\w+)$} $master_name -> kind]
  if {$scan_flop} {
    set master_name sky130_fd_sc_hd__s$kind
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [design_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cell [design_name $name] exists already"
  }
  lappend new_cells $inst
  if {$scan_flop} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$net_name in {clk rst_n}} {
      lappend tree_pins $iterm $net_name
      continue
    }
    if {[dict exists $joins $net_name]} {
      set net [dict get $joins $net_name]
    } elseif {[dict exists $net_of $net_name]} {
      set net [dict get $net_of $net_name]
    } else {
      # a register's output takes the register's name
      set net_design_name [design_name $net_name]
      if {$scan_flop && $pin eq "Q"} {
        set net_design_name [design_name [string range $name 0 [expr {[string first {$_} $name] - 1}]]]
      }
      set net [odb::dbNet_create $block $net_design_name]
      dict set net_of $net_name $net
    }
    join_pin $iterm $net
  }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# a change output that no cell drives, or an input that no cell reads, means the netlist and the joins disagree
foreach {name net} $net_of {
  if {[llength [$net getITerms]] < 2} {
    error "eco: change net $name has [llength [$net getITerms]] pin"
  }
}

# places
# each new cell goes to the mean of its pins' cells, with the start cells fixed; thirty rounds settle the chains
proc driver_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# an aim inside a macro or its halo moves to the nearest edge outside
set macro_boxes {}
set halo [ord::microns_to_dbu 32]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc outside_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set best -1
    foreach {length new_x new_y} [list [expr {$x - $x_min}] $x_min $y [expr {$x_max - $x}] $x_max $y \
        [expr {$y - $y_min}] $x $y_min [expr {$y_max - $y}] $x $y_max] {
      if {$best < 0 || $length < $best} {
        set best $length
        set point [list $new_x $new_y]
      }
    }
  }
  return $point
}

proc distance {point inst} {
  lassign $point x y
  lassign [location $inst] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}
set position [dict create]
# the gates between each read data bit's old and new next state stand at its register, since the old next state is
# the block's latest path; with a first gate elsewhere, bits 0 to 2 lost 1 ns on the wire to it (run g11)
set final_gates {}
for {set bit 0} {$bit < 32} {incr bit} {
  set pin [lindex $moved_pins $bit]
  set gates [list [driver_cell [$pin getNet]]]
  foreach load [[dict get $joins "rdata_next_before\[$bit\]"] getITerms] {
    if {[$load getInst] in $new_cells} {
      lappend gates [$load getInst]
    }
  }
  foreach gate [lsort -unique $gates] {
    dict set position $gate [location [$pin getInst]]
    lappend final_gates $gate
  }
}

# the comparator reads the step stage and ends at add_limited; the counter and the clear strobe are
# held together at a site beside the read data registers, outside the macros
set comparator {}
set queue {}
foreach name [dict keys $joins] {
  if {[regexp {^(step_switch|step_difference|sweep_step)} $name]} {
    foreach iterm [[dict get $joins $name] getITerms] {
      if {[$iterm getInst] in $new_cells} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  if {$inst in $comparator} {
    continue
  }
  lappend comparator $inst
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] in $new_cells && [$load getInst] ni $final_gates} {
        lappend queue [$load getInst]
      }
    }
  }
}
# the held access comes from the register port, far from the read data; the address decode (gates that read only
# the held access and each other) stays by it, so that only the decode's few outputs cross to the site, and the
# held access pulls no other cell; tapped from the site, the held address lost 2 ns to the new load (run g9)
set far_nets [list [dict get $joins access_valid] [dict get $joins access_write]]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend far_nets [dict get $joins "access_address\[$bit\]"]
}
set decode {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_cells {
    if {$inst in $decode || $inst in $final_gates || [[$inst getMaster] isSequential]} {
      continue
    }
    set pure 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $far_nets} {
        continue
      }
      if {[driver_cell $net] ni $decode} {
        set pure 0
      }
    }
    if {$pure} {
      lappend decode $inst
      set changed 1
    }
  }
}
puts "eco: [llength $decode] address decode cells"
# the decode reads the held access's deepest copies, which the release's buffers already carry toward the read data
foreach inst $decode {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net ni $far_nets} {
      continue
    }
    $iterm disconnect
    join_pin $iterm [lindex [copies $net] end]
  }
}

# other readers of the start registers (the counter's increment reads add_valid) stay by them, and only their own
# outputs cross to the site; pulled to the site, add_valid carried 700 um of new wire at 2.2 ns of slew (run g12)
set start_joins {}
foreach name [dict keys $joins] {
  if {![string match "rdata_next*" $name] && [dict get $joins $name] ni $far_nets} {
    lappend start_joins [dict get $joins $name]
  }
}
foreach inst $new_cells {
  if {$inst in $comparator || $inst in $decode || $inst in $final_gates} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $start_joins} {
      lappend comparator $inst
      break
    }
  }
}

# the site, chosen from the routed wires: the place nearest the read data registers with no more wire round it than
# the median place, clear of the macros and their channels; denser places did not route clean (runs g3 to g5)
source $::env(ECO_SITE)
set site [lmap value $eco_site {ord::microns_to_dbu $value}]
puts "eco: [llength $comparator] comparator cells; counter site at [ord::dbu_to_microns [lindex $site 0]], [ord::dbu_to_microns [lindex $site 1]] um"

foreach inst $new_cells {
  if {$inst ni $final_gates} {
    dict set position $inst $site
  }
}
set cluster_cells {}
foreach inst $new_cells {
  if {$inst ni $comparator && $inst ni $decode && $inst ni $final_gates} {
    lappend cluster_cells $inst
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {$inst in $final_gates} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    if {$inst ni $comparator && $inst ni $decode} {
      lassign $site x y
      set sum_x [expr {2 * $x}]
      set sum_y [expr {2 * $y}]
      set count 2
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ($net in $far_nets && $inst ni $decode) || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || $cell in $final_gates || ($inst ni $cluster_cells && $cell in $cluster_cells)} {
          continue
        }
        if {[dict exists $position $cell]} {
          lassign [dict get $position $cell] x y
        } else {
          lassign [location $cell] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set position $inst [outside_macros [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    }
  }
}

# the cluster at the site
# relaxation draws the counter and strobe onto one point, so they are laid out round the site in the order of
# a walk through their nets from the counter's first bit, 8 um apart in every other row, at about a quarter of the
# area; packed, they were legalized up to 271 um away (run g7)
set cluster {}
foreach inst $new_cells {
  if {$inst ni $comparator && $inst ni $final_gates && $inst ni $decode} {
    lappend cluster $inst
  }
}
set start_flop [lsearch -inline -glob [lmap inst $cluster {$inst getName}] {u_timing.u_step_clamps.count\\\[0\\\]*}]
set order {}
set queue [list [$block findInst $start_flop]]
while {[llength $order] < [llength $cluster]} {
  if {![llength $queue]} {
    foreach inst $cluster {
      if {$inst ni $order} {
        lappend queue $inst
        break
      }
    }
  }
  set queue [lassign $queue inst]
  if {$inst in $order} {
    continue
  }
  lappend order $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] in $cluster && [$other getInst] ni $order} {
        lappend queue [$other getInst]
      }
    }
  }
}
set per_row [expr {int(ceil(sqrt([llength $order])))}]
set pitch_x [ord::microns_to_dbu 8]
set pitch_y [ord::microns_to_dbu 5.44]
lassign $site site_x site_y
set left [expr {$site_x - $per_row * $pitch_x / 2}]
set bottom [expr {$site_y - $per_row * $pitch_y / 2}]
set slot 0
foreach inst $order {
  set row [expr {$slot / $per_row}]
  set column [expr {$slot % $per_row}]
  if {$row % 2} {
    set column [expr {$per_row - 1 - $column}]
  }
  dict set position $inst [list [expr {$left + $column * $pitch_x}] [expr {$bottom + $row * $pitch_y}]]
  incr slot
}

# long nets of the change
# a net of a new cell with a load over 200 um away gets a buf_4 at its driver, which drives the far loads
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set reach [ord::microns_to_dbu 200]
set buffers 0
set buffer_cells {}
foreach inst $new_cells {
  if {[regexp {_(4|8|16)$} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [dict get $position $inst] x y
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set cell [$load getInst]
      if {[dict exists $position $cell]} {
        lassign [dict get $position $cell] load_x load_y
      } else {
        lassign [location $cell] load_x load_y
      }
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "eco_step_clamps.buffer_$buffers"]
    set far_net [odb::dbNet_create $block "eco_step_clamps.buffered_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach load $far {
      $load disconnect
      $load connect $far_net
    }
    dict set net_of "buffered_$buffers" $far_net
    dict set position $buffer [list $x $y]
    lappend buffer_cells $buffer
    incr buffers
  }
}
set new_cells [concat $new_cells $buffer_cells]
puts "eco: $buffers buffers on long nets of the change"

foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# taps
# a new input reads the copy of its register's output, through buffers and pairs of inverters, that lies nearest its
# aim
set tap_nets [dict create]
foreach name [dict keys $joins] {
  if {[string match "rdata_next*" $name]} {
    continue
  }
  set net [dict get $joins $name]
  dict set tap_nets $net [copies $net]
}
# within 300 um the copy with the strongest driver is taken, since a few fF on a weak register output cost the
# latest path 0.17 ns (run g11)
set tap_near [ord::microns_to_dbu 300]
set taps 0
foreach inst $new_cells {
  set point [dict get $position $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $tap_nets $net] || [$iterm isOutputSignal]} {
      continue
    }
    set best $net
    set best_distance -1
    set best_drive 0
    foreach copy [dict get $tap_nets $net] {
      set drive 0
      if {[driver_cell $copy] ne "NULL"} {
        regexp {_(\d+)$} [[[driver_cell $copy] getMaster] getName] -> drive
      }
      foreach other [$copy getITerms] {
        set cell [$other getInst]
        if {$cell in $new_cells} {
          continue
        }
        set distance [distance $point $cell]
        set near [expr {$distance <= $tap_near}]
        set best_near [expr {$best_distance >= 0 && $best_distance <= $tap_near}]
        if {$best_distance < 0 || ($near && !$best_near) || ($near && $drive > $best_drive) ||
            (!$best_near && !$near && $distance < $best_distance) ||
            ($near && $drive == $best_drive && $distance < $best_distance)} {
          set best $copy
          set best_distance $distance
          set best_drive $drive
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      join_pin $iterm $best
      incr taps
    }
  }
}
puts "eco: $taps inputs moved to a nearer copy of their register's output"

# room
# fill within 40 um of a new cell's aim is taken out, and put back round the new cells after routing; with 20 um the
# padded cells were legalized up to 296 um from their aims (run g6)
set bucket [ord::microns_to_dbu 20]
set aims [dict create]
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  dict set aims [expr {$x / $bucket}],[expr {$y / $bucket}] 1
}
set removed [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [location $inst] x y
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  set near 0
  foreach dx {-2 -1 0 1 2} {
    foreach dy {-2 -1 0 1 2} {
      if {[dict exists $aims [expr {$column + $dx}],[expr {$row + $dy}]]} {
        set near 1
      }
    }
  }
  if {$near} {
    dict set removed $inst 1
  }
}
set kept_cells {}
foreach {inst status point orient} $start_cells {
  if {![dict exists $removed $inst]} {
    lappend kept_cells $inst $status $point $orient
  }
}
set start_cells $kept_cells
foreach inst [dict keys $removed] {
  odb::dbInst_destroy $inst
}
puts "eco: [dict size $removed] fill cells taken out round the new cells"

# legal places, with every start cell locked
foreach {inst status point orient} $start_cells {
  if {$status ne "FIRM" && $status ne "FIXED" && $status ne "COVER"} {
    $inst setPlacementStatus LOCKED
  }
}
# a site of room on each side of a new cell, since packed new cells left the router over a hundred
# violations in the gaps of the routed layout (runs g3, g4)
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 0 -right 0
foreach {inst status point orient} $start_cells {
  $inst setPlacementStatus $status
}
set moved 0
foreach {inst status point orient} $start_cells {
  if {[$inst getLocation] ne $point || [$inst getOrient] ne $orient} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}
set spread 0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  lassign [location $inst] placed_x placed_y
  set spread [expr {max($spread, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "eco: new cells placed, at most [format %.1f [ord::dbu_to_microns $spread]] um from their aim; no start cell moved"

# tree joins
# clock pins hang on the nearest clk leaf whose way from the port passes no clock gate, reset pins on the nearest
# net of the core reset tree, scan enables on the nearest net of the scan_en tree; eight new pins a net at most
proc buffer_like {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}
# nets below a root through buffers, whose loads include the given pin of a flop
proc tree_nets {root pin} {
  set found {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set loads_pin 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_like $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        set loads_pin 1
      }
    }
    if {$loads_pin} {
      lappend found $net
    }
  }
  return $found
}
# the first net above a tree net that a buffer does not drive
proc tree_root {net} {
  while {1} {
    set inst [driver_cell $net]
    if {$inst eq "NULL" || ![buffer_like $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
# leaves of clk: nets of clock pins whose way up to the clk port passes inverters and buffers alone
proc ungated_clk_leaf {net} {
  set start $net
  while {1} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk" && $net ne $start}]
    }
    set inst [driver_cell $net]
    if {$inst eq "NULL" || ![regexp {__(clkinv|clkbuf|inv|buf)_\d+$} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaf_nets {}
set seen_leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {__sdf[rx]tp_\d+$} [[$inst getMaster] getName]] || $inst in $new_cells} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $seen_leaves $net]} {
    continue
  }
  dict set seen_leaves $net 1
  if {[ungated_clk_leaf $net]} {
    lappend leaf_nets $net
  }
}
set reset_nets [tree_nets [tree_root [[[register u_timing.add_valid] findITerm RESET_B] getNet]] RESET_B]
set scan_enable_nets [tree_nets [$block findNet scan_en] SCE]
puts "eco: [llength $leaf_nets] ungated clk leaves, [llength $reset_nets] core reset nets, [llength $scan_enable_nets] scan enable nets"

set added [dict create]
set tree_nets_touched {}
# a leaf drives 24 registers at most, as the tree was built
set leaf_sinks [dict create]
foreach net $leaf_nets {
  dict set leaf_sinks $net [expr {[llength [$net getITerms]] - 1}]
}
proc room {net} {
  if {![dict exists $::leaf_sinks $net]} {
    return 8
  }
  return [expr {min(8, 24 - [dict get $::leaf_sinks $net])}]
}
proc nearest_tree_net {nets inst} {
  set best NULL
  set best_distance 0
  set point [location $inst]
  foreach net $nets {
    set taken [expr {[dict exists $::added $net] ? [dict get $::added $net] : 0}]
    if {$taken >= [room $net]} {
      continue
    }
    set driver [driver_cell $net]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      set distance [distance $point $driver]
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no tree net left for [$inst getName]"
  }
  dict incr ::added $best
  return $best
}
foreach {iterm kind} $tree_pins {
  set inst [$iterm getInst]
  if {$kind eq "clk"} {
    set net [nearest_tree_net $leaf_nets $inst]
  } else {
    set net [nearest_tree_net $reset_nets $inst]
  }
  join_pin $iterm $net
  lappend tree_nets_touched $net
}
foreach inst $new_flops {
  set net [nearest_tree_net $scan_enable_nets $inst]
  join_pin [$inst findITerm SCE] $net
  lappend tree_nets_touched $net
}
foreach net [lsort -unique $tree_nets_touched] {
  puts "eco: [$net getName] takes [dict get $added $net] new pins"
}

# scan
# new flops join the nearest link between two clk scan flops of a chain, in nearest-neighbour order from the link's
# first flop; synchronizer stages are never split from their chain
proc scan_link_usable {inst} {
  set name [$inst getName]
  return [expr {![regexp {sync|stage|ready_chain|toggle} $name] && [regexp {__sdf[rx]tp_\d+$} [[$inst getMaster] getName]]}]
}
set links {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || ![scan_link_usable $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [lsearch -exact $leaf_nets $clock_net] < 0} {
    continue
  }
  set scan_pin [$inst findITerm SCD]
  set net [$scan_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set previous [driver_cell $net]
  if {$previous eq "NULL" || $previous in $new_cells || ![scan_link_usable $previous] || [$previous findITerm Q] eq "NULL"} {
    continue
  }
  if {[[$previous findITerm Q] getNet] ne $net || [lsearch -exact $leaf_nets [[$previous findITerm CLK] getNet]] < 0} {
    continue
  }
  lappend links [list $previous $inst]
}
# the chain of each flop before the change; the new flops go to the nearest links of the clk chains
proc scan_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|dlybuf\w*|bufbuf|inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        foreach output {X Y} {
          if {[$inst findITerm $output] ne "NULL"} {
            lappend queue [[$inst findITerm $output] getNet]
          }
        }
      }
    }
  }
  return {}
}
proc chain_flops {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set step [scan_successor [$port getNet]]
  set flops {}
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    lappend flops $flop
    if {[llength $flops] > 20000} {
      error "eco: scan chain $chain does not end"
    }
    set step [scan_successor [[$flop findITerm Q] getNet]]
  }
  if {[lindex $step 1] ne "scan_out\[$chain\]"} {
    error "eco: scan chain $chain ends at '[lindex $step 1]' after [llength $flops] flops, the last [[lindex $flops end] getName]"
  }
  return $flops
}
set chain_of [dict create]
set clk_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [chain_flops $chain]
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
  if {[lsearch -exact $leaf_nets [[[lindex $flops 0] findITerm CLK] getNet]] >= 0 || $chain != $::env(SCAN_REG_CLOCK_CHAIN)} {
    lappend clk_chains $chain
  }
}
# half the new flops a chain at most, so that two chains share them and the clk chains stay within the floorplan
# check's balance; shared over all seven, far links loaded functional nets with up to 2.4 ns of slew (run g12)
set share [expr {int(ceil([llength $new_flops] / 2.0))}]
set pairs {}
foreach flop $new_flops {
  set point [location $flop]
  foreach link $links {
    lassign $link first second
    if {![dict exists $chain_of $first] || [dict get $chain_of $first] ni $clk_chains} {
      continue
    }
    lappend pairs [list [expr {[distance $point $first] + [distance $point $second]}] $flop $link]
  }
}
set groups [dict create]
set placed_flops [dict create]
set chain_count [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop link
  set chain [dict get $chain_of [lindex $link 0]]
  if {[dict exists $placed_flops $flop] || ([dict exists $chain_count $chain] && [dict get $chain_count $chain] >= $share)} {
    continue
  }
  dict set placed_flops $flop 1
  dict incr chain_count $chain
  dict lappend groups $link $flop
}
set scan_nets {}
foreach link [dict keys $groups] {
  lassign $link first second
  set left [dict get $groups $link]
  set order {}
  set current $first
  while {[llength $left]} {
    set point [location $current]
    set best [lindex $left 0]
    foreach flop $left {
      if {[distance $point $flop] < [distance $point $best]} {
        set best $flop
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current $best
  }
  set net [[$first findITerm Q] getNet]
  lappend scan_nets $net
  foreach flop $order {
    join_pin [$flop findITerm SCD] $net
    set net [[$flop findITerm Q] getNet]
  }
  set last_pin [$second findITerm SCD]
  $last_pin disconnect
  join_pin $last_pin $net
  puts "eco: [llength $order] flops stitched between [$first getName] and [$second getName]"
}

# chains after the change, as the scan flush reads them
set record [open $::env(ECO_SCAN_RECORD) w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [chain_flops $chain]
  puts $record "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] .. [[lindex $flops end] getName]"
}
close $record
puts [read [open $::env(ECO_SCAN_RECORD)]]

# routing of the touched nets
# kept nets (the reset tree) are released for the router and kept again after it
set touched [concat $moved_pins]
set touched_nets [concat [dict values $net_of] [lsort -unique $tree_nets_touched] $scan_nets]
foreach pin $moved_pins {
  lappend touched_nets [$pin getNet]
}
foreach bit [dict keys $joins] {
  lappend touched_nets [dict get $joins $bit]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
foreach link [dict keys $groups] {
  lappend touched_nets [[[lindex $link 1] findITerm SCD] getNet]
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets to route again, [llength $kept] of them kept nets"
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
foreach net [lsort -unique $kept] {
  $net setDoNotTouch 1
}

# new paths
# setup at the slow corner and hold at the fast one, on the extracted wires, at every pin the change drove or moved
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
foreach pin $moved_pins {
  lappend endpoints [get_pins "[[$pin getInst] getName]/D"]
}
foreach link [dict keys $groups] {
  lappend endpoints [get_pins "[[lindex $link 1] getName]/SCD"]
}
proc report_new_paths {report} {
  report_checks -path_delay max -scenes slow -to [concat {*}$::endpoints] -group_path_count 40 -endpoint_path_count 1 \
    -digits 3 -fields {slew cap fanout} > $report
  report_checks -path_delay min -scenes fast -to [concat {*}$::endpoints] -group_path_count 40 -endpoint_path_count 1 \
    -digits 3 -fields {slew cap fanout} >> $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_new_paths $::env(REPORT_DIR)/eco_paths_routed.txt

# repair of the change's own paths, with every start cell held
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
  report_new_paths $::env(REPORT_DIR)/eco_paths_repaired.txt
}

# cells that the repair added take the change's prefix
set renamed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names $inst] && $inst ni $new_cells && ![string match eco_step_clamps.* [$inst getName]]} {
    $inst rename "eco_step_clamps.[$inst getName]"
    incr renamed
  }
}
puts "eco: $renamed cells added by the repair"


# clock trunks that the router took off their layers are routed again alone; held to their layers, the router still
# routed a trunk net again as a neighbour with 1.2 um of met2 (runs r32, g16)
proc trunk_flags {def} {
  write_def $def
  catch {exec python3 signoff/checks/clock_trunks.py --def $def --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) \
    --report $def.txt} output
  if {![regexp -line {^clock trunks: (PASS|FAIL)} $output]} {
    error "eco: the trunk check did not run: $output"
  }
  set nets {}
  foreach {-> name} [regexp -all -inline -line {^FLAG (\S+):} $output] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}
set trunk_def $::env(REPORT_DIR)/eco_trunks.def
set nets [trunk_flags $trunk_def]
if {[llength $nets]} {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach net [lsort -unique $kept] {
    $net setDoNotTouch 1
  }
  set left [trunk_flags $trunk_def]
  if {[llength $left]} {
    error "eco: clock trunks off their layers are left on [join $left {, }]"
  }
}
puts "clock trunks: [llength $nets] nets routed again"
file delete $trunk_def $trunk_def.txt

# li1 vias inside a pin's met1 shape, mended as in the release's route stage
proc pin_via_nets {def} {
  write_def $def
  return [exec python3 scripts/pin_vias.py --def $def --lef $::env(SC_LEF) 2> $def.log]
}
set pin_via_def $::env(REPORT_DIR)/eco_pin_vias.def
set nets [pin_via_nets $pin_via_def]
if {[llength $nets]} {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
    if {$keep} {
      lappend kept $net
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach net $kept {
    $net setDoNotTouch 1
  }
  set left [pin_via_nets $pin_via_def]
  if {[llength $left]} {
    error "li1 vias inside met1 pins are left on [join $left {, }]"
  }
}
puts "pin vias: [llength $nets] nets routed again"
file delete $pin_via_def

# fill
filler_placement -prefix eco_step_clamps_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router's own count after fill, which must be zero
detailed_route -check_only -output_drc $::env(REPORT_DIR)/eco_route_check.rpt
set violations [regexp -all {violation type} [read [open $::env(REPORT_DIR)/eco_route_check.rpt]]]
puts "router violations after fill: $violations"
if {$violations} {
  error "$violations router violations are left; see $::env(REPORT_DIR)/eco_route_check.rpt"
}

# start cells in place
set moved {}
foreach {inst status point orient} $start_cells {
  if {[catch {list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst getMaster]} now] ||
      $now ne [list $point $orient $status [dict get $start_masters $inst]]} {
    lappend moved [dict get $start_names $inst]
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved, resized or removed, such as [lrange $moved 0 4]"
}
puts "eco: no start cell moved"

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# timing on the extracted wires, after the DEF is written, as in the release's route stage
set spef [file rootname $::env(OUTPUT_DEF)].spef
file delete $spef
set extraction [list "read_lef $::env(TECH_LEF)" "read_lef $::env(SC_LEF)"]
foreach lef $::env(MACRO_LEFS) {
  lappend extraction "read_lef $lef"
}
lappend extraction "read_def $::env(OUTPUT_DEF)"
foreach {layer ohms} $cut_resistances {
  lappend extraction "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
lappend extraction "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)" "write_spef $spef"
puts [exec openroad -no_splash -threads $::env(THREADS) << [join $extraction \n] 2>@1]
read_spef $spef
read_sdc $::env(SDC_FILE)
set stage eco
source flow/report_stage.tcl
