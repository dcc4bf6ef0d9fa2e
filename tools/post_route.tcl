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
repair_routed_timing -setup_margin [expr {$::env(ROUTED_SETUP_MARGIN) + 0.08}] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -all_gains -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"
