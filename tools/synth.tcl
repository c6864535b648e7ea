# gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk)
set out_dir $::env(SYNTH_DIR)

# slow corner first, since the first library sets the units
read_liberty $::env(SLOW_LIB)
foreach library $::env(SRAM_LIBS) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

source $::env(CELL_LIST_TCL)
set_dont_use $dont_use_cells
set_tie_cells -per_port
set_thread_count $::env(THREADS)

# registers keep their names and polarity, so that sign-off pairs them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the unit count keeps every module and optimizes across their borders, so its figures stay close to the flat netlist
if {$::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all -across
}

set options {}
foreach folder $::env(RTL_INCLUDES) {
    lappend options -include $folder
}
foreach parameter $::env(RTL_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# registers have no cell before synthesis, so they are passed over
proc clock_gates {cells registers} {
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $registers $name] && [get_property $cell ref_name] eq "sky130_fd_sc_hd__sdlclkp_2"} {
            lappend found $name
        }
    }
    return $found
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set written_gates [clock_gates [get_cells -hierarchical *] $registers]

# the stages guide the equivalence check and leave the netlist as it is
set synth_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synth_options
report_results
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt

# instantiated clock gates must all survive
set kept_gates [clock_gates [get_cells *] {}]
set lost_gates {}
foreach gate $written_gates {
    if {$gate ni $kept_gates} {
        lappend lost_gates $gate
    }
}
set channel [open $out_dir/clock_gates.rpt w]
puts $channel "rtl [llength $written_gates]"
puts $channel "netlist [llength $kept_gates]"
foreach gate $lost_gates {
    puts $channel "lost $gate"
}
close $channel
if {[llength $written_gates] == 0 || [llength $lost_gates] > 0} {
    puts stderr "synth: [llength $lost_gates] of [llength $written_gates] sdlclkp_2 clock gates lost, see $out_dir/clock_gates.rpt"
    exit 1
}

write_netlist $::env(SYNTH_NETLIST)
