# cells that the layout added, by class: the clock tree, repair buffers, hold buffers and
# antenna diodes
set growth_classes {
  tree   {clock_* clkbuf_* clkinv_*}
  hold   {hold_* hold*}
  repair {rebuffer* load_slew* remap* input* output* max_cap* split* wire* antbuf* max_length*}
  diode  {ANTENNA_*}
}
proc growth_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create tree 0.0 hold 0.0 repair 0.0 diode 0.0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {class patterns} $::growth_classes {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
          break
        }
      }
      if {$matched} {
        set master [$inst getMaster]
        dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  set figures {}
  foreach {class area} $areas {
    lappend figures growth_${class}_um2 [format %.1f $area]
  }
  return $figures
}
