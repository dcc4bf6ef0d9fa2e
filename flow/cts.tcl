source flow/read_corners.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# clock gate copies
# the registers behind one gate are spread over up to 2.9 mm, which put six to eight levels of tree below
# each gate and the whole tree near 4 ns; a copy of the gate for each cluster of its registers lets the
# gates sit low in one balanced tree
proc split_cluster {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [ord::microns_to_dbu $::env(CTS_GATE_CLUSTER_SPAN)]
  if {[llength $sinks] <= $::env(CTS_GATE_CLUSTER_SINKS) && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]]
}

# a copy's test enable joins a leaf net of the scan enable tree, which is then given back to the repairs,
# since the copies of one gate took a kept leaf net to 6.5 ns of slew (run e2)
proc connect_input {iterm net} {
  $net setDoNotTouch 0
  $iterm connect $net
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CTS_CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_cluster $sinks]]

  # the gate itself moves to the middle of the registers it keeps, since it drives their leaf buffers
  set x 0
  set y 0
  foreach sink [lindex $clusters 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $gate setLocation [expr {$x / [llength [lindex $clusters 0]]}] [expr {$y / [llength [lindex $clusters 0]]}]
  $gate setPlacementStatus PLACED
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      connect_input [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers in [llength $clusters] clusters"
}
puts "clock gates: $copies copies added"
global_connect

# sram clock pins
# they come off the net while the tree is built and go onto the register tree afterwards, so that the
# macros are balanced with the registers and not on a tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}

# legal places for the copies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# clk tree, down to the leaves
set twins 0
source flow/clock_trunk.tcl

# reg_clk's tree, by the tree builder, on the plain estimates
estimate_parasitics -placement
clock_tree_synthesis -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none \
  -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) -clk_nets [[[$block findBTerm reg_clk] getNet] getName]
report_cts -out_file $::env(REPORT_DIR)/cts.txt

# srams onto the register tree
# each clock pin gets a buffer of its own at the pin, fed from the net of the nearest leaf buffer on the
# ungated path, so that the macro is clocked with the registers; a buffer beside the leaf drove up to 470 um
# to its pin and made the macros the latest sinks (run r3)
source flow/clock_nets.tcl
set leaves {}
foreach clock_net [lsort -unique [lmap pin $sram_pins {lindex $pin 1}]] {
  foreach net [clock_nets [$block findNet $clock_net] 0] {
    if {[drives_sinks $net]} {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend leaves [list $driver $x $y]
    }
  }
}
set index 0
foreach pin $sram_pins {
  set iterm [lindex $pin 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  lassign $best driver distance
  # an inverting leaf's input carries the clock inverted, so the macro's driver is then an inverter too
  set name sram_clock_buffer_[incr index]
  set sram_master [expr {[is_inverting $driver] ? $::env(CTS_SRAM_INVERTER) : $::env(CTS_SRAM_BUFFER)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_master] $name]
  [$buffer findITerm A] connect [[$driver getFirstInput] getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$driver getName],\
    [format %.0f [ord::dbu_to_microns $distance]] um away"
}
global_connect
detailed_placement

# constraints against the built tree
# the port delays refer to the register nearest the mean clock arrival, so the wires are estimated first
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# leaf slew
# legalising moves some leaves and registers apart, so a leaf over its aim gets the next size of its own
# family, and one at the largest size gets a twin that takes the far half of its registers, since sign-off
# reads clock-pin slew at 150 ps at tt; a clock gate over the aim at its output is sized up too (gate copies
# of the smallest size drove their buffers at 0.53 ns, run r5), and one at the largest size gets a twin as
# well, since two copies of sdlclkp_4 drove five leaf buffers each at 0.419 ns routed (run r15); the gates
# drive their registers and are held to CTS_GATE_SLEW; a trunk net
# over CTS_TRUNK_SLEW gets a twin of its driver, which took insertion at ss from 3.52 to 3.19 ns on
# placement estimates (run t53); this comes before the tree is evened out, since a slow leaf makes its
# branch late
proc larger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
    return ""
  }
  set sizes [lsort -integer [lmap cell [get_lib_cells -quiet */${family}*] {
    expr {[regexp "^${family}(\\d+)\$" [get_name $cell] -> found] ? $found : 0}
  }]]
  foreach next $sizes {
    if {$next > $size} {
      return $family$next
    }
  }
  return ""
}

