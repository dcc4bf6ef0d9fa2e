read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# setup is judged at the slow corner and hold at the fast one; the srams have a typical view only,
# which both corners read and the derate script scales
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
