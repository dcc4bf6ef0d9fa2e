source flow/read_kit.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# placement regions, each holding the cells whose names match its patterns and none of those after a !
proc place_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set member 0
    foreach pattern $patterns {
      if {[string index $pattern 0] eq "!"} {
        if {[string match [string range $pattern 1 end] [$inst getName]]} {
          set member 0
          break
        }
      } elseif {[string match $pattern [$inst getName]]} {
        set member 1
      }
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells"
}

source $::env(FLOORPLAN_PLAN)

# notch
create_blockage -region $notch_keepout
foreach layer {li1 met1 met2 met3 met4 met5} {
  create_obstruction -region $notch -layer $layer
}

# rows stop short of the notch
set block [ord::get_db_block]
set notch_left [ord::microns_to_dbu [lindex $notch_keepout 0]]
set notch_top [ord::microns_to_dbu [lindex $notch_keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

source flow/check_macros.tcl
write_db $::env(OUTPUT_ODB)
