set tolerance $::env(BRANCH_TOLERANCE)
set report_file $::env(BRANCH_REPORT)

proc verdict {passed text} {
  puts "clock-branches [expr {$passed ? "PASS" : "FAIL"}]: $text"
  exit [expr {$passed ? 0 : 1}]
}

# A miss that the pending list names as clock_branches is shown as open and does not fail the
# check, as long as no branch is further than BRANCH_OPEN_MAX from its estimate. A listed check
# that passes fails.
set open_max $::env(BRANCH_OPEN_MAX)
set listed 0
if {[info exists ::env(BRANCH_PENDING)] && $::env(BRANCH_PENDING) ne ""} {
  set channel [open $::env(BRANCH_PENDING)]
  foreach line [split [read $channel] \n] {
    if {[lindex [split [string trim $line]] 0] eq "clock_branches"} {
      set listed 1
    }
  }
  close $channel
}

proc need {path} {
  if {$path eq "" || ![file exists $path]} {
    verdict 0 "missing [expr {$path eq "" ? "input" : $path}]"
  }
}

if {[catch {
  set_thread_count 1

  # the tree step's estimate: region, tap net, sinks, mean and latest late arrival
  need $::env(BRANCH_ESTIMATE)
  set estimates {}
  set channel [open $::env(BRANCH_ESTIMATE)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) (\S+) ([0-9]+) ([-0-9.]+) ([-0-9.]+)$} $line -> region net count mean latest]} {
      verdict 0 "$::env(BRANCH_ESTIMATE): unparsed line: $line"
    }
    dict set estimates $region [list $net $count $mean $latest]
  }
  close $channel
  if {[dict size $estimates] == 0} {
    verdict 0 "$::env(BRANCH_ESTIMATE) names no branch"
  }

  # routed layout at the slow corner
  foreach lef $::env(BRANCH_LEFS) {
    need $lef
    read_lef $lef
  }
  foreach library $::env(BRANCH_LIBS) {
    need $library
    read_liberty $library
  }
  need $::env(BRANCH_DEF)
  read_def $::env(BRANCH_DEF)
  need $::env(BRANCH_SDC)
  read_sdc $::env(BRANCH_SDC)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  need $::env(BRANCH_SPEF)
  read_spef $::env(BRANCH_SPEF)

  set arrival {}
  set sram_pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ $::env(BRANCH_MACROS)"] {
    foreach name $::env(BRANCH_MACRO_CLOCKS) {
      lappend sram_pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  foreach pin [concat [all_registers -clock_pins] $sram_pins] {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }

  # sinks below each tap, through clock cells and clock gates
  set block [ord::get_db_block]
  set lines {}
  set over {}
  set widest 0.0
  dict for {region estimate} $estimates {
    lassign $estimate net_name count mean latest
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      verdict 0 "no tap net $net_name for $region"
    }
    set times {}
    set nets [list $net]
    set latest_pin ""
    while {[llength $nets]} {
      set current [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gate_output [$inst findITerm GCLK]
        if {[regexp $::env(BRANCH_TREE_CELLS) [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } elseif {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
          lappend nets [$gate_output getNet]
        } else {
          set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {![dict exists $arrival $name]} {
            verdict 0 "no register or SRAM clock pin at $name below $net_name ($region)"
          }
          set time [dict get $arrival $name]
          if {![string is double -strict $time]} {
            verdict 0 "no arrival at $name"
          }
          if {$latest_pin eq "" || $time > [tcl::mathfunc::max {*}$times]} {
            set latest_pin $name
          }
          lappend times $time
        }
      }
    }
    if {![llength $times]} {
      verdict 0 "no clock pin below $net_name ($region)"
    }
    set routed_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set routed_latest [tcl::mathfunc::max {*}$times]
    if {[llength $times] != $count} {
      verdict 0 "$region has [llength $times] clock pins on the layout and $count in the estimate"
    }
    set gap [expr {$routed_latest - $latest}]
    lappend lines [format "%-18s sinks %5d/%-5d mean %.3f/%.3f latest %.3f/%.3f gap %+.3f %s" $region [llength $times] $count \
      $routed_mean $mean $routed_latest $latest $gap $latest_pin]
    if {abs($gap) > $tolerance} {
      lappend over $region
    }
    set widest [expr {max($widest, abs($gap))}]
  }

  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "layout $::env(BRANCH_DEF)"
  puts $channel "parasitics $::env(BRANCH_SPEF)"
  puts $channel "estimate $::env(BRANCH_ESTIMATE)"
  puts $channel "branch             sinks routed/estimate, mean and latest late arrival at the slow corner in ns"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
} message]} {
  verdict 0 "error: $message"
}

if {[llength $over]} {
  set text "[llength $over] of [dict size $estimates] branches end more than $tolerance ns from the tree step's estimate ([join $over {, }]), see $report_file"
  if {$listed && $widest <= $open_max} {
    puts "clock-branches OPEN: $text"
    exit 0
  }
  verdict 0 [format "%s, the widest by %.3f ns%s" $text $widest [expr {$listed ? ", over the listed bound of $open_max ns" : ""}]]
}
if {$listed} {
  verdict 0 "every branch ends within $tolerance ns of the tree step's estimate, but the pending list names clock_branches"
}
verdict 1 "[dict size $estimates] branches end within $tolerance ns of the tree step's estimate, see $report_file"
