# clk tree evened out: delay cells go in at the highest point of the trunk below which every register is early,
# until each branch's latest register is close to the latest in the tree; sourced by flow/cts.tcl once the
# tree is built, and by the post-route step
source flow/clock_nets.tcl
set balance_block [ord::get_db_block]
# delay cells with their delay at ss before a large buffer or a gate, longest first
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.80 sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.41 sky130_fd_sc_hd__clkbuf_1 0.23 sky130_fd_sc_hd__clkbuf_2 0.17}

# the latest arrival at a register or macro clock pin behind an input
proc branch_latency {iterm} {
  set latest 0.0
  foreach net [clock_nets [[[$iterm getInst] getFirstOutput] getNet] 1] {
    if {![drives_sinks $net]} {
      continue
    }
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && ([$master isBlock] || [$master isSequential]) &&
          ![string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]} {
        set latest [expr {max($latest, [get_property [sta::find_pin [$sink getName]] arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# a delay cell ahead of an input
proc pad {iterm cell} {
  set pad [odb::dbInst_create $::balance_block [[ord::get_db] findMaster $cell] clk_pad_[incr ::pads]]
  set net [odb::dbNet_create $::balance_block clk_pad_${::pads}_clk]
  $net setSigType CLOCK
  [$pad findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$pad findITerm X] connect $net
  lassign [[$iterm getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# down the trunk from a net: a load whose whole branch is early by more than twice a delay cell gets the
# longest such cell, and the rest of the gap is left to the next round, since a cell's delay grows with the
# slew at its input (a clkbuf_1 put 0.53 ns ahead of a trunk buffer whose input slew was 0.61 ns, run fA);
# a trunk buffer that is only partly early is looked into
proc even_out {net target} {
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] &&
        ![string match $::env(CTS_CLOCK_GATE_CELL) $master])} {
      continue
    }
    set gap [expr {$target - [branch_latency $iterm] - 0.05}]
    set cell ""
    foreach {name delay} $::balance_cells {
      if {$gap >= $::balance_factor * $delay} {
        set cell $name
        break
      }
    }
    if {$cell ne ""} {
      pad $iterm $cell
      incr added
    } elseif {[regexp {^clk_(trunk|pad)_} [$inst getName]]} {
      incr added [even_out [[$inst findITerm X] getNet] $target]
    }
  }
  return $added
}

# rounds of evening out toward the latest register of the tree as it stands; each delay cell loads the trunk
# a little, which made the latest register 0.1 ns later in each round when the aim followed it (run t21);
# the parasitics are estimated from placement in the tree stage, and the caller extracts them after routing
proc even_out_tree {rounds {estimate 1}} {
  set root [$::balance_block findInst clk_trunk_root]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set target [branch_latency [$root findITerm A]]
  set added_cells {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set first [expr {$::pads + 1}]
    set added [even_out [[$root findITerm X] getNet] $target]
    puts "clock balance round $round: aim [format %.3f $target] ns, latest register at\
      [format %.3f [branch_latency [$root findITerm A]]] ns, $added delay cells added"
    for {set index $first} {$index <= $::pads} {incr index} {
      lappend added_cells [$::balance_block findInst clk_pad_$index]
    }
    if {!$added || !$estimate} {
      break
    }
    global_connect
    detailed_placement
  }
  return $added_cells
}

# a branch gets a cell when it is this many times the cell's delay early
set balance_factor 2.0

# the pads of a routed tree carry on from the highest number there
set pads 0
foreach inst [$balance_block getInsts] {
  if {[regexp {^clk_pad_(\d+)$} [$inst getName] -> number]} {
    set pads [expr {max($pads, $number)}]
  }
}
