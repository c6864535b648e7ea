read_lef $::env(LEF_CHECK_TECH)
read_lef $::env(LEF_CHECK_FILE)
set master [[ord::get_db] findMaster $::env(LEF_CHECK_TOP)]
if {$master eq "NULL"} {
  error "check_abstract_lef: $::env(LEF_CHECK_FILE) holds no macro $::env(LEF_CHECK_TOP)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set blocked_layers {met1 met2 met3 met4}
set strap_layer met5

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_abstract_lef PASS $name: $detail"
  } else {
    incr failed
    puts "check_abstract_lef FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc rect_text {rect} {
  return "([join [lmap value $rect {um $value}]])"
}

proc subtract {rects cuts} {
  foreach cut $cuts {
    lassign $cut a0 b0 a1 b1
    set next {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        lappend next $rect
        continue
      }
      set low [expr {max($y0, $b0)}]
      set high [expr {min($y1, $b1)}]
      if {$b0 > $y0} {
        lappend next [list $x0 $y0 $x1 $b0]
      }
      if {$b1 < $y1} {
        lappend next [list $x0 $b1 $x1 $y1]
      }
      if {$a0 > $x0} {
        lappend next [list $x0 $low $a0 $high]
      }
      if {$a1 < $x1} {
        lappend next [list $a1 $low $x1 $high]
      }
    }
    set rects $next
  }
  return $rects
}

proc area {rects} {
  set sum 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    incr sum [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  return $sum
}

proc overlaps {rect others} {
  lassign $rect x0 y0 x1 y1
  set hits {}
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      lappend hits $other
    }
  }
  return $hits
}

# Straps are handled as horizontal, so vertical ones are mirrored about the diagonal.
proc transpose {rects} {
  return [lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
}

# shapes of the view by layer
set width [$master getWidth]
set height [$master getHeight]
set outline [list 0 0 $width $height]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pins $layer $rect
      if {[$mterm getSigType] in {POWER GROUND} && $layer eq $strap_layer} {
        lappend supply_pins [list [$mterm getName] $rect]
      }
    }
  }
}
proc shapes {table layer} {
  return [expr {[dict exists $table $layer] ? [dict get $table $layer] : {}}]
}
puts "check_abstract_lef block [um $width] x [um $height] um, obstruction rectangles by layer:\
  [join [lmap layer [dict keys $obstructions] {list $layer [llength [dict get $obstructions $layer]]}] {, }]"

# met1 to met4 closed apart from the pins
foreach layer $blocked_layers {
  set open [subtract [subtract [list $outline] [shapes $obstructions $layer]] [shapes $pins $layer]]
  check blocked_$layer [expr {[llength $open] == 0}] \
    "[llength [shapes $obstructions $layer]] obstruction rectangles and [llength [shapes $pins $layer]] pin shapes,\
    [format %.2f [expr {[area $open] / double($dbu * $dbu)}]] um2 open[expr {[llength $open] ? " at [rect_text [lindex $open 0]]" : ""}]"
}

# met5 straps, the supply pins grouped by the band they stand on
set horizontal 0
set vertical 0
foreach item $supply_pins {
  lassign [lindex $item 1] x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    incr horizontal
  } else {
    incr vertical
  }
}
set direction [expr {$vertical > $horizontal ? "vertical" : "horizontal"}]
set across [expr {$direction eq "vertical" ? $height : $width}]
set along [expr {$direction eq "vertical" ? $width : $height}]
set strap_obstructions [shapes $obstructions $strap_layer]
set strap_layer_pins [shapes $pins $strap_layer]
if {$direction eq "vertical"} {
  set strap_obstructions [transpose $strap_obstructions]
  set strap_layer_pins [transpose $strap_layer_pins]
}
set bands {}
foreach item $supply_pins {
  lassign $item net rect
  if {$direction eq "vertical"} {
    set rect [lindex [transpose [list $rect]] 0]
  }
  lassign $rect x0 y0 x1 y1
  set key [list $y0 $y1 $net]
  if {[dict exists $bands $key]} {
    lassign [dict get $bands $key] a0 a1
    dict set bands $key [list [expr {min($a0, $x0)}] [expr {max($a1, $x1)}]]
  } else {
    dict set bands $key [list $x0 $x1]
  }
}
proc strap_text {rect} {
  global direction
  if {$direction eq "vertical"} {
    set rect [lindex [transpose [list $rect]] 0]
  }
  return [rect_text $rect]
}
set straps [lsort -integer -index 0 [lmap key [dict keys $bands] {
  list {*}$key {*}[dict get $bands $key]
}]]
set strap_count [llength $straps]

