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
# which the repair cannot win back on a path that crosses the die. Where such a register's setup slack is
# under the aim and it is the only load of its leaf, the leaf buffer becomes a clock delay buffer, if the
# register's launch and hold slack leave room for it; only that cell moves, and its two nets are routed
# again. Moving the register to a later leaf instead gave it 154 ps of clock slew at tt, over the 150 ps
# of clock pins (run r8), and no later leaf had a load within 30 um of it (run r9).
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
source flow/clock_nets.tcl
set skew_aim [expr {$::env(ROUTED_SETUP_MARGIN) + 0.10}]
set skew_cell sky130_fd_sc_hd__clkdlybuf4s15_1
set skew_extra 0.18
set skew_block [ord::get_db_block]
set skew_ungated [clock_nets [[$skew_block findBTerm clk] getNet] 0]
set skew_swapped {}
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
  set driver [[$leaf getFirstOutput] getInst]
  set clock_pin [sta::find_pin [$clock_iterm getName]]
  set need [expr {$skew_aim - [get_property $path slack]}]
  set room [expr {min([get_property $clock_pin slack_max], [get_property [sta::find_pin $end_name] slack_min]) - 0.15}]
  if {$leaf ni $skew_ungated || $loads != 1 || [$driver findITerm A] eq "NULL" || $need > $skew_extra ||
      $room < $skew_extra} {
    puts "useful skew: [$inst getName] needs [format %.3f $need] ns later, has [format %.3f $room] ns and\
      shares its leaf with [expr {$loads - 1}] others: left as it is"
    continue
  }
  puts "useful skew: [$driver getName] ([[$driver getMaster] getName]) becomes $skew_cell for [$inst getName],\
    which needs [format %.3f $need] ns later"
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$skew_cell] 0]
  lappend skew_swapped $driver
}
if {[llength $skew_swapped]} {
  global_route -start_incremental
  foreach inst [$skew_block getInsts] {
    if {$inst ni $skew_swapped && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$skew_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $skew_swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_skew_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
}
puts "useful skew: [llength $skew_swapped] leaf buffers made delay buffers"
