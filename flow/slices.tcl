# Units by name, and for the gates that synthesis names by number, by what they compute.
# Registers keep their unit's path in their names, and a gate joins the unit of the
# registers that its outputs reach.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc slice_of_name {name} {
  global slice_rules table_count
  set name [plain_name $name]
  foreach {pattern kind} $slice_rules {
    if {[regexp $pattern $name -> index]} {
      # a stop's flight calculator joins its pair's table, and an odd last stop the start's
      if {$kind eq "flight"} {
        return "table [expr {min($index / 2, $table_count - 1)}]"
      }
      return "$kind [expr {$index eq {} ? 0 : $index}]"
    }
  }
  if {[string first . $name] >= 0} {
    return central
  }
  return ""
}

proc infer_slices {block} {
  set slices [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set slices [$inst getName] [slice_of_name [$inst getName]]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set slice [slice_of_name [$inst getName]]
    if {$slice ne ""} {
      dict set slices [$inst getName] $slice
    } else {
      lappend open $inst
    }
  }

  # readers of each gate's outputs
  set readers [dict create]
  foreach inst $open {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend names [[$pin getInst] getName]
        }
      }
    }
    dict set readers [$inst getName] [lsort -unique $names]
  }

  # A gate takes the slice of what its outputs compute: the slices of its readers, through
  # other gates, until nothing changes. A gate that feeds several slices, or only ports, is
  # left to the central units, so that the placer puts it between them.
  set reach [dict create]
  foreach inst $open {
    dict set reach [$inst getName] {}
  }
  for {set pass 0} {$pass < 100} {incr pass} {
    set changed 0
    dict for {name names} $readers {
      set found [dict get $reach $name]
      foreach reader $names {
        if {[dict exists $reach $reader]} {
          set more [dict get $reach $reader]
        } elseif {[dict exists $slices $reader]} {
          set more [list [dict get $slices $reader]]
        } else {
          continue
        }
        foreach slice $more {
          if {$slice ni $found} {
            lappend found $slice
            set changed 1
          }
        }
      }
      dict set reach $name $found
    }
    if {!$changed} {
      break
    }
  }
  dict for {name found} $reach {
    dict set slices $name [expr {[llength $found] == 1 ? [lindex $found 0] : "central"}]
  }
  return $slices
}

# Buffers that repair and the clock tree add belong to no group, and a region is closed to
# them, so legalizing would carry them out of the slice where they were placed. Each joins the
# group of the region that holds it first.
proc adopt_into_regions {block} {
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  if {[llength $boxes] == 0} {
    return 0
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}

proc legalize {} {
  set adopted [adopt_into_regions [ord::get_db_block]]
  if {$adopted} {
    puts "legalize: $adopted new cells joined the region that holds them"
  }
  detailed_placement
}
