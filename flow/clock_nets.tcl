# the nets of a clock tree below a net, through buffers and inverters, and through clock gates if asked
proc clock_nets {net through_gates} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]
    if {[$master isBlock] || ([$master isSequential] && !($gate && $through_gates))} {
      continue
    }
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets {*}[clock_nets [$output getNet] $through_gates]
    }
  }
  return $nets
}

# whether a net drives a register or macro clock pin
proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] ||
        ([$master isSequential] && ![string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]))} {
      return 1
    }
  }
  return 0
}

# whether a clock gate drives a net
proc driven_by_gate {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match $::env(CTS_CLOCK_GATE_CELL) [[[$driver getInst] getMaster] getName]]}]
}
