# the router's own repairs on the extracted layout, sourced by flow/detail_route.tcl

# clock tree
# the tree is left as built: evening it out after routing put delay buffers (bufbuf_8, bufbuf_16) into the
# trunk and took clk insertion at ss from 4.13 ns on placement estimates to 5.38 ns routed (run r4)

# setup, hold and limits
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
