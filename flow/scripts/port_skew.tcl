# clock arrivals at the port registers, on extracted wires
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of all the clock's registers, at every corner, the
# mean that the SDC's port budgets count from (the clock gates and the
# tiles left out). The balance stage works on the first global route's
# estimate; on the routed and extracted wires of run top_route_11 the
# registers behind five clock-gate clones arrived 45 to 93 ps off the port
# registers' mean at SS, two of them early (the RE registers in the
# ingress) and three late (the LLR registers in the merge), and sign-off
# read 81.0 ps against the limit of 50 (run top_signoff_10). These
# procedures find the registers, group them by the clock-tree node that
# clocks them, and move each group's node, or a single register, up its
# clock driver chain or behind delay stages, nearer the mean. They read the
# late arrival, which stands about 5% above the figure midway between the
# early and late arrivals that sign-off reads, so their spread is the
# larger of the two. Measured against the port registers' own mean, the
# worst late register read 5.9 and 8.4 ps under sign-off's figure (75.1
# against 81.0 ps, run top_signoff_10; 48.6 against 57.0 ps, run
# top_signoff_11).

source [file join [file dirname [info script]] buffer_chain.tcl]

# registers of the clock on paths from the inputs or to the outputs; clock
# gates, whose enables some inputs reach, are not registers here
proc port_registers {clock_name} {
    set found [dict create]
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [sta::sta_to_db_inst [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [sta::sta_to_db_inst [$pin instance]] 1
        }
    }
    set registers {}
    foreach inst [dict keys $found] {
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set pins [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $pins] != 1} {
            error "clock pin of [$inst getName] not found by the timer"
        }
        set clocks {}
        foreach clock [get_property $pins clocks] {
            lappend clocks [get_name $clock]
        }
        if {$clock_name in $clocks} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "no register of $clock_name lies on a port path"
    }
    return $registers
}

proc pin_arrival {inst pin} {
    set pins [get_pins -quiet "[$inst getName]/$pin"]
    if {[llength $pins] != 1} {
        error "pin [$inst getName]/$pin not found by the timer"
    }
    set arrival [get_property $pins arrival_max_rise]
    if {$arrival eq ""} {
        error "pin [$inst getName]/$pin has no arrival"
    }
    return $arrival
}

# every edge-triggered register of the clock, the clock gates and the
# tiles aside
proc clock_registers {clock_name} {
    set registers {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend registers $inst
    }
    if {[llength $registers] == 0} {
        error "no register of $clock_name found"
    }
    return $registers
}

proc mean_clock_arrival_of {registers} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [pin_arrival $inst CLK]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# the cell that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# what gates a clock net: "port NAME" through buffers, "gate NAME" below a
# clock gate, or "" where any other cell lies between
proc gating_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return "port [[lindex $ports 0] getName]"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate [$driver getName]"
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the cells that drive a net's clock, up to the port
proc clock_ancestors {net} {
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# the clock gate above a register, through buffers, or NULL
proc register_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# the clock input and output pin names of a tree node
proc node_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return {CLK GCLK}
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return {A Y}
    }
    return {CLK {}}
}

# the paths, with slack under the limit, ps, that enter or leave a group of
# registers (and a gate's enable): {kind slack far scan}, where kind is
# setup_in, hold_in, setup_out or hold_out and far is the register at the
# other end, or "" for a port, scan the register whose SI captures a scan
# link, or "", and credit the setup, ps, that an RVT gate's enable gains
# from its LVT twin in the Vt-swap stage; paths inside the group are left
# out
proc group_paths {node registers limit enable_credit} {
    set group [dict create]
    set captures {}
    foreach inst $registers {
        dict set group $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {$name eq "CLK"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/$name"]
            if {[llength $pin] == 1} {
                lappend captures $pin
            }
        }
    }
    if {[string match ICG* [[$node getMaster] getName]]} {
        lappend captures [get_pins "[$node getName]/ENA"]
    }
    set launches [get_cells -quiet [lmap inst $registers {$inst getName}]]
    set paths {}
    foreach {kind delay side} {setup_in max to hold_in min to setup_out max from hold_out min from} {
        set objects [expr {$side eq "to" ? $captures : $launches}]
        if {[llength $objects] == 0} {
            continue
        }
        set ends [find_timing_paths -path_delay $delay -$side $objects -slack_max $limit \
            -group_path_count 2000 -endpoint_path_count 20]
        foreach end $ends {
            set pin [get_property $end [expr {$side eq "to" ? "startpoint" : "endpoint"}]]
            set far ""
            if {![$pin is_top_level_port]} {
                set far [sta::sta_to_db_inst [$pin instance]]
                if {[dict exists $group $far]} {
                    continue
                }
            }
            # a scan link's capture register, whose SI can take delay cells,
            # and an RVT gate's enable, which the Vt-swap stage speeds
            set scan ""
            set credit 0.0
            set capture [get_property $end endpoint]
            if {![$capture is_top_level_port]} {
                set capture_pin [get_property $capture lib_pin_name]
                set capture_inst [sta::sta_to_db_inst [$capture instance]]
                if {$capture_pin eq "SI"} {
                    set scan $capture_inst
                } elseif {$capture_pin eq "ENA" && $kind eq "setup_in" &&
                    [string match ICG*_ASAP7_75t_R [[$capture_inst getMaster] getName]]} {
                    set credit $enable_credit
                }
            }
            lappend paths [list $kind [get_property $end slack] $far $scan $credit]
        }
    }
    return $paths
}

