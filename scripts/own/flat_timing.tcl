source [file join [file dirname [info script]] flat_link.tcl]
set reports $::env(OWN_REPORTS)
file mkdir $reports

# setup at the slow corner, hold at the fast one
set check [dict get {ss setup ff hold} $corner]
set delay [dict get {setup max hold min} $check]
set key flat_${check}_${corner}_$mode

set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
elapsed paths
if {[llength $path_ends] == 0} {
    puts "no constrained path"
    result 0 $key none >=0ps
    exit 1
}

# Path ends do not survive a later search, so the worst one is read at once.
set worst [lindex $path_ends 0]
set wns [sta::time_sta_ui [$worst slack]]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
unset path_ends worst
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]

set summary [open $reports/flat_${mode}_$corner.txt w]
puts $summary [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
puts $summary "worst path from $start"
puts $summary "             to $end"
puts $summary "tile instances: [llength $tiles]"
close $summary
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/flat_${mode}_$corner.rpt
report_tns -$delay -digits 1 >> $reports/flat_${mode}_$corner.rpt

result [expr {$wns >= 0}] $key [format %.1fps $wns] >=0ps
elapsed report
close $results