proc split_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name "[$driver getName]_twin[incr ::twins]"
  set twin [odb::dbInst_create $::block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      connect_input [$twin findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $::block ${name}_clk]
  $twin_net setSigType CLOCK
  [$twin getFirstOutput] connect $twin_net
  set x 0
  set y 0
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set x [expr {$x / [llength $moved]}]
  set y [expr {$y / [llength $moved]}]
  # a twin in the trunk stands at the branch point of its loads, as the trunk's own cells do, since one at
  # their mean sent the latest path 300 um back toward the pin (run r18); a head's twin stands beside the
  # head, since the port's weak driver cannot drive a long net (twins at their loads loaded the port to
  # 1.16 ns of slew, run t55)
  set input [$driver findITerm A]
  if {$input ne "NULL" && [llength [[$input getNet] getBTerms]]} {
    lassign [$driver getLocation] x y
  } elseif {[regexp {^clk_(trunk|tap)_} [$driver getName]]} {
    lassign [branch_point [lmap load $moved {
      lassign $load iterm load_x load_y
      list $iterm $load_x $load_y 1 [point_square $load_x $load_y]
    }]] x y
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set split 0
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    foreach net [clock_nets [[$block findBTerm $source] getNet] 1] {
      if {[$net getFirstOutput] eq "NULL" || [regexp {^clk_pad_} [[[$net getFirstOutput] getInst] getName]]} {
        continue
      }
      set aim [expr {[driven_by_gate $net] ? $::env(CTS_GATE_SLEW) :
        [drives_sinks $net] ? $::env(CTS_LEAF_SLEW) : $::env(CTS_TRUNK_SLEW)}]
      set worst 0.0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
          incr loads
        }
      }
      if {$worst <= $aim} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set larger [larger_cell [[$driver getMaster] getName]]
      if {$larger ne ""} {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$larger] 0]
        incr resized
      } elseif {$loads > 1 && ([$driver findITerm A] ne "NULL" || [driven_by_gate $net])} {
        split_loads $net $driver
        incr split
      }
    }
  }
  puts "leaf slew round $round: $resized leaf drivers made larger, $split split"
  if {!$resized && !$split} {
    break
  }
  global_connect
  detailed_placement
}
detailed_placement
check_placement -verbose
global_connect

# taps and gates close to the pin evened out with the far ones
source flow/clock_balance.tcl
even_out_tree 6

# pin buffer
# the port's buf_2 drove the heads, their twins and the delay cells ahead of early heads, over 0.05 pF, at
# 0.46 ns of slew at ss (run e1); one small buffer at the pin takes the port's net alone and drives them, which
# delays every branch alike
set port_net [[$block findBTerm clk] getNet]
set pin_net [odb::dbNet_create $block clk_trunk_pin_clk]
$pin_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $pin_net
  }
}
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PIN_BUFFER)] clk_trunk_pin]
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm X] connect $pin_net
$pin_buffer setLocation {*}$trunk_pin_point
$pin_buffer setPlacementStatus PLACED
global_connect

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# trunk rule
# every tree net above the leaves gets double width and spacing, and the clock layer range keeps it on met3 and met4
create_ndr -name $::env(CLOCK_TRUNK_RULE) -width *2 -spacing *2
set trunks 0
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  foreach net [clock_nets [[$block findBTerm $source] getNet] 1] {
    if {![drives_sinks $net]} {
      assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$net getName]
      incr trunks
    }
  }
}
puts "clock trunks: $trunks nets on $::env(CLOCK_TRUNK_RULE)"

write_db $::env(OUTPUT_ODB)

set stage cts
source flow/report_stage.tcl
