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
