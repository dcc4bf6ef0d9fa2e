source flow/read_kit.tcl
read_db $::env(INPUT_ODB)

# scan twins
# every flop becomes its mux-D twin in place: d* to sd*, ed* to sed*; the scan input stays open until stitching
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "scan_replace: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flops swapped for their scan twins"

global_connect
write_db $::env(OUTPUT_ODB)
