# violations and signal nets in a report of the router
proc router_report {block report} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "the router's report names net $name, which the database does not hold"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
    return [list $violations $nets]
}

# bounding boxes of the violations in a report of the router, um
proc router_boxes {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# signal nets on the cells that lie within grow um of a box
proc nets_near {block boxes grow} {
    set dbu [$block getDbUnitsPerMicron]
    set windows {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend windows [list [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
            [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
    }
    set nets {}
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        set ix0 [$bbox xMin]; set iy0 [$bbox yMin]; set ix1 [$bbox xMax]; set iy1 [$bbox yMax]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$ix0 <= $wx1 && $ix1 >= $wx0 && $iy0 <= $wy1 && $iy1 >= $wy0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                        lappend nets $net
                    }
                }
                break
            }
        }
    }
    return $nets
}

# Rounds of routing again over the kept wiring, from a report of the router
# with its violations and signal nets: first the nets that it names, then
# every signal net of the cells within 1 um, then 3 um, of its violations.
# Each round's route stops after end_iter passes, so that a round that
# cannot remove its last violations hands them to the next, wider one.
# Returns the violations left and the rounds made.
proc clean_rounds {block report violations nets report_prefix end_iter} {
    set round 0
    foreach grow {0 1 3} {
        if {$violations == 0} {
            break
        }
        incr round
        if {$grow > 0} {
            set nets [nets_near $block [router_boxes $report] $grow]
        }
        if {[llength $nets] == 0} {
            error "$violations router violations name no signal net"
        }
        puts "round $round: [llength $nets] signal nets routed again"
        global_route -start_incremental
        foreach net $nets {
            puts "routed again: [$net getName]"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set report ${report_prefix}_$round.rpt
        detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
        lassign [router_report $block $report] violations nets
        puts "router violations after round $round: $violations"
    }
    return [list $violations $round]
}
