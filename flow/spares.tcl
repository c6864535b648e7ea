# spare clusters, placed after the chains are stitched so that no spare register joins one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register positions
# Global placement leaves some registers over the macros, so the positions are taken once the
# cells are legal. From the rough places a cluster's site lay inside a bank SRAM, and the
# legalizer moved the cluster 235 um away from the registers it was meant for.
detailed_placement
set points {}
foreach inst [$block getInsts] {
  if {[regexp $spare_register_pattern [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}
set point_count [expr {[llength $points] / 2}]

# buckets of one radius, so a site looks at its own and the eight around it
set bucket_size $spare_radius
set buckets [dict create]
for {set index 0} {$index < $point_count} {incr index} {
  set x [lindex $points [expr {2 * $index}]]
  set y [lindex $points [expr {2 * $index + 1}]]
  dict lappend buckets [list [expr {int($x / $bucket_size)}] [expr {int($y / $bucket_size)}]] $index
}

proc points_within {site} {
  upvar 1 points points buckets buckets bucket_size bucket_size spare_radius radius covered covered
  lassign $site cx cy
  set found {}
  set bx [expr {int($cx / $bucket_size)}]
  set by [expr {int($cy / $bucket_size)}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets [list $i $j]]} continue
      foreach index [dict get $buckets [list $i $j]] {
        if {[info exists covered($index)]} continue
        set dx [expr {[lindex $points [expr {2 * $index}]] - $cx}]
        set dy [expr {[lindex $points [expr {2 * $index + 1}]] - $cy}]
        if {$dx * $dx + $dy * $dy <= $radius * $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# macros with their halos, where no cluster can stand
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
proc in_halo {x y} {
  foreach box $::halo_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# greedy cover
# Candidate sites are the registers' positions on a coarse grid. A grid point in a macro's halo
# gives way to the register's own position, since the legalizer would move the cluster out of
# the halo. Counts only fall as registers are covered, so a site is recounted only when it comes
# to the top.
set candidates [dict create]
for {set index 0} {$index < $point_count} {incr index} {
  set x [expr {$spare_grid * round([lindex $points [expr {2 * $index}]] / $spare_grid)}]
  set y [expr {$spare_grid * round([lindex $points [expr {2 * $index + 1}]] / $spare_grid)}]
  if {[in_halo $x $y] || [in_halo $x [expr {$y + 2 * $spare_row_height}]]} {
    set x [expr {round([lindex $points [expr {2 * $index}]])}]
    set y [expr {round([lindex $points [expr {2 * $index + 1}]])}]
  }
  dict set candidates [list $x $y] 1
}
array unset covered
set queue {}
foreach site [dict keys $candidates] {
  lappend queue [list [llength [points_within $site]] $site]
}
set queue [lsort -integer -decreasing -index 0 [lsort -real -index {1 1} [lsort -real -index {1 0} $queue]]]
set sites {}
while {[llength $queue] && [array size covered] < $point_count} {
  set top [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set found [points_within [lindex $top 1]]
  set count [llength $found]
  if {$count == 0} continue
  set next [expr {[llength $queue] ? [lindex $queue 0 0] : 0}]
  if {$count >= $next} {
    lappend sites [lindex $top 1]
    foreach index $found {
      set covered($index) 1
    }
  } else {
    set position [lsearch -integer -index 0 -bisect -decreasing $queue $count]
    set queue [linsert $queue [expr {$position + 1}] [list $count [lindex $top 1]]]
  }
}

# redundant sites
# The greedy cover leaves some sites whose registers all lie within reach of other sites too.
# The last sites chosen are tried first, and a site goes when every register it covers keeps
# another site.
array unset covered
array set cover_count {}
set site_points [dict create]
foreach site $sites {
  set found [points_within $site]
  dict set site_points $site $found
  foreach index $found {
    incr cover_count($index)
  }
}
set kept {}
foreach site [lreverse $sites] {
  set needed 0
  foreach index [dict get $site_points $site] {
    if {$cover_count($index) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $site
  } else {
    foreach index [dict get $site_points $site] {
      incr cover_count($index) -1
    }
  }
}
puts "spares [expr {[llength $sites] - [llength $kept]}] of [llength $sites] sites redundant"
set sites [lreverse $kept]

# cells of one cluster, two rows of them about the site
set cluster_masters {}
set cluster_width 0.0
foreach {name count} $spare_cluster {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name not in the library"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cluster_masters $master
    set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
  }
}
set tie [[ord::get_db] findMaster $tie_master]
set cluster_width [expr {$cluster_width + [$tie getWidth] / double($dbu)}]
set row_height [expr {[[lindex $cluster_masters 0] getHeight] / double($dbu)}]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set core [$block getCoreArea]

set spare_area 0.0
set cluster 0
foreach site $sites {
  lassign $site cx cy
  puts [format "spares site %d at %.0f %.0f" $cluster $cx $cy]
  set low [odb::dbNet_create $block ${spare_prefix}${cluster}_lo]
  set high [odb::dbNet_create $block ${spare_prefix}${cluster}_high]
  set cells [concat [list $tie] $cluster_masters]
  set x0 [expr {$cx - $cluster_width / 4.0}]
  set x $x0
  set row 0
  set kinds [dict create]
  foreach master $cells {
    set kind [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
    set n [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$n + 1}]
    set inst [odb::dbInst_create $block $master ${spare_prefix}${cluster}_${kind}_$n]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$row == 0 && $x + $width > $x0 + $cluster_width / 2.0} {
      set row 1
      set x $x0
    }
    set px [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
    set py [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round(($cy + $row * $row_height) * $dbu)))}]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]

    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      set iterm [$inst findITerm $pin]
      if {$master eq $tie} {
        if {$pin eq "LO"} { $iterm connect $low }
        if {$pin eq "HI"} { $iterm connect $high }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin in $spare_high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    if {![regexp $spare_register_pattern [$master getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [list [$low getName] [$high getName]]]
  incr cluster
}
global_connect
puts [format "spares %d clusters, %.1f um2, %d registers covered at %.0f um" \
  $cluster $spare_area $point_count $spare_radius]
