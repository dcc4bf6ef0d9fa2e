# Trunk routing, sourced by the global and detailed route stages before they route.
# Each clock net above the leaves (those on the trunk rule) is held to the clock layers and to a length near
# its pins' span, so that the routers keep it off met1 and met2 and route it first; ways into pins may
# still leave the layers. Without it, 306 trunk nets carried 9.0 mm of met1 and met2 wiring (run r5).
set trunk_stretch 1.3
set trunk_allowance 60
set trunk_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set held 0
foreach net [[ord::get_db_block] getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne $::env(CLOCK_TRUNK_RULE)} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set_net_routing -layers $trunk_layers -max_length [format %.0f [expr {$trunk_stretch * $span + $trunk_allowance}]] \
    [get_nets [$net getName]]
  incr held
}
puts "clock trunks held to $trunk_layers: $held nets"
