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
