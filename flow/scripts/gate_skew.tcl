# clock gates whose enable misses setup
# A gate's clock pin is reached ahead of its registers by the gated tree
# below it, so a late enable, such as one that llr_tready steers, misses
# setup at the gate while the registers have slack. Each such gate gets
# delay stages ahead of its CLK pin, as many as its enable needs and its
# registers' launch slack allows, less the margin at both ends. A gate
# within the margin of its enable's setup counts as late too.
proc delay_gates_for_enable {block stage_master stage_delay margin prefix} {
    set master [[ord::get_db] findMaster $stage_master]
    set delayed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack eq "" || $slack >= $margin} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set room ""
        foreach iterm [clock_leaf_pins $output] {
            set register [[$iterm getInst] getName]
            foreach pin [get_pins -quiet $register/Q*] {
                set launch [get_property $pin slack_max]
                if {$room eq "" || $launch < $room} {
                    set room $launch
                }
            }
        }
        if {$room eq ""} {
            continue
        }
        set stages [expr {int(ceil((-$slack + $margin) / $stage_delay))}]
        set stages [expr {min($stages, int(floor(($room - $margin) / $stage_delay)))}]
        puts [format "clock gate %s: enable slack %.1f ps, registers' launch slack %.1f ps, %d delay stages" \
            $name $slack $room [expr {max($stages, 0)}]]
        if {$stages <= 0} {
            continue
        }
        delay_clock_pin $block [$inst findITerm CLK] $master $stages "${prefix}_$delayed"
        incr delayed
    }
    puts "clock gates delayed for their enables: $delayed"
}
