# clock pins left open by the tree builder
# The tree builder can drop a clock gate's CLK pin from its net (seen on one
# of the tile's 77 gates). Each open clock pin is joined to the net of the
# nearest connected clock pin of the same kind. The nets that gained a pin
# are returned, so that a routed database can route them again.
proc join_open_clock_pins {block} {
    set connected {}
    set open {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG|SDFH|DFF)} $master -> kind]} {
            continue
        }
        set pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        if {[$pin getNet] eq "NULL"} {
            lappend open [list $kind $x $y $pin]
        } else {
            dict lappend connected $kind [list $x $y [$pin getNet]]
        }
    }

    set touched {}
    foreach entry $open {
        lassign $entry kind x y pin
        set best ""
        set best_distance 0
        foreach candidate [dict get $connected $kind] {
            lassign $candidate other_x other_y net
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $pin connect $best
        lappend touched $best
        puts "clock pin [[$pin getInst] getName]/CLK joined to [$best getName]"
    }
    puts "open clock pins joined: [llength $open]"
    return [lsort -unique $touched]
}

# gated branches that arrive early
# The tree builder balances the clock gates' branches against the ungated
# registers only coarsely: in the tile one gate's registers arrived 30 ps
# ahead of the ungated mean, and a 20-level path from an ungated register
# into them missed setup by that much. After the tree, each gate whose
# registers' mean arrival (setup, slow corner, placement parasitics) lies
# more than the threshold ahead of the ungated registers' mean gets a chain
# of buffers ahead of its CLK pin, made by odb and placed at the gate.
proc clock_leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output ""
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            if {$output ne "" && $output ne "NULL"} {
                lappend pins {*}[clock_leaf_pins $output]
            }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc mean_register_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
            ![string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc delay_early_gates {block clock_port threshold stage_master stage_delay} {
    sta::worst_slack_cmd max
    set root [[$block findBTerm $clock_port] getNet]
    set ungated {}
    set gates {}
    foreach pin [clock_leaf_pins $root] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend gates [$pin getInst]
        } else {
            lappend ungated $pin
        }
    }
    set reference [mean_register_arrival $ungated]
    if {$reference eq ""} {
        error "no ungated register found under $clock_port"
    }
    puts [format "ungated registers under %s: %d, mean arrival %.1f ps" $clock_port [llength $ungated] $reference]
    set master [[ord::get_db] findMaster $stage_master]
    set delayed 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set mean [mean_register_arrival [clock_leaf_pins $output]]
        if {$mean eq ""} {
            continue
        }
        set early [expr {$reference - $mean}]
        if {$early <= $threshold} {
            continue
        }
        set stages [expr {max(1, int(round($early / $stage_delay)))}]
        set clock_pin [$gate findITerm CLK]
        set previous [$clock_pin getNet]
        $clock_pin disconnect
        lassign [$gate getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name "gate_delay_${delayed}_$stage"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set previous $net
        }
        $clock_pin connect $previous
        puts [format "clock gate %s: registers %.1f ps early, %d delay stages" [$gate getName] $early $stages]
        incr delayed
    }
    puts "early clock gates delayed: $delayed of [llength $gates]"
}
