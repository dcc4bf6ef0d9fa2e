# the router's own repairs on the extracted layout, sourced by flow/detail_route.tcl

# clock tree
# the tree is left as built: evening it out after routing put delay buffers (bufbuf_8, bufbuf_16) into the
# trunk and took clk insertion at ss from 4.13 ns on placement estimates to 5.38 ns routed (run r4)

# setup, hold and limits
# sign-off's timer read the sample-input paths 0.10 ns later than this repair's extraction did (run r6),
# so setup aims that much further; -all_gains lets a narrow miss be closed by shortening nets that go
# round and by moving the clocks of late registers
repair_routed_timing -setup_margin [expr {$::env(ROUTED_SETUP_MARGIN) + 0.10}] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"

# useful skew at late port paths
# sign-off refers the ports' delays to the clock's mean sink arrival, and a register that captures a port
# path on a leaf that comes early loses the difference (0.78 ns at u_sample_input.sample_in_ready, run r6),
# which the repair cannot win back on a path that crosses the die. Such a register whose setup slack is
# under the aim is moved to a later ungated leaf nearby, if its own launch and its hold leave room for it,
# and the two nets are routed again. Only leaves driven by a cell of size 8 or more take it, since a size 1
# leaf 139 um away gave the moved register 0.39 ns of clock slew at ss (run c9), and none that clocks an
# SRAM, whose buffer is there for the macro alone.
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
source flow/clock_nets.tcl
set skew_aim [expr {$::env(ROUTED_SETUP_MARGIN) + 0.10}]
set skew_reach [ord::microns_to_dbu 300]
set skew_block [ord::get_db_block]
set skew_ungated {}
set skew_leaves {}
foreach net [clock_nets [[$skew_block findBTerm clk] getNet] 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![drives_sinks $net]} {
    continue
  }
  lappend skew_ungated $net
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {$macro || ![regexp {_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
  lassign [$driver getAvgXY] found x y
  lappend skew_leaves [list $net $arrival $x $y [llength [$net getITerms]]]
}
set skew_moves {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $skew_aim] {
  set end_name [get_full_name [get_property $path endpoint]]
  set inst [$skew_block findInst [file dirname $end_name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set current [$clock_iterm getNet]
  if {$current ni $skew_ungated} {
    continue
  }
  set clock_pin [sta::find_pin [$clock_iterm getName]]
  set arrival [get_property $clock_pin arrival_max_rise]
  set need [expr {$skew_aim - [get_property $path slack]}]
  set room [expr {min([get_property $clock_pin slack_max], [get_property [sta::find_pin $end_name] slack_min]) - 0.15}]
  lassign [$clock_iterm getAvgXY] found x y
  set best ""
  foreach leaf $skew_leaves {
    lassign $leaf net leaf_arrival leaf_x leaf_y loads
    set later [expr {$leaf_arrival - $arrival}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$later < $need || $later > $room || $distance > $skew_reach || $loads > 40} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $later]
    }
  }
  if {$best eq ""} {
    puts "useful skew: [$inst getName] needs [format %.3f $need] ns later and has [format %.3f $room] ns: no leaf"
    continue
  }
  lassign $best net distance later
  puts "useful skew: [$inst getName] from [$current getName] to [$net getName],\
    [format %.3f $later] ns later, [format %.0f [ord::dbu_to_microns $distance]] um away"
  lappend skew_moves [list $clock_iterm $current $net]
}
if {[llength $skew_moves]} {
  global_route -start_incremental
  set touched {}
  set left {}
  foreach move $skew_moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
    lappend touched $to
    lappend left $from
  }
  # a leaf left without loads goes, with its buffer, and the net above it is routed again
  foreach from [lsort -unique $left] {
    set loads 0
    foreach other [$from getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [[$from getFirstOutput] getInst]
      set upper [[$driver findITerm A] getNet]
      puts "useful skew: [$driver getName] and [$from getName] removed, since they drove nothing"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $from
      lappend touched $upper
    } else {
      lappend touched $from
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_skew_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
}
puts "useful skew: [llength $skew_moves] registers moved to later leaves"
