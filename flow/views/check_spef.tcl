source flow/views/read_corner.tcl
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# drivers without parasitics, of nets that reach another pin
report_parasitic_annotation -report_unannotated > $::env(VIEW_REPORT).annotation
set text [read [open $::env(VIEW_REPORT).annotation]]
file delete $::env(VIEW_REPORT).annotation
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially} $text -> partial]} {
  error "report_parasitic_annotation could not be read"
}
set bare {}
foreach line [split $text \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set loaded 0
set unannotated {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr loaded
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      lappend unannotated [$net getName]
      break
    }
  }
}

set report [open $::env(VIEW_REPORT) w]
foreach name $unannotated {
  puts $report "unannotated $name"
}
set verdict [expr {[llength $unannotated] == 0 && $partial == 0 ? "PASS" : "FAIL"}]
puts $report "spef [file tail $::env(VIEW_SPEF)]: $verdict, $loaded nets with two pins or more,\
  [llength $unannotated] of them unannotated, $partial drivers partly annotated;\
  [expr {$missing - [llength $unannotated]}] further drivers without parasitics reach no other pin"
close $report
puts [exec tail -n 1 $::env(VIEW_REPORT)]
