# constants behind inverters and buffers
# Synthesis leaves a few inverters and buffers whose input is a tie cell; the
# tile had 13 of them driving 1,317 multiplier inputs, at slews up to 1.8 ns
# (run tile_signoff_02), and neither repair_design nor repair_tie_fanout
# touches them. After placement, each is replaced at its place by a tie cell
# of the value that it gives, and a tie left without loads goes with its
# net; repair_tie_fanout then gives every pin a tie of its own. (Done on the
# routed tile instead, the router stopped on a pin without access point,
# DRT-1231, twice.) The nets that now hang on tie cells are returned.
proc replace_constant_drivers {block tie_high tie_low} {
    set high [[ord::get_db] findMaster $tie_high]
    set low [[ord::get_db] findMaster $tie_low]
    set replaced {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF)} $master -> kind]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL"} {
                continue
            }
            set value ""
            foreach iterm [$input getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [[$iterm getInst] getMaster]
                if {$driver eq $high} {
                    set value 1
                } elseif {$driver eq $low} {
                    set value 0
                }
            }
            if {$value eq ""} {
                continue
            }
            if {$kind eq "INV"} {
                set value [expr {1 - $value}]
            }
            set output [[$inst findITerm Y] getNet]
            lassign [$inst getLocation] x y
            set name [$inst getName]
            odb::dbInst_destroy $inst
            set tie [odb::dbInst_create $block [expr {$value ? $high : $low}] "${name}_tie"]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $output
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend replaced $output
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                set old [[lindex [$input getITerms] 0] getInst]
                odb::dbInst_destroy $old
                odb::dbNet_destroy $input
            }
            set changed 1
            break
        }
    }
    puts "constant inverters and buffers replaced by tie cells: [llength $replaced]"
    return $replaced
}

# every net that a tie cell drives
proc tie_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}
