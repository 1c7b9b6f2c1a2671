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
