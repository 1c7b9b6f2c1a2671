source [file join [file dirname [info script]] flat_link.tcl]
set reports $::env(OWN_REPORTS)
file mkdir $reports
set skew_limit 100.0

# core_clk latency at every register, tiles and top together
set latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend latencies [list $arrival [get_full_name $pin]]
    }
}
elapsed latencies
if {[llength $latencies] < 2} {
    result 0 clock_skew none <=100ps
} else {
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set report [open $reports/latency_${mode}_$corner.txt w]
    puts $report [format "core_clk late latency at %d register clock pins" [llength $latencies]]
    puts $report [format "earliest %.1f ps %s" $earliest $earliest_pin]
    puts $report [format "latest %.1f ps %s" $latest $latest_pin]
    set groups {}
    foreach entry $latencies {
        set group top
        foreach name $tile_names {
            if {[string first $name/ [lindex $entry 1]] == 0} {
                set group $name
                break
            }
        }
        dict lappend groups $group [lindex $entry 0]
    }
    dict for {group values} $groups {
        puts $report [format "%-12s %6d registers, %.1f to %.1f ps" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    close $report
    set spread [expr {$latest - $earliest}]
    result [expr {$spread <= $skew_limit}] clock_skew [format %.1fps $spread] <=100ps
}

# worst skew between launching and capturing registers of timed paths
# report_clock_skew fails with -clocks in this OpenSTA, so every clock is
# reported and the core_clk section is read back. The figure is the setup
# skew less the clock uncertainty, which report_clock_skew adds in. Its
# targets include clock gates, whose clock pins sit early in the tree. The
# hold report is kept for reference only, since it adds the common-path
# credit (CRPR) with the sign that widens the skew.
set skew_report $reports/clock_skew_${mode}_$corner.rpt
report_clock_skew -setup -digits 1 > $skew_report
set file [open $skew_report]
set text [read $file]
close $file
report_clock_skew -hold -digits 1 >> $skew_report
set pair_skew ""
set number {\s*(-?[0-9.]+)}
if {[regexp "Clock core_clk\n$number source latency\[^\n\]*\n$number target latency\[^\n\]*\n(?:\[^\n\]*uncertainty\n)?$number CRPR" $text -> source target crpr]} {
    set pair_skew [expr {$source + $target + $crpr}]
}
if {$pair_skew eq ""} {
    result 0 clock_skew_pairs none <=100ps
} else {
    result [expr {$pair_skew <= $skew_limit}] clock_skew_pairs [format %.1fps $pair_skew] <=100ps
}
elapsed skew
close $results
