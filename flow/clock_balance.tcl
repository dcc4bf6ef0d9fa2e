# clk tree evened out: delay cells go in at the highest point of the trunk below which every register is early,
# until each branch's latest register is close to the latest in the tree; sourced by flow/cts.tcl once the
# tree is built, and by the post-route step
source flow/clock_nets.tcl
set balance_block [ord::get_db_block]
# delay cells with their delay at ss ahead of an inverter of the trunk (about 0.045 pF with its wire), longest
# first, and whether they may stand ahead of one; the single-strength cells drove that load at up to 0.84 ns
# of slew (run t30), and clkbuf_2 at 0.39 ns, so those go only ahead of a gate, a leaf, a smaller inverter or
# another delay cell, where they take about 0.23 ns; with clkbuf_2 kept from the inverting leaves too, early
# registers stayed 0.3 ns early and port paths into them missed by 0.04 ns at ss (run r18)
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 1.15 1 sky130_fd_sc_hd__clkdlybuf4s25_2 0.75 1
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.60 1 sky130_fd_sc_hd__clkbuf_4 0.40 1 sky130_fd_sc_hd__clkbuf_2 0.23 0}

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
    # registers and macros are not padded one by one, and antenna diodes pass nothing on
    if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] &&
        ![string match $::env(CTS_CLOCK_GATE_CELL) $master]) || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set gap [expr {$target - [branch_latency $iterm] - 0.05}]
    set cell ""
    set refused [expr {[info exists ::balance_refused([$iterm getName])] ? $::balance_refused([$iterm getName]) : {}}]
    set heavy [expr {$master eq $::env(CTS_TREE_INVERTER)}]
    foreach {name delay strong} $::balance_cells {
      if {$gap >= $::balance_factor * $delay && $name ni $refused && ($strong || !$heavy)} {
        set cell $name
        break
      }
    }
    if {$cell ne ""} {
      pad $iterm $cell
      incr added
    } elseif {[regexp {^clk_(trunk|pad|tap)_} [$inst getName]]} {
      incr added [even_out [[$inst getFirstOutput] getNet] $target]
    }
  }
  return $added
}

# a delay cell taken out again, its loads back on the net ahead of it
proc unpad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $loads
}

# rounds of evening out toward the latest register of the tree as it stands; each delay cell loads the trunk
# a little, which made the latest register 0.1 ns later in each round when the aim followed it (run t21);
# the parasitics are estimated from placement in the tree stage, and the caller extracts them after routing
# the latest arrival at a register or macro clock pin behind the loads of a net
proc tree_latency {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getFirstOutput] ne "NULL"} {
      set latest [expr {max($latest, [branch_latency $iterm])}]
    }
  }
  return $latest
}

proc even_out_tree {rounds {estimate 1}} {
  set root [[$::balance_block findBTerm clk] getNet]
  if {$estimate} {
    estimate_parasitics -placement
  }
  # on placement estimates the aim is set CTS_BALANCE_MARGIN below the latest register: routing made the
  # branches evened out to the full aim 0.25 ns later than the latest register (run m18), and with an aim
  # 0.08 ns below, the routed tree's latest register came 0.084 ns past the latest without delay cells (run
  # k0), where with 0.20 ns it was the latest without them (run k1); on the extracted wires the aim is
  # CTS_ROUTED_BALANCE_MARGIN below the latest register, since branches evened out to the flow's latest read
  # up to 0.07 ns past the latest without delay cells in sign-off's extraction (run k7)
  set target [tree_latency $root]
  set target [expr {$target - ($estimate ? $::env(CTS_BALANCE_MARGIN) : $::env(CTS_ROUTED_BALANCE_MARGIN))}]
  set added_cells {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set first [expr {$::pads + 1}]
    set added [even_out $root $target]
    puts "clock balance round $round: aim [format %.3f $target] ns, latest register at\
      [format %.3f [tree_latency $root]] ns, $added delay cells added"
    set round_cells {}
    for {set index $first} {$index <= $::pads} {incr index} {
      lappend round_cells [$::balance_block findInst clk_pad_$index]
    }
    # a cell that made its branch later than the aim, or drives its load over 0.30 ns of slew, comes out, and
    # its load is not given that cell again: ahead of an inverter of the trunk a clkbuf_2 drove 0.36 ns of
    # slew and put its branch 0.43 ns past the aim, which became the tree's insertion (run t28)
    if {$estimate && [llength $round_cells]} {
      estimate_parasitics -placement
      set removed 0
      foreach cell $round_cells {
        if {[branch_latency [$cell findITerm A]] > $target + 0.02 ||
            [get_property [sta::find_pin [[$cell getFirstOutput] getName]] slew_max] > 0.30} {
          set master [[$cell getMaster] getName]
          foreach iterm [unpad $cell] {
            lappend ::balance_refused([$iterm getName]) $master
          }
          incr removed
        } else {
          lappend added_cells $cell
        }
      }
      puts "clock balance round $round: $removed delay cells taken out again, past the aim"
    } else {
      lappend added_cells {*}$round_cells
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
set balance_factor 1.5

# the pads of a routed tree carry on from the highest number there
set pads 0
foreach inst [$balance_block getInsts] {
  if {[regexp {^clk_pad_(\d+)$} [$inst getName] -> number]} {
    set pads [expr {max($pads, $number)}]
  }
}
