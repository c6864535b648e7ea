# usage: tclsh scripts/cell_list.tcl OUTDIR LIBERTY...

if {[llength $argv] < 2} {
    puts stderr "usage: cell_list.tcl OUTDIR LIBERTY..."
    exit 2
}
set out_dir [lindex $argv 0]
set libraries [lrange $argv 1 end]
set prefix sky130_fd_sc_hd__

# cell names from liberty
set cells {}
foreach library $libraries {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    if {[llength $found] == 0} {
        puts stderr "cell_list: no cells in $library"
        exit 2
    }
    foreach {match cell} $found {
        dict set cells $cell 1
    }
}
set cells [lsort [dict keys $cells]]

# yield rules
set wide_families {a2111o a2111oi o2111a o2111ai a311o a311oi o311a o311ai a221o a221oi o221a o221ai}
set three_input {xor3 xnor3 mux4}

proc ban_rule {name} {
    global wide_families three_input
    if {![regexp {^(\w+?)_(\d+)$} $name -> family drive]} {
        return ""
    }
    if {[regexp {^(clkdlybuf|dlygate|dlymetal)} $family]} {
        return delay
    }
    if {$family in $wide_families} {
        return wide_aoi_oai
    }
    if {$family in $three_input} {
        return xor3_xnor3_mux4
    }
    # clock buffers and clock inverters keep their _16 for the tree
    if {$drive in {0 16} && ![regexp {^(lpflow_)?clk(buf|inv)} $family]} {
        return "drive_$drive"
    }
    return ""
}

set banned {}
set special {}
set clock_buffers {}
set clock_inverters {}
foreach cell $cells {
    if {![string match ${prefix}* $cell]} continue
    set name [string range $cell [string length $prefix] end]
    set rule [ban_rule $name]
    if {$rule ne ""} {
        dict set banned $cell $rule
        continue
    }

    # power-domain, probe and spare cells have no use in this single-supply block
    if {[regexp {^(lpflow_|probec?_p_|macro_sparecell)} $name]} {
        lappend special $cell
        continue
    }
    if {[regexp {^clkbuf_\d+$} $name]} {
        lappend clock_buffers $cell
    }
    if {[regexp {^clkinv_\d+$} $name]} {
        lappend clock_inverters $cell
    }
}
if {[dict size $banned] == 0 || [llength $clock_buffers] == 0} {
    puts stderr "cell_list: the libraries give no banned cell or no clock buffer"
    exit 2
}
set dont_use [lsort [concat [dict keys $banned] $special]]

file mkdir $out_dir

set channel [open [file join $out_dir banned.txt] w]
dict for {cell rule} $banned {
    puts $channel "$cell\t$rule"
}
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $dont_use \n]
close $channel

set channel [open [file join $out_dir dont_use.tcl] w]
puts $channel "set dont_use_cells {$dont_use}"
puts $channel "set clock_buffers {[lsort -dictionary $clock_buffers]}"
puts $channel "set clock_inverters {[lsort -dictionary $clock_inverters]}"
close $channel

set channel [open [file join $out_dir dont_use.mk] w]
puts $channel "DONT_USE_CELLS = $dont_use"
puts $channel "CTS_BUF_LIST = [lsort -dictionary $clock_buffers]"
close $channel

puts "cell_list: [llength $cells] cells, [dict size $banned] banned, [llength $special] unused, [llength $clock_buffers] clock buffers"
