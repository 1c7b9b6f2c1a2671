# the cells from an output port back to its register through buffers and
# inverters, the register last, or an empty list
proc port_driver_chain {net} {
    set chain {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        lappend chain $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            return $chain
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# the clock gate behind a clock net, its clones counted as one
proc clock_gate_family {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [regsub {_clone[0-9]+$} [$inst getName] ""]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# stream registers left away from their port drivers
# The placement stage moves each LLR port's buffer, inverter and register
# to the spine's south edge above its pin, following the driver chain two
# cells deep. Where the repair inside timing-driven placement had put
# buffers into that chain, the register stayed where the placer left it,
# and u_merge/llr_tdata[12] stood in a channel at the die's south edge,
# 286 um from its pin, at -31.4 ps at global route (run top_route_09). A
# register farther than the reach from its port's buffer moves beside the
# inverter, the buffers between them go, and its clock pin moves to the
# clock net of the nearest port register behind the same gate or a clone.
proc pull_port_registers {block pattern reach_um} {
    set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
    set near {}
    set far {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        set chain [port_driver_chain [$bterm getNet]]
        if {[llength $chain] < 3} {
            continue
        }
        lassign [[lindex $chain 0] getLocation] px py
        set register [lindex $chain end]
        lassign [$register getLocation] rx ry
        if {abs($rx - $px) + abs($ry - $py) <= $reach} {
            set clock [[$register findITerm CLK] getNet]
            lappend near [list $rx $ry $clock [clock_gate_family $clock]]
        } else {
            lappend far $chain
        }
    }
    set moved 0
    foreach chain $far {
        set inverter [lindex $chain 1]
        set register [lindex $chain end]
        set buffers [lrange $chain 2 end-1]
        set single 1
        foreach buffer $buffers {
            if {[llength [[[$buffer findITerm Y] getNet] getITerms]] != 2} {
                set single 0
            }
        }
        set family [clock_gate_family [[$register findITerm CLK] getNet]]
        lassign [$inverter getLocation] x y
        set best ""
        set best_distance ""
        foreach entry $near {
            lassign $entry nx ny clock entry_family
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$entry_family eq $family && ($best eq "" || $distance < $best_distance)} {
                set best $clock
                set best_distance $distance
            }
        }
        if {!$single || $best eq ""} {
            puts "port register [$register getName]: left in place"
            continue
        }
        foreach buffer $buffers {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        lassign [$register getLocation] rx ry
        $register setLocation $x $y
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "port register %s: moved %.1f um beside its inverter, %d buffers removed, clock from %s" \
            [$register getName] [expr {double(abs($rx - $x) + abs($ry - $y)) / [$block getDbUnitsPerMicron]}] \
            [llength $buffers] [$best getName]]
        incr moved
    }
    puts "port registers moved to their drivers: $moved"
}