set overlapping 0
set pitches {}
set gaps {}
set net_centres {}
for {set index 0} {$index < $strap_count} {incr index} {
  lassign [lindex $straps $index] y0 y1 net
  dict lappend net_centres $net [expr {($y0 + $y1) / 2.0}]
  if {$index == 0} {
    continue
  }
  lassign [lindex $straps [expr {$index - 1}]] b0 b1
  if {$y0 < $b1} {
    incr overlapping
  }
  lappend pitches [expr {($y0 + $y1 - $b0 - $b1) / 2.0}]
  lappend gaps [list $b1 $y0]
}
set net_pitches {}
foreach net [dict keys $net_centres] {
  set centres [dict get $net_centres $net]
  lappend net_pitches {*}[lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]
}
proc span {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  return "[um [tcl::mathfunc::min {*}$values]] to [um [tcl::mathfunc::max {*}$values]] um"
}
set widths [lmap strap $straps {expr {[lindex $strap 1] - [lindex $strap 0]}}]
set crossed [expr {$horizontal && $vertical}]
check met5_straps [expr {$strap_count >= 2 && !$crossed && !$overlapping}] \
  "$strap_count $direction straps of [join [dict keys $net_centres] { and }], width [span $widths],\
  pitch [span $pitches] between neighbours and [span $net_pitches] within a net[expr {$crossed ? ", some crossing the others" : ""}][expr {$overlapping ? ", $overlapping overlapping" : ""}]"

# met5 obstructed only on the straps
set astray {}
set on_pins 0
foreach rect $strap_obstructions {
  lassign $rect x0 y0 x1 y1
  set home 0
  foreach strap $straps {
    lassign $strap b0 b1 net a0 a1
    if {$y0 >= $b0 && $y1 <= $b1 && $x0 >= $a0 && $x1 <= $a1} {
      set home 1
      break
    }
  }
  if {!$home} {
    lappend astray [strap_text $rect]
  }
  if {[llength [overlaps $rect $strap_layer_pins]]} {
    incr on_pins
  }
}
check met5_on_straps [expr {[llength $astray] == 0}] \
  "[llength $strap_obstructions] obstruction rectangles, [llength $astray] off the straps[expr {[llength $astray] ? ", first [lindex $astray 0]" : ""}], $on_pins over a supply pin"

# met5 open between neighbouring straps across the whole block
set closed {}
set free_widths {}
foreach gap $gaps {
  lassign $gap low high
  set region [list 0 $low $across $high]
  set hits [concat [overlaps $region $strap_obstructions] [overlaps $region $strap_layer_pins]]
  if {[llength $hits]} {
    lappend closed "[um $low] to [um $high] by [strap_text [lindex $hits 0]]"
  }
  lappend free_widths [expr {$high - $low}]
}
set open_area [area [subtract [subtract [list [list 0 0 $across $along]] $strap_obstructions] $strap_layer_pins]]
check met5_gaps_open [expr {[llength $gaps] > 0 && [llength $closed] == 0}] \
  "[expr {[llength $gaps] - [llength $closed]}] of [llength $gaps] gaps open over [um $across] um, free width [span $free_widths],\
  [format %.1f [expr {100.0 * $open_area / ($width * double($height))}]]% of the block's met5 open[expr {[llength $closed] ? ", closed [lindex $closed 0]" : ""}]"

puts "check_abstract_lef: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
