# the router's own repairs on the extracted layout, sourced by flow/detail_route.tcl

# clock tree
# the tree is left as built: evening it out after routing put delay buffers (bufbuf_8, bufbuf_16) into the
# trunk and took clk insertion at ss from 4.13 ns on placement estimates to 5.38 ns routed (run r4)

# setup, hold and limits
# with the reference pins chosen on routed wires and the kit's cut resistances, this repair's extraction
# still read the worst port paths up to 0.08 ns earlier than sign-off's (run sf7), so setup aims that much
# further; -all_gains lets a narrow miss be closed by shortening nets that go round and by moving the
# clocks of late registers
# the clock delay cells that closed the sample-input paths on the old floorplan are gone: with the input
# register held at its pins those paths have 0.34 ns to spare (run a7)
# clock tree evened out again on the routed wires
# the tree is evened out on placement estimates, and routing spread the latest registers of its branches
# from 0.39 to 0.70 ns at ss (run r13); delay cells go in where whole branches are early on the extracted
# wires, and only their nets are routed again, with the trunk rule and layers; a second round at 1.2 times
# a cell's delay takes up the gaps that the first, at 1.5 times, leaves, since one round left 0.59 ns of skew
# and port paths into early registers 0.04 ns short at ss (run r18)
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
source flow/clock_balance.tcl
set routed_total 0
foreach factor {1.5 1.2} {
  set ::balance_factor $factor
  set routed_pads [even_out_tree 1 0]
  if {[llength $routed_pads]} {
    global_connect
    global_route -start_incremental
    source $::env(TRUNK_ROUTING_TCL)
    foreach inst [$balance_block getInsts] {
      if {$inst ni $routed_pads && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$balance_block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    set touched {}
    foreach pad $routed_pads {
      lappend touched [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]
    }
    foreach net [lsort -unique $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach pad $routed_pads {
      set net [[$pad findITerm X] getNet]
      assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$net getName]
      set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) [get_nets [$net getName]]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(REPORT_DIR)/route_balance_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
  }
  puts "clock balance on the routed wires at [format %.1f $factor] times a cell's delay: [llength $routed_pads] delay cells added"
  incr routed_total [llength $routed_pads]
}
puts "clock balance on the routed wires: $routed_total delay cells added"

repair_routed_timing -setup_margin [expr {$::env(ROUTED_SETUP_MARGIN) + 0.08}] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"
