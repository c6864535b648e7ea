# setup and hold at the slow and fast corners on the endpoints that the change rewired or added,
# with sign-off's parasitics and its 5% derate
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHANGE_DB)
define_corners slow fast
foreach corner {slow fast} library [list $::env(FLOW_LIB_SLOW) $::env(FLOW_LIB_FAST)] spef $::env(CHANGE_SPEFS) {
  read_liberty -corner $corner $library
  foreach macro_library $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $macro_library
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set missing 0
foreach name $::env(CHANGE_ENDPOINTS) {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "change-timing FAIL: no pin $name"
    incr missing
    continue
  }
  foreach corner {slow fast} {
    foreach kind {max min} {
      with_output_to_variable text {report_checks -to $pin -path_delay $kind -scene $corner -format end -digits 3}
      set slack [lindex [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] end]
      if {$slack eq ""} {
        puts "change-timing FAIL: no $kind path to $name at $corner"
        incr missing
        continue
      }
      puts [format "change-timing %-42s %-4s %s %s" $name $corner [expr {$kind eq "max" ? "setup" : "hold "}] $slack]
    }
  }
}
if {$missing} {
  exit 1
}
