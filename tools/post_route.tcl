# the router's own repairs on the extracted layout, sourced by flow/detail_route.tcl

# clock tree
# the tree is left as built: evening it out after routing put delay buffers (bufbuf_8, bufbuf_16) into the
# trunk and took clk insertion at ss from 4.13 ns on placement estimates to 5.38 ns routed (run r4)

# setup, hold and limits
# with the reference pins chosen on routed wires and the kit's cut resistances, this repair's extraction
# still read the worst port paths up to 0.08 ns earlier than sign-off's (run sf7), so setup aims that much
# further; -all_gains lets a narrow miss be closed by shortening nets that go round and by moving the
# clocks of late registers
repair_routed_timing -setup_margin [expr {$::env(ROUTED_SETUP_MARGIN) + 0.08}] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"

# useful skew at late port paths
# sign-off refers the ports' delays to the clock's mean sink arrival, and a register that captures a port
# path on a leaf that comes early loses the difference (0.78 ns at u_sample_input.sample_in_ready, run r6),
# which the repair cannot win back on a path that crosses the die; sign-off also read these paths up to
# 0.08 ns later than this extraction (run sf7). Where such a register's setup slack is under
# 0.25 ns and it is the only load of its leaf, a clock delay buffer goes ahead of the leaf buffer, if the
# register's launch and hold slack leave room for it; only that cell moves, the net between the two gets the
# trunk rule, and the touched nets are routed again. Moving the register to a later leaf instead gave it
# 154 ps of clock slew at tt, over the 150 ps of clock pins (run r8), and no later leaf had a load within
# 30 um of it (run r9); the delay cell in place of a leaf buffer (run r10) cannot drive a leaf with a long
# wire, as that of u_lane_1.a_write_enable. The longer delay cell goes where the room allows it, else a
# size 1 clock buffer.
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
source flow/clock_nets.tcl
set skew_aim 0.25
# delay cells, longest first, with the room each needs: about 0.41 and 0.23 ns at ss before a leaf buffer
set skew_cells {sky130_fd_sc_hd__clkdlybuf4s15_1 0.45 sky130_fd_sc_hd__clkbuf_1 0.25}
set skew_block [ord::get_db_block]
set skew_ungated [clock_nets [[$skew_block findBTerm clk] getNet] 0]
set skew_added {}
set skew_nets {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $skew_aim] {
  set end_name [get_full_name [get_property $path endpoint]]
  set inst [$skew_block findInst [file dirname $end_name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set clock_pin [sta::find_pin [$clock_iterm getName]]
  set slack [get_property $path slack]
  set room [expr {min([get_property $clock_pin slack_max], [get_property [sta::find_pin $end_name] slack_min]) - 0.15}]
  set skew_cell ""
  foreach {cell needed} $skew_cells {
    if {$room >= $needed} {
      set skew_cell $cell
      break
    }
  }
  if {$leaf ni $skew_ungated || $loads != 1 || [$leaf_buffer findITerm A] eq "NULL" || $skew_cell eq ""} {
    puts "useful skew: [$inst getName] at [format %.3f $slack] ns, with [format %.3f $room] ns of room and\
      [expr {$loads - 1}] others on its leaf: left as it is"
    continue
  }
  set input [$leaf_buffer findITerm A]
  set upper [$input getNet]
  set name useful_skew_[expr {[llength $skew_added] + 1}]
  set delay [odb::dbInst_create $skew_block [[ord::get_db] findMaster $skew_cell] $name]
  set middle [odb::dbNet_create $skew_block ${name}_clk]
  $middle setSigType CLOCK
  [$delay findITerm A] connect $upper
  $input disconnect
  $input connect $middle
  [$delay findITerm X] connect $middle
  lassign [$leaf_buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  puts "useful skew: $name ($skew_cell) ahead of [$leaf_buffer getName] for [$inst getName] at [format %.3f $slack] ns"
  lappend skew_added $delay
  lappend skew_nets $upper $middle
}
if {[llength $skew_added]} {
  global_connect
  global_route -start_incremental
  # the trunks' layers and lengths again, since the incremental routes below reroute neighbouring trunks too
  # and left 47 um of met1 on clknet_6_7__f_clk without them (run r10)
  source $::env(TRUNK_ROUTING_TCL)
  foreach inst [$skew_block getInsts] {
    if {$inst ni $skew_added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$skew_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [lsort -unique $skew_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach delay $skew_added {
    set middle [[$delay findITerm X] getNet]
    assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$middle getName]
    set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) [get_nets [$middle getName]]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_skew_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
}
puts "useful skew: [llength $skew_added] clock delay buffers added"
