# setup and recovery paths of a routed layout at one period, written as json for scripts/speed_grade.py
set libraries [list $::env(SLOW_LIB)]
foreach library $::env(SRAM_LIBS) {
    lappend libraries $library
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(SPEED_ODB)
read_spef $::env(SPEED_SPEF)
set ::clock_tree_built 1
source $::env(SPEED_SDC)

# one path a failing endpoint, or every endpoint below the bound
set bound [expr {[info exists ::env(SPEED_SLACK_MAX)] ? $::env(SPEED_SLACK_MAX) : 0.0}]
report_wns
report_tns
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound \
    -fields {slew cap} -format json > $::env(SPEED_OUT)
