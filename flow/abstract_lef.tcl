set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_file $::env(FLOW_VIEW_FILE)
set whole_file $lef_file.whole
set strap_layer met5

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc subtract_rect {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $rect]
  }
  set low [expr {max($y0, $b0)}]
  set high [expr {min($y1, $b1)}]
  set pieces {}
  if {$b0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $b0]
  }
  if {$b1 < $y1} {
    lappend pieces [list $x0 $b1 $x1 $y1]
  }
  if {$a0 > $x0} {
    lappend pieces [list $x0 $low $a0 $high]
  }
  if {$a1 < $x1} {
    lappend pieces [list $a1 $low $x1 $high]
  }
  return $pieces
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The straps are the only met5 in the block, and the view obstructs met5 nowhere else. Any
# other met5 shape stops the view rather than being left open to the chip's router.
set foreign {}
foreach net [$block getNets] {
  if {[$net getName] in [list $power_net $ground_net]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $strap_layer} {
        lappend foreign "special wire of [$net getName]"
      }
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] eq $strap_layer} {
      lappend foreign "wire of [$net getName]"
      break
    }
  }
}
set strap_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $strap_layer} {
        lappend strap_masters [$master getName]
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $strap_masters} {
    lappend foreign "instance [$inst getName]"
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $strap_layer} {
    lappend foreign "block obstruction"
  }
}
if {[llength $foreign]} {
  error "abstract_lef: $strap_layer holds [llength $foreign] shapes besides the supply straps: [join [lrange $foreign 0 4] {, }]"
}

# supply straps and the pins on them
set strap_count 0
set strap_shapes {}
set pin_shapes {}
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          if {[[$box getTechLayer] getName] eq $strap_layer} {
            lappend strap_shapes [list $net_name [box_rect $box]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq $strap_layer} {
        lappend strap_shapes [list $net_name [box_rect $sbox]]
        incr strap_count
      }
    }
  }
  dict set pin_shapes $net_name {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer} {
          dict lappend pin_shapes $net_name [box_rect $box]
        }
      }
    }
  }
}
if {$strap_count == 0} {
  error "abstract_lef: no $strap_layer straps on $power_net or $ground_net"
}

# A strap that a pin of its own net covers is left to the pin, so met5 is obstructed only
# where a strap or via pad stands outside its net's pins.
set obstructions {}
foreach item $strap_shapes {
  lassign $item net_name rect
  set pieces [list $rect]
  foreach pin [dict get $pin_shapes $net_name] {
    set next {}
    foreach piece $pieces {
      lappend next {*}[subtract_rect $piece $pin]
    }
    set pieces $next
  }
  lappend obstructions {*}$pieces
}
set pieces [lsort -unique $obstructions]
set obstructions {}
foreach rect $pieces {
  lassign $rect x0 y0 x1 y1
  set inside 0
  foreach other $pieces {
    lassign $other a0 b0 a1 b1
    if {$other ne $rect && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend obstructions $rect
  }
}
set obstructions [lsort -integer -index 1 [lsort -integer -index 0 $obstructions]]
set pin_count [llength [concat {*}[dict values $pin_shapes]]]

# whole-block obstructions on every occupied layer, met5 replaced by the straps outside the pins
write_abstract_lef -bloat_occupied_layers $whole_file
set source [open $whole_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
set output {}
set section ""
set layer ""
set dropped 0
foreach line $lines {
  set word ""
  set name ""
  regexp {^\s*(\S+)\s*(\S*)} $line -> word name
  if {$section eq "" && $word eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $word eq "LAYER"} {
    set layer $name
  } elseif {$section eq "obs" && $word eq "END"} {
    lappend output "    # $strap_layer: $strap_count supply straps, $pin_count pin shapes on them, [llength $obstructions] strap rectangles outside the pins"
    if {[llength $obstructions]} {
      lappend output "    LAYER $strap_layer ;"
      foreach rect $obstructions {
        lappend output "     RECT  [join [lmap value $rect {um $value}]] ;"
      }
    }
    set section done
  }
  if {$section eq "obs" && $layer eq $strap_layer} {
    if {$word eq "RECT"} {
      incr dropped
    }
    continue
  }
  lappend output $line
}
if {$section ne "done"} {
  error "abstract_lef: $whole_file has no OBS section"
}
set target [open $lef_file w]
puts $target [join $output \n]
close $target
file delete $whole_file

puts "abstract_lef straps $strap_count pin_shapes $pin_count met5_whole_dropped $dropped met5_obs [llength $obstructions]"
