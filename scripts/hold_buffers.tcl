set netlist $::env(HOLD_NETLIST)
set top $::env(HOLD_TOP)
set pattern $::env(HOLD_PATTERN)
set share_max $::env(HOLD_SHARE_MAX)
set report_file $::env(HOLD_REPORT)

proc verdict {passed text} {
  puts "hold-buffers [expr {$passed ? "PASS" : "FAIL"}]: $text"
  exit [expr {$passed ? 0 : 1}]
}

if {[catch {
  foreach library $::env(HOLD_LIBS) {
    if {![file exists $library]} {
      verdict 0 "missing $library"
    }
    read_liberty $library
  }
  if {![file exists $netlist]} {
    verdict 0 "missing $netlist"
  }
  read_verilog $netlist
  link_design $top

  # area by master, leaving out macros and cells without function
  set instances {}
  foreach cell [get_cells *] {
    dict lappend instances [get_property $cell ref_name] [get_full_name $cell]
  }
  set cell_area 0.0
  set cell_count 0
  set hold_area 0.0
  set hold_count 0
  set hold_masters {}
  set not_buffers {}
  dict for {master names} $instances {
    if {[string match $::env(HOLD_MACROS) $master]} continue
    if {[llength [lmap glob $::env(HOLD_PHYSICAL) {expr {[string match $glob $master] ? 1 : [continue]}}]]} continue
    set library_cell [get_lib_cells -quiet */$master]
    if {[llength $library_cell] == 0} {
      verdict 0 "no Liberty cell $master"
    }
    set area [get_property [lindex $library_cell 0] area]
    if {![string is double -strict $area] || $area <= 0} {
      verdict 0 "no area for $master"
    }
    set cell_area [expr {$cell_area + $area * [llength $names]}]
    incr cell_count [llength $names]
    set matched [lsearch -all -inline -glob $names $pattern]
    if {[llength $matched] == 0} continue
    if {![get_property [lindex $library_cell 0] is_buffer]} {
      lappend not_buffers "[lindex $matched 0] ($master)"
      continue
    }
    set hold_area [expr {$hold_area + $area * [llength $matched]}]
    incr hold_count [llength $matched]
    dict set hold_masters $master [llength $matched]
  }
  if {$cell_count == 0} {
    verdict 0 "no standard cell in $netlist"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "netlist $netlist"
  puts $channel "pattern $pattern"
  puts $channel "cells $cell_count"
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel "hold_buffers $hold_count"
  puts $channel [format "hold_area_um2 %.1f" $hold_area]
  puts $channel [format "hold_share_pct %.3f" $share]
  dict for {master count} $hold_masters {
    puts $channel "master $master $count"
  }
  close $channel
} error]} {
  verdict 0 "cannot run: [lindex [split $error \n] 0]"
}

# A name that matches the pattern on a cell that is no buffer means the pattern is wrong.
if {[llength $not_buffers]} {
  verdict 0 "the pattern $pattern matches cells that are not buffers, such as [join [lrange $not_buffers 0 2] {, }]"
}
set figures [format "%s has %d hold buffers (%s) of %.0f um2, %.2f%% of %.0f um2 in %d cells" $netlist \
  $hold_count $pattern $hold_area $share $cell_area $cell_count]
if {$share >= $share_max} {
  verdict 0 "$figures, limit under $share_max%"
}
verdict 1 "$figures, limit under $share_max%"