# whether a group's paths allow its clock to move by the shift, ps at SS,
# with the registers at their far ends moved as the shifts dict says; at
# FF a shift counts with the ratio. The clock path that a move makes
# private, of the given delay at SS, loses the common-path credit of the
# derate on every path that leaves the group, the share given of its
# delay. A path may not end under the margin unless it gets
# no worse.
# Returns {allowed scan_delays}: the delay cells, as a dict of register to
# stages, that the scan links which would miss hold need at their SI.
proc shift_allowed {paths shift uncommon shifts margin ratio derate_share scan_stage_delay scan_max_stages} {
    set loss [expr {$derate_share * $uncommon}]
    set scan_delays [dict create]
    foreach path $paths {
        lassign $path kind slack far scan credit
        set other [expr {$far ne "" && [dict exists $shifts $far] ? [dict get $shifts $far] : 0.0}]
        switch $kind {
            setup_in { set new [expr {$slack + $shift - $other - $loss + $credit}] }
            hold_in { set new [expr {$slack - ($shift - $other + $loss) * $ratio}] }
            setup_out { set new [expr {$slack + $other - $shift - $loss}] }
            hold_out { set new [expr {$slack - ($other - $shift + $loss) * $ratio}] }
        }
        if {$new < $slack && $new < $margin} {
            # A scan link that misses hold takes delay cells at its SI; a
            # scan input reaches nothing else, and shift mode has ten times
            # the period.
            if {$scan ne "" && [string match hold_* $kind]} {
                set stages [expr {int(ceil(($margin - $new) / $scan_stage_delay))}]
                if {$stages <= $scan_max_stages} {
                    if {![dict exists $scan_delays $scan] || [dict get $scan_delays $scan] < $stages} {
                        dict set scan_delays $scan $stages
                    }
                    continue
                }
            }
            return [list 0 {}]
        }
    }
    return [list 1 $scan_delays]
}

# every net of a clock's tree, below the port, through buffers and gates
proc clock_tree_nets {block port} {
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output NULL
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            }
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}

# clock nets that a node could move to: {net arrival uncommon}, with the
# arrival that the node would get and the delay of the clock path that the
# move would make private, both ps at SS. Up the node's own driver chain,
# past one to three buffers, the node keeps its wire and gains the passed
# buffers' delay. Nets elsewhere in the tree are not taken: moved to nets
# whose nearest sink lay within 60 um, two of the merge's gates came 32 ps
# later and 5 ps earlier than the 42 and 44 ps of advance that the sinks
# promised; and a move changes the load of both nets, which the plan does
# not count: two clock leaves moved for 7 ps stand at the ends of scan
# links that then missed hold at FF by 17.0 ps (runs top_route_12,
# top_signoff_11).
proc clock_net_candidates {node pin} {
    set current [[$node findITerm $pin] getNet]
    set root [gating_root $current]
    if {$root eq ""} {
        return {}
    }
    set arrival [pin_arrival $node $pin]
    set candidates {}
    set driver [net_driver $current]
    set chain {}
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set driver_out [pin_arrival $driver Y]
        set net $current
        for {set level 0} {$level < 3} {incr level} {
            set cell [net_driver $net]
            if {$cell eq "NULL" || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]] ||
                [string match *_trunk_* [$cell getName]]} {
                break
            }
            set net [[$cell findITerm A] getNet]
            set new_arrival [expr {$arrival + [pin_arrival $cell A] - $driver_out}]
            lappend candidates [list $net $new_arrival [expr {$arrival - $new_arrival}]]
            lappend chain $net
        }
    }
    return $candidates
}

# a chain of buffers ahead of a node's clock pin, at the node
proc delay_node {block node pin master stages prefix} {
    return [buffer_chain $block [$node findITerm $pin] $master $stages $prefix [$node getLocation] CLOCK]
}

# the port registers' spread about the mean of all the clock's registers,
# ps: {mean worst worst_name over}
proc port_skew_figures {clock_name registers window} {
    set mean [mean_clock_arrival_of [clock_registers $clock_name]]
    set worst 0.0
    set worst_name ""
    set over 0
    foreach inst $registers {
        set deviation [expr {[pin_arrival $inst CLK] - $mean}]
        if {abs($deviation) > abs($worst)} {
            set worst $deviation
            set worst_name [$inst getName]
        }
        if {abs($deviation) > $window} {
            incr over
        }
    }
    return [list $mean $worst $worst_name $over]
}
