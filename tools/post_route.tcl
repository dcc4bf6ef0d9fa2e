# the router's own repairs on the extracted layout, sourced by flow/detail_route.tcl

# clock tree
# routing and the repairs before it leave the tree some 0.2 ns wider than it was built, and the slew at
# a few leaves over the aim
repair_clock_tree -max_slew $::env(CTS_LEAF_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"

# setup, hold and limits
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
