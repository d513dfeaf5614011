source $::env(SCRIPTS_DIR)/load.tcl

# functional setup timing of the placed top at the slow corner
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

# enable and broadcast into every tile
# en_q and profile_q are registers at the spine centre. Their ordinary single-cycle paths end at the enable and
# profile pins of each tile, timed by the tile's own view.
set tiles [lsort [lmap cell [get_cells -filter "ref_name == dbp_tile" *] { get_full_name $cell }]]
set table [open $report a]
puts $table "\ntile    enable slack   profile slack (ps)"
foreach tile $tiles {
    set enable [get_property [get_pins $tile/enable] slack_max]
    set profile [tcl::mathfunc::min {*}[lmap pin [get_pins $tile/profile*] { get_property $pin slack_max }]]
    puts $table [format "%-28s %8.1f %8.1f" $tile $enable $profile]
}
close $table
foreach tile $tiles {
    report_checks -to [get_pins $tile/enable] -format full -fields {fanout capacitance} -digits 1 >> $report
    report_checks -to [get_pins $tile/profile*] -format full -fields {fanout capacitance} -digits 1 >> $report
}
report_checks -group_path_count 5 -format full -fields {fanout capacitance} -digits 1 >> $report

# functional paths alone
# The flow leaves scan_en free, so the figures above include its paths at the functional period. These hold it at
# 0, as functional operation does.
set_case_analysis 0 [get_ports scan_en]
set table [open $report a]
puts $table "\nwith scan_en held at 0"
close $table
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -group_path_count 10 -format end >> $report
puts [exec head -40 $report]
puts [exec grep -A9 "^tile " $report]
puts [exec grep -A3 "^with scan_en" $report]
