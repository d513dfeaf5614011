source $::env(SCRIPTS_DIR)/load.tcl

# functional setup timing of the placed design at the slow corner
# The flow leaves scan_en open; here it is held at 0 as in the functional mode of sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -group_path_count 20 -format end >> $report
report_checks -from [get_ports enable] -format full -digits 1 >> $report
report_checks -from [get_ports profile*] -format full -digits 1 >> $report
report_checks -group_path_count 5 -format full -digits 1 -fields {fanout capacitance} >> $report

# cells by threshold flavour
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { dict incr counts $flavour }
}
set out [open $report a]
dict for {flavour count} $counts {
    puts $out [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $out
puts [exec head -30 $report]
