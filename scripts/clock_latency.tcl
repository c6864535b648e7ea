set corner $::env(LATENCY_CORNER)
set mode $::env(LATENCY_MODE)
set clock_name $::env(LATENCY_CLOCK)
set insertion_max $::env(LATENCY_INSERTION_MAX)
set skew_max $::env(LATENCY_SKEW_MAX)
set report_file $::env(LATENCY_REPORT)

proc verdict {passed text} {
  global corner mode
  puts "clock-latency $corner $mode [expr {$passed ? "PASS" : "FAIL"}]: $text"
  exit [expr {$passed ? 0 : 1}]
}

proc need {path} {
  if {![file exists $path]} {
    verdict 0 "missing $path"
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {[catch {
  set_thread_count 1

  # layout and libraries
  foreach lef $::env(LATENCY_LEFS) {
    need $lef
    read_lef $lef
  }
  foreach library $::env(LATENCY_LIBS) {
    need $library
    read_liberty $library
  }
  if {$::env(LATENCY_DEF) eq ""} {
    verdict 0 "no layout given"
  }
  need $::env(LATENCY_DEF)
  read_def $::env(LATENCY_DEF)
  if {$::env(LATENCY_CASE) ne ""} {
    need $::env(LATENCY_CASE)
    source $::env(LATENCY_CASE)
  }
  foreach sdc $::env(LATENCY_SDC) {
    need $sdc
    read_sdc $sdc
  }
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    verdict 0 "the constraints define no clock $clock_name"
  }

  # Before the clock tree the port drives the sinks unbuffered. Such a database is timed with
  # ideal clocks and fails, and its figures only show that the pins were found and read.
  set port [[ord::get_db_block] findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "no connected port $clock_name"
  }
  set root_net [[$port getNet] getName]
  set root_loads [llength [[$port getNet] getITerms]]
  set tree_built [expr {$root_loads <= $::env(LATENCY_ROOT_LOADS_MAX)}]
  if {$tree_built} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  }

  # parasitics
  set spef $::env(LATENCY_SPEF)
  if {$spef ne ""} {
    need $spef
    read_spef $spef
    set parasitics "parasitics from [file tail $spef]"
  } else {
    need $::env(LATENCY_RC)
    source $::env(LATENCY_RC)
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, no SPEF"
  }

  # sinks: SRAM clock pins and flop clock pins
  set sinks {}
  set macro_pins 0
  foreach cell [get_cells -quiet -filter "ref_name =~ $::env(LATENCY_MACROS)"] {
    foreach port {clk0 clk1} {
      set pin [get_pins -quiet [get_full_name $cell]/$port]
      if {[llength $pin] != 1} {
        verdict 0 "[get_full_name $cell] has no $port"
      }
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} {
        verdict 0 "[get_full_name $pin] is not clocked by $clock_name"
      }
      lappend sinks [list $pin sram]
      incr macro_pins
    }
  }
  set flop_pins 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock_name] {
    if {[string match $::env(LATENCY_MACROS) [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sinks [list $pin flop]
    incr flop_pins
  }
  if {$flop_pins == 0 || $macro_pins == 0} {
    verdict 0 "$flop_pins flop and $macro_pins SRAM clock pins on $clock_name"
  }

  # insertion delay at each sink
  # A falling-edge flop is timed from the clock's falling edge, so that edge's time is taken off.
  set fall_time [sta::time_sta_ui [lindex [[sta::find_clock $clock_name] waveform] 1]]
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin kind
    if {[get_property $pin lib_pin_name] eq "CLK_N"} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $arrival]} {
      verdict 0 "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $kind $arrival]
  }
  set arrivals [lsort -real -index 2 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {[lindex $latest 2] - [lindex $earliest 2]}]
  set over [lmap item $arrivals {expr {[lindex $item 2] > $insertion_max ? $item : [continue]}}]

  # slew at the flop and SRAM clock pins, where the check is given a limit for this corner
  set pin_slew_limit [expr {[info exists ::env(LATENCY_PIN_SLEW_MAX)] ? $::env(LATENCY_PIN_SLEW_MAX) : ""}]
  set pin_slew_worst 0.0
  set pin_slew_worst_pin ""
  set pin_slew_over {}
  if {$pin_slew_limit ne ""} {
    foreach sink $sinks {
      set pin [lindex $sink 0]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![string is double -strict $slew]} {
        verdict 0 "no slew at [get_full_name $pin]"
      }
      if {$slew > $pin_slew_worst} {
        set pin_slew_worst $slew
        set pin_slew_worst_pin [get_full_name $pin]
      }
      if {$slew > $pin_slew_limit} {
        lappend pin_slew_over [list [get_full_name $pin] $slew]
      }
    }
  }

  # clock-path slew, where the constraints set a limit for it
  set slew_limit ""
  set slew_clocks {}
  foreach sdc $::env(LATENCY_SDC) {
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
      if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
      if {![regexp {\s([0-9.]+)(\s|$)} $line -> slew_limit]} {
        verdict 0 "$sdc: unparsed line: $line"
      }
      if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
        lappend slew_clocks {*}$names
      }
    }
    close $channel
  }
  set slew_worst 0.0
  set slew_worst_pin ""
  set slew_over {}
  set tree_pins 0
  if {$slew_limit ne ""} {
    foreach net [sta::find_all_clk_nets] {
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [pin_name $iterm]]
        if {[llength $pin] != 1} {
          verdict 0 "no timing pin for [pin_name $iterm]"
        }
        if {[llength $slew_clocks]} {
          set names [lmap item [get_property $pin clocks] {get_name $item}]
          if {![llength [lmap name $names {expr {[lsearch -exact $slew_clocks $name] >= 0 ? $name : [continue]}}]]} continue
        }
        incr tree_pins
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_worst} {
          set slew_worst $slew
          set slew_worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
          lappend slew_over [list [get_full_name $pin] $slew]
        }
      }
    }
    if {$tree_pins == 0} {
      verdict 0 "no clock tree pin for the slew limit"
    }
  }

  # report
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "corner $corner"
  puts $channel "mode $mode"
  puts $channel "clock $clock_name"
  puts $channel "clock_tree [expr {$tree_built ? "built" : "none, ideal clocks, figures not measured ($root_net drives $root_loads pins)"}]"
  puts $channel $parasitics
  puts $channel "flop_pins $flop_pins"
  puts $channel "sram_pins $macro_pins"
  puts $channel [format "insertion_min_ns %.3f %s" [lindex $earliest 2] [lindex $earliest 0]]
  puts $channel [format "insertion_max_ns %.3f %s" [lindex $latest 2] [lindex $latest 0]]
  puts $channel [format "skew_ns %.3f" $skew]
  if {$pin_slew_limit ne ""} {
    puts $channel [format "clock_pin_slew_max_ns %.4f %s limit %s over %d" $pin_slew_worst $pin_slew_worst_pin $pin_slew_limit [llength $pin_slew_over]]
  }
  if {$slew_limit ne ""} {
    puts $channel [format "clock_slew_max_ns %.3f %s limit %s over %d" $slew_worst $slew_worst_pin $slew_limit [llength $slew_over]]
  } else {
    puts $channel "clock_slew no -clock_path limit in the constraints"
  }
  foreach item $arrivals {
    puts $channel [format "%-6s %8.3f %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
  }
  foreach item $slew_over {
    puts $channel [format "slew %8.3f %s" [lindex $item 1] [lindex $item 0]]
  }
  foreach item $pin_slew_over {
    puts $channel [format "pin_slew %8.4f %s" [lindex $item 1] [lindex $item 0]]
  }
  close $channel
} error]} {
  verdict 0 "cannot run: [lindex [split $error \n] 0]"
}

