# the clock port behind a clock net through buffers alone, or nothing
# when a gate or any other cell lies between
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the register behind a net, through buffers
proc driving_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Database names keep the netlist's escaped brackets, which the timer's
# patterns take as they are.
proc clock_arrival {pin} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        error "clock pin $pin not found"
    }
    return [get_property $pins arrival_max_rise]
}

# port registers clocked off their stream's mean
# u_merge/llr_tvalid hung with eight other registers on a long-wire buffer
# at the far end of its clock leaf and was clocked 78 ps after the mean of
# the port registers, against a limit of 50 ps (run top_signoff_02), and
# 81 ps after it once that leaf was split (run top_cts_04). A stream
# register farther than the target from its stream's mean moves to the
# ungated clock net nearby whose registers are clocked nearest that mean.
proc move_port_registers_to_mean {block patterns target reach_um} {
    sta::worst_slack_cmd max
    foreach pattern $patterns {
        set arrivals [dict create]
        foreach port [$block getBTerms] {
            if {[$port getIoType] ne "OUTPUT" || ![string match $pattern [$port getName]]} {
                continue
            }
            set driver [driving_register [$port getNet]]
            if {$driver ne ""} {
                dict set arrivals $driver [clock_arrival $driver/CLK]
            }
        }
        if {[dict size $arrivals] == 0} {
            error "no registers drive the ports $pattern"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        dict for {name arrival} $arrivals {
            if {abs($arrival - $mean) <= $target} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "port register $name is not in the database"
            }
            lassign [$inst getLocation] x y
            set root [clock_root [[$inst findITerm CLK] getNet]]
            set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
            set candidates [dict create]
            foreach other [$block getInsts] {
                set clock [$other findITerm CLK]
                if {$clock eq "NULL" || [$clock getNet] eq "NULL" || $other eq $inst} {
                    continue
                }
                lassign [$other getLocation] ox oy
                if {abs($ox - $x) + abs($oy - $y) > $reach} {
                    continue
                }
                dict lappend candidates [[$clock getNet] getName] [clock_arrival [$other getName]/CLK]
            }
            set best ""
            set best_error [expr {abs($arrival - $mean)}]
            dict for {net_name values} $candidates {
                set net [$block findNet $net_name]
                if {$root eq "" || [clock_root $net] ne $root} {
                    continue
                }
                set candidate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                if {abs($candidate - $mean) < $best_error} {
                    set best $net
                    set best_error [expr {abs($candidate - $mean)}]
                }
            }
            if {$best eq ""} {
                puts [format "port register %s: clock at %.1f ps, mean %.1f ps, no better net in reach" $name $arrival $mean]
                continue
            }
            set clock [$inst findITerm CLK]
            $clock disconnect
            $clock connect $best
            puts [format "port register %s: clock at %.1f ps, mean %.1f ps, moved to %s (%.1f ps off)" \
                $name $arrival $mean [$best getName] $best_error]
        }
    }
}
