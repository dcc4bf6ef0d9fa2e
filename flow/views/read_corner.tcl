read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
