set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set layout $::env(HANDOFF_DEF)
set out $::env(HANDOFF_OUT)
set gap_max $::env(HANDOFF_GAP_MAX)
file delete -force $out

proc verdict {passed text} {
  global mode
  puts "handoff-sdc $mode [expr {$passed ? "PASS" : "FAIL"}]: $text"
  exit [expr {$passed ? 0 : 1}]
}

proc need {path} {
  if {![file exists $path]} {
    verdict 0 "missing $path"
  }
}

# stops on an error or on a warning in the command's output
proc quietly {what command} {
  if {[with_output_to_variable messages [list catch $command ::quietly_error]]} {
    verdict 0 "$what: [lindex [split $::quietly_error \n] 0]"
  }
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} {
    verdict 0 "$what: $line"
  }
  return $messages
}

# plain SDC commands and object queries
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list current_design
}

if {[catch {
  puts "handoff-sdc $mode: reading $sdc, $layout, corners $::env(HANDOFF_CORNERS), macros $::env(HANDOFF_MACRO_LIBS)"
  need $sdc

  # layout and libraries at every corner
  foreach lef $::env(HANDOFF_LEFS) {
    need $lef
    read_lef $lef
  }
  set corners {}
  set spefs {}
  foreach {corner liberty spef} $::env(HANDOFF_CORNERS) {
    lappend corners $corner
    dict set spefs $corner $spef
  }
  if {![llength $corners]} {
    verdict 0 "no corners given"
  }
  define_corners {*}$corners
  foreach {corner liberty spef} $::env(HANDOFF_CORNERS) {
    foreach library [concat $liberty $::env(HANDOFF_MACRO_LIBS)] {
      need $library
      read_liberty -corner $corner $library
    }
  }
  need $layout
  read_def $layout
  dict for {corner spef} $spefs {
    need $spef
    quietly $spef [list read_spef -corner $corner $spef]
  }

  # constraints on the built tree
  set ::clock_tree_built 1
  quietly $sdc [list read_sdc $sdc]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    verdict 0 "$sdc defines no clock"
  }

  set written $out.written
  file mkdir [file dirname $out]
  write_sdc -digits 6 -no_timestamp $written
  set channel [open $written]
  set body [read $channel]
  close $channel
  file delete $written

  # plain commands only
  # The writer repeats each macro derate once for every corner's copy of the SRAM library, so
  # repeated lines are dropped; the commands and their objects are left as written.
  set commands {}
  set derates {}
  set command ""
  foreach line [split $body \n] {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} continue
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    set text [string trimright $command]
    set command ""
    if {[string match set_timing_derate* $text]} {
      if {[dict exists $derates $text]} continue
      dict set derates $text 1
    }
    lappend commands $text
  }
  if {$command ne ""} {
    verdict 0 "write_sdc left an unfinished command: [string range $command 0 80]"
  }
  set references {}
  set port_delays 0
  foreach text $commands {
    set command [regsub -all {\\\n\s*} $text " "]
    regexp {^(\S+)} $command -> name
    if {$name ni $sdc_commands} {
      verdict 0 "not a plain SDC command: [string range $command 0 80]"
    }
    set bare [regsub -all {\{[^{}]*\}} $command ""]
    foreach {call query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $sdc_queries} {
        verdict 0 "procedure call $query in: [string range $command 0 80]"
      }
    }
    if {[string first "\$" $bare] >= 0} {
      verdict 0 "variable in: [string range $command 0 80]"
    }
    if {$name in {set_input_delay set_output_delay}} {
      incr port_delays
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
        verdict 0 "port delay without a clock and a reference pin: [string range $command 0 120]"
      }
      dict set references $clock $pin 1
    }
  }
  if {$port_delays == 0} {
    verdict 0 "no port delays written"
  }

  # one reference pin serves every corner
  # Sign-off times each corner in a session of its own, where the helper picks the register nearest
  # that corner's mean. The one pin written here must lie within gap_max of every corner's mean.
  set notes {}
  set gap_worst 0.0
  foreach clock [dict keys $references] {
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
      verdict 0 "$clock has [llength $pins] reference pins: $pins"
    }
    set pin [lindex $pins 0]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set offsets {}
    foreach corner $corners {
      set mean [mean_clock_arrival $clock $corner]
      set latency ""
      foreach line [split [quietly $pin [list report_arrival -scene $corner -digits 6 [get_pins $pin]]] \n] {
        if {[scan $line "(%s ^) r %f:%f" label early late] == 3 && $label eq $clock} {
          set latency [expr {($early + $late) / 2 - $rise}]
        }
      }
      if {$latency eq ""} {
        verdict 0 "no rising arrival of $clock at $pin at $corner"
      }
      set gap [expr {abs($latency - $mean)}]
      set gap_worst [expr {max($gap_worst, $gap)}]
      if {$gap > $gap_max} {
        verdict 0 [format "%s reference pin %s is %.4f ns from the mean arrival at %s, over %s" $clock $pin $gap $corner $gap_max]
      }
      lappend offsets [format "%s %.4f ns (mean %.4f)" $corner $gap $mean]
    }
    lappend notes "# $clock reference pin $pin, from the mean clock arrival: [join $offsets {, }]"
  }
  foreach clock $clocks {
    if {![dict exists $references $clock]} {
      lappend notes "# $clock times no port"
    }
  }

  # standalone file
  set channel [open $out.tmp w]
  puts $channel "# generated by [info script] from $sdc, mode $mode; do not edit, run make handoff-sdc"
  puts $channel "# layout $layout, parasitics [join [dict values $spefs] {, }]"
  puts $channel "# port delays count from the register clock pin nearest the mean clock arrival"
  foreach note $notes {
    puts $channel $note
  }
  puts $channel ""
  foreach command $commands {
    puts $channel $command
  }
  close $channel
  file rename -force $out.tmp $out
} error]} {
  verdict 0 "cannot run: [lindex [split $error \n] 0]"
}

verdict 1 [format "%s written, %d commands, %d port delays on %d clocks, reference pins within %.4f ns of the mean at %s" \
  $out [llength $commands] $port_delays [dict size $references] $gap_worst [join $corners {, }]]
