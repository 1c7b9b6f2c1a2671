# hold margin at the registers that capture the tiles' outputs
# Hold at FF on the tiles' token outputs into the merge's column registers
# read 41 ps worse on the extracted wires than on the global route's (run
# top_route_03), and the routed top cannot take hold buffers without a
# second full detailed route (run top_route_04). Hold repair before the
# route therefore works to a larger uncertainty on the registers that a
# tile output reaches through at most the given number of cells. A pin's
# uncertainty replaces its clock's, so the figure is the total.
proc raise_tile_capture_hold_margin {block tile_master uncertainty depth} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }

    set clock_pins {}
    set seen {}
    for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set master [[$inst getMaster] getName]
                if {$master eq $tile_master || [string match ICG* $master]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend clock_pins "$name/CLK"
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }

    if {[llength $clock_pins] == 0} {
        error "no register captures a tile output"
    }
    foreach name $clock_pins {
        set_clock_uncertainty -hold $uncertainty [get_pins $name]
    }
    puts "hold uncertainty $uncertainty ps at [llength $clock_pins] registers fed by the tiles"
}

# hold margin at the tiles' inputs
# A tile checks its inputs at its clock pin, so the pin's hold uncertainty
# is raised to the given total, ps.
proc raise_tile_input_hold_margin {tile_master uncertainty} {
    set tile_clock_pins 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *]] {
        if {[get_property $pin lib_pin_name] eq "core_clk"} {
            set_clock_uncertainty -hold $uncertainty $pin
            incr tile_clock_pins
        }
    }
    if {$tile_clock_pins == 0} {
        error "no tile clock pin found"
    }
    puts "hold uncertainty $uncertainty ps at $tile_clock_pins tile clock pins"
}
