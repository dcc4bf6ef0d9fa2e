read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# cut resistances
# the flow's technology LEF gives none, so they are taken from the kit's nominal LEF, as sign-off takes them
set tech [ord::get_db_tech]
set layer ""
set cut 0
set cuts 0
foreach line [split [read [open $::env(NOMINAL_TECH_LEF)]] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [$tech findLayer $layer] ne "NULL"} {
    [$tech findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohm"
    incr cuts
  }
}
if {$cuts == 0} {
  error "no cut resistance found in $::env(NOMINAL_TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
