# sinks cut into runs no wider than the span, along x, then each along y
proc clock_sink_groups {sinks span} {
    set groups {}
    foreach run [sink_runs $sinks 1 $span] {
        lappend groups {*}[sink_runs $run 2 $span]
    }
    return $groups
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc group_distance {driver group} {
    lassign [instance_centre $driver] driver_x driver_y
    lassign [group_centre $group] centre_x centre_y
    return [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
}

proc sink_runs {sinks axis span} {
    set runs {}
    set run {}
    foreach sink [lsort -integer -index $axis $sinks] {
        if {[llength $run] > 0 && [lindex $sink $axis] - [lindex $run 0 $axis] > $span} {
            lappend runs $run
            set run {}
        }
        lappend run $sink
    }
    lappend runs $run
    return $runs
}

# long leaf nets
# The tree builder does not hold its cluster diameter on the registers'
# leaves: leaf nets of up to 24 registers spanned up to 297 um of the spine,
# and their far registers saw clock slews over 200 ps (run top_cts_03). On
# every clock net that a buffer or a clock gate drives, clock pins that
# spread wider than the span are cut into groups no wider than that, first
# along x and then along y, and every group gets a buffer at its centre, so
# that every register pin of the net sees one stage more. Buffers on the
# net keep their place. A group farther than the reach from the driver gets
# repeaters along the way, no farther apart than the reach.
proc split_long_clock_leaves {block max_span buffer_name reach} {
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($max_span * $dbu)}]
    set step [expr {round($reach * $dbu)}]
    set master [[ord::get_db] findMaster $buffer_name]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]

    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm getSigType] in {POWER GROUND}} {
                continue
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set box [[$iterm getInst] getBBox]
                lappend sinks [list $iterm \
                    [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            continue
        }
        if {[$net getBTermCount] > 0 || [llength $sinks] == 0} {
            continue
        }
        set groups [clock_sink_groups $sinks $span]
        if {[llength $groups] > 1 || [group_distance $driver [lindex $groups 0]] > $step} {
            lappend leaves [list $net $driver $groups]
        }
    }

    set buffers 0
    set repeaters 0
    foreach leaf $leaves {
        lassign $leaf net driver groups
        lassign [instance_centre $driver] driver_x driver_y
        foreach group $groups {
            lassign [group_centre $group] centre_x centre_y
            set distance [group_distance $driver $group]
            set stages [expr {max(1, int(ceil(double($distance) / $step)))}]

            set previous $net
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set name "clock_leaf_buffer_${buffers}_$stage"
                set buffer [odb::dbInst_create $block $master $name]
                set output [odb::dbNet_create $block "${name}_net"]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $previous
                [$buffer findITerm Y] connect $output
                $buffer setLocation \
                    [expr {$driver_x + ($centre_x - $driver_x) * $stage / $stages - $half_width}] \
                    [expr {$driver_y + ($centre_y - $driver_y) * $stage / $stages - $half_height}]
                $buffer setPlacementStatus PLACED
                set previous $output
            }
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $previous
            }
            incr buffers
            incr repeaters [expr {$stages - 1}]
        }
    }
    puts "long clock leaves split: [llength $leaves], $buffers group buffers, $repeaters repeaters"
}

# widest leaf, um, over the clock pins of each clock net
proc report_clock_leaf_spans {block} {
    set dbu [$block getDbUnitsPerMicron]
    set widest 0
    set widest_net ""
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        incr leaves
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        if {$extent > $widest} {
            set widest $extent
            set widest_net [$net getName]
        }
    }
    puts [format "clock leaves: %d, widest %.1f um (%s)" $leaves [expr {double($widest) / $dbu}] $widest_net]
}
