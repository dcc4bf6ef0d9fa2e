read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
write_spef $::env(CHECK_SPEF)
