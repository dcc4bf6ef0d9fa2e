source flow/read_kit.tcl
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set register_chain $::env(SCAN_REG_CLOCK_CHAIN)
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

# the clock port that a clock pin hangs from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops by domain, in the order of a serpentine over bands of rows
set units(clk) {}
set units(reg_clk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk reg_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend units($source) [list $row $key $inst]
}

# a synchronizer's first stage goes just ahead of its second, so that it feeds nothing but that stage
# and no chain ends on it
foreach domain {clk reg_clk} {
  set by_name {}
  foreach unit $units($domain) {
    dict set by_name [string map {\\ ""} [[lindex $unit 2] getName]] $unit
  }
  set seconds {}
  dict for {name unit} $by_name {
    if {[regexp {^(.*\.stage)\[0\](.*)$} $name -> stem tail] && [dict exists $by_name "$stem\[1\]$tail"]} {
      dict set seconds "$stem\[1\]$tail" $name
    }
  }
  set merged {}
  dict for {name unit} $by_name {
    if {[dict exists $seconds $name]} {
      continue
    }
    set flops [list [lindex $unit 2]]
    dict for {second first} $seconds {
      if {$first eq $name} {
        lappend flops [lindex [dict get $by_name $second] 2]
      }
    }
    lappend merged [lreplace $unit 2 2 $flops]
  }
  puts "scan_stitch: [dict size $seconds] synchronizer first stages on $domain kept ahead of their second"
  set units($domain) [lsort -integer -index 0 [lsort -integer -index 1 $merged]]
}

# balanced chains: seven on clk, one on reg_clk
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set chain {}
  set filled 0
  set index 1
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    incr filled [llength [lindex $unit 2]]
    if {$index < $count && $filled >= $total * $index / $count} {
      lappend result $chain
      set chain {}
      incr index
    }
  }
  lappend result $chain
  return $result
}
set core_chains [split_units $units(clk) [expr {$chains - 1}]]
set order {}
for {set index 0} {$index < $chains} {incr index} {
  if {$index == $register_chain} {
    lappend order [concat {*}[lmap unit $units(reg_clk) {lindex $unit 2}]]
  } else {
    lappend order [lindex $core_chains 0]
    set core_chains [lrange $core_chains 1 end]
  }
}

# stitching
proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
set report {}
for {set index 0} {$index < $chains} {incr index} {
  set flops [lindex $order $index]
  if {![llength $flops]} {
    error "scan_stitch: chain $index is empty"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out is tied low through a port buffer until now: the buffer takes the chain's last flop instead
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie getITerms]] == 1} {
      set tie_cell [[lindex [$tie getITerms] 0] getInst]
      [lindex [$tie getITerms] 0] disconnect
      odb::dbNet_destroy $tie
      set used 0
      foreach iterm [$tie_cell getITerms] {
        if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie_cell
      }
    }
  } else {
    $port disconnect
    $port connect $previous
  }
  lappend report "chain $index: [llength $flops] flops, [[lindex $flops 0] getName] .. [[lindex $flops end] getName]"
}
puts [join $report \n]

write_db $::env(OUTPUT_ODB)
