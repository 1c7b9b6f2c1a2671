source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]
source [file join [file dirname [info script]] .. top settings_eco.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/cleaned.odb
set block [ord::get_db_block]
set_thread_count $route_threads

set spef $build_dir/reports/clock_eco_routed.spef
read_routed_parasitics $spef
set ::clock_tree_built 1
read_sdc_checked constraints/irc_top.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set registers [port_registers core_clk]
lassign [port_skew_figures core_clk $registers $clock_eco_window] mean worst worst_name over
puts [format "port registers of core_clk: %d, mean clock arrival %.1f ps at SS (port registers alone %.1f ps), worst %+.1f ps at %s, %d over %.0f ps" \
    [llength $registers] $mean [mean_clock_arrival_of $registers] $worst $worst_name $over $clock_eco_window]

# groups: the clock gate above a port register, or the buffer that drives
# its clock leaf where no gate is above it, when port registers are at
# least the given share of that node's registers, else the register itself
set gate_groups [dict create]
set single {}
foreach inst $registers {
    set gate [register_gate $inst]
    if {$gate eq "NULL"} {
        set gate [net_driver [[$inst findITerm CLK] getNet]]
    }
    dict lappend gate_groups $gate $inst
}
set port_set [dict create]
foreach inst $registers {
    dict set port_set $inst 1
}
set moves {}
dict for {node members} $gate_groups {
    lassign [node_pins $node] in_pin out_pin
    set below {}
    foreach iterm [clock_leaf_pins [[$node findITerm $out_pin] getNet]] {
        lappend below [$iterm getInst]
    }
    set ports_below 0
    foreach inst $below {
        if {[dict exists $port_set $inst]} {
            incr ports_below
        }
    }
    if {[llength $below] > 0 && $ports_below >= $clock_eco_node_share * [llength $below]} {
        lappend moves [list $node $in_pin $below $ports_below]
    } else {
        foreach inst $members {
            lappend moves [list $inst CLK [list $inst] 1]
        }
    }
}

# Each node or register whose port registers lie outside the window moves
# up its clock driver chain, or gets the delay stages, as far as brings
# them nearest the mean, where no path that enters or leaves its registers gets worse and
# ends under the margin. Groups that move the same way keep the paths
# between them, so the choice is made three times over, each time with the
# other groups' last choices in place.
set stage_master [[ord::get_db] findMaster $clock_eco_stage_cell]
set movers {}
foreach move $moves {
    lassign $move node pin below ports_below
    set low ""
    set high ""
    foreach inst $below {
        if {![dict exists $port_set $inst]} {
            continue
        }
        set deviation [expr {[pin_arrival $inst CLK] - $mean}]
        if {$low eq "" || $deviation < $low} {
            set low $deviation
        }
        if {$high eq "" || $deviation > $high} {
            set high $deviation
        }
    }
    if {max(abs($low), abs($high)) <= $clock_eco_window} {
        continue
    }
    set arrival [pin_arrival $node $pin]
    set options {}
    foreach candidate [clock_net_candidates $node $pin] {
        lassign $candidate net net_arrival uncommon
        lappend options [list net $net [expr {$net_arrival - $arrival}] $uncommon]
    }
    for {set stages 1} {$stages <= $clock_eco_max_stages} {incr stages} {
        set delay [expr {$stages * $clock_eco_stage_delay}]
        lappend options [list stages $stages $delay $delay]
    }
    lappend movers [list $node $pin $below $ports_below $low $high $options \
        [group_paths $node $below $clock_eco_limit $clock_eco_enable_credit]]
}
set shifts [dict create]
set choices [dict create]
foreach pass {1 2 3} {
    foreach mover $movers {
        lassign $mover node pin below ports_below low high options paths
        foreach inst $below {
            dict unset shifts $inst
        }
        set best ""
        set best_cost [expr {max(abs($low), abs($high)) - $clock_eco_gain}]
        foreach option $options {
            lassign $option kind target shift uncommon
            set cost [expr {max(abs($low + $shift), abs($high + $shift))}]
            if {$cost >= $best_cost} {
                continue
            }
            lassign [shift_allowed $paths $shift $uncommon $shifts $clock_eco_margin $clock_eco_fast_ratio \
                $clock_eco_derate_share $scan_hold_stage $scan_hold_stages] allowed scan_delays
            if {$allowed} {
                set best $option
                set best_cost $cost
            }
        }
        dict set choices $node $best
        if {$best ne ""} {
            foreach inst $below {
                dict set shifts $inst [lindex $best 2]
            }
        }
    }
}
# A choice made before a later group's last one is kept only if it still
# holds with every final choice in place; a choice that is dropped can undo
# others, so this repeats until nothing changes.
set dropped 1
while {$dropped} {
    set dropped 0
    set scan_links [dict create]
    foreach mover $movers {
        lassign $mover node pin below ports_below low high options paths
        set best [dict get $choices $node]
        if {$best eq ""} {
            continue
        }
        foreach inst $below {
            dict unset shifts $inst
        }
        lassign [shift_allowed $paths [lindex $best 2] [lindex $best 3] $shifts $clock_eco_margin \
            $clock_eco_fast_ratio $clock_eco_derate_share $scan_hold_stage $scan_hold_stages] allowed scan_delays
        if {$allowed} {
            foreach inst $below {
                dict set shifts $inst [lindex $best 2]
            }
            dict for {inst stages} $scan_delays {
                if {![dict exists $scan_links $inst] || [dict get $scan_links $inst] < $stages} {
                    dict set scan_links $inst $stages
                }
            }
        } else {
            puts "[$node getName]/$pin: its choice no longer holds, dropped"
            dict set choices $node ""
            set dropped 1
        }
    }
}
set plan {}
foreach mover $movers {
    lassign $mover node pin below ports_below low high options paths
    set best [dict get $choices $node]
    set text [format "%s/%s: %d registers, %d on ports, %+.1f to %+.1f ps off the mean, %d paths in and out under %.0f ps" \
        [$node getName] $pin [llength $below] $ports_below $low $high [llength $paths] $clock_eco_limit]
    if {$best eq ""} {
        puts "$text: no move"
        continue
    }
    lassign $best kind target shift uncommon
    set after [expr {max(abs($low + $shift), abs($high + $shift))}]
    if {$kind eq "net"} {
        puts [format "%s: to %s, %+.1f ps, %.1f ps of private clock path, %.1f ps off after" \
            $text [$target getName] $shift $uncommon $after]
    } else {
        puts [format "%s: %d delay stages, %+.1f ps, %.1f ps off after" $text $target $shift $after]
    }
    lappend plan [list $node $pin $kind $target]
}
puts "clock moves: [llength $plan]"
dict for {inst stages} $scan_links {
    puts "scan link into [$inst getName]/SI: $stages delay cells"
}
puts "scan links that take delay cells: [dict size $scan_links]"

# The moves are made and routed in a session of its own: after extraction
# in the same session, the detailed router took every net for unrouted and
# routed the whole top over its wires (4,720,287 violations in its first
# pass, then a crash in its connectivity check).
file delete -force $build_dir/reports/clock_eco_access_pins.txt
set file [open $build_dir/clock_eco_plan.tcl w]
puts $file "# clock moves of the port registers, made by flow/scripts/top_clock_eco.tcl"
puts $file "set clock_moves {"
foreach entry $plan {
    lassign $entry node pin kind target
    puts $file "    [list [list [$node getName] $pin $kind [expr {$kind eq "net" ? [$target getName] : $target}]]]"
}
puts $file "}"
puts $file "set scan_link_delays {"
dict for {inst stages} $scan_links {
    puts $file "    [list [list [$inst getName] $stages]]"
}
puts $file "}"
close $file
file delete $spef

