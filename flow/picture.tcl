read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# display controls take effect only in the window, which runs hidden
gui::show "source flow/picture_view.tcl" false