# verdict
set figures [format "insertion %.3f to %.3f ns at %d flop and %d SRAM clock pins, skew %.3f ns" \
  [lindex $earliest 2] [lindex $latest 2] $flop_pins $macro_pins $skew]
if {$slew_limit ne ""} {
  append figures [format ", clock slew up to %.3f ns at %d tree pins" $slew_worst $tree_pins]
}
if {$pin_slew_limit ne ""} {
  append figures [format ", clock pin slew up to %.1f ps" [expr {$pin_slew_worst * 1000.0}]]
}
append figures ", $parasitics"
set faults {}
if {!$tree_built} {
  lappend faults "no clock tree, $root_net drives $root_loads pins"
}
if {[llength $over]} {
  lappend faults [format "%d pins over %.1f ns" [llength $over] $insertion_max]
}
if {$skew > $skew_max} {
  lappend faults [format "skew over %.1f ns" $skew_max]
}
if {[llength $pin_slew_over]} {
  lappend faults [format "%d clock pins over %.0f ps of slew" [llength $pin_slew_over] [expr {$pin_slew_limit * 1000.0}]]
}
if {[llength $slew_over]} {
  lappend faults "[llength $slew_over] tree pins over the clock-path slew limit of $slew_limit ns"
}
if {[llength $faults]} {
  verdict 0 "[join $faults {, }]; $figures"
}
verdict 1 $figures
