# usage: tclsh tests/cases/own_stand_in.tcl TILE_NETLIST OUT_DIR [COPIES]
# A small irc_top for the flat link: COPIES instances of the tile netlist's
# irc_tile named as in the top, every input common to all copies and every
# output brought out per instance, and a SPEF of the wrapper whose nets are
# ideal wires, a negligible resistance from each port to its pins. A net with
# no resistance would leave the tiles' parts of it unjoined. The tile's own
# constraints then serve as the wrapper's.
lassign $argv netlist out copies
if {$copies eq ""} {
    set copies 2
}
file mkdir $out

set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction $range $name]
    } elseif {[string match *_ASAP7_* $line]} {
        break
    }
}
close $file
if {[llength $ports] == 0} {
    error "no port of irc_tile in $netlist"
}

set names {}
set declarations {}
foreach port $ports {
    lassign $port direction range name
    if {$direction eq "input"} {
        lappend names $name
        lappend declarations " input $range $name;"
        continue
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend names ${name}_$copy
        lappend declarations " output $range ${name}_$copy;"
    }
}

set verilog [open $out/irc_top.v w]
puts $verilog "module irc_top ([join $names {, }]);"
puts $verilog [join $declarations \n]
for {set copy 0} {$copy < $copies} {incr copy} {
    set connections {}
    foreach port $ports {
        lassign $port direction range name
        lappend connections "    .$name\([expr {$direction eq "input" ? $name : "${name}_$copy"}]\)"
    }
    puts $verilog " irc_tile \\u_tile\[$copy\]  (\n[join $connections ,\n]);"
}
puts $verilog "endmodule"
close $verilog

proc bits {range name} {
    if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        return [list $name]
    }
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set spef [open $out/irc_top.spef w]
puts $spef {*SPEF "ieee 1481-1999"
*DESIGN "irc_top"
*DATE "stand-in"
*VENDOR "none"
*PROGRAM "own_stand_in.tcl"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS}
foreach port $ports {
    lassign $port direction range name
    if {$direction eq "input"} {
        foreach bit [bits $range $name] {
            puts $spef "$bit I"
        }
    } else {
        for {set copy 0} {$copy < $copies} {incr copy} {
            foreach bit [bits $range ${name}_$copy] {
                puts $spef "$bit O"
            }
        }
    }
}
foreach port $ports {
    lassign $port direction range name
    foreach bit [bits $range $name] {
        if {$direction eq "input"} {
            puts $spef "\n*D_NET $bit 0\n*CONN\n*P $bit I"
            for {set copy 0} {$copy < $copies} {incr copy} {
                puts $spef "*I u_tile\\\[$copy\\\]:$bit I"
            }
            puts $spef "*RES"
            for {set copy 0} {$copy < $copies} {incr copy} {
                puts $spef "[expr {$copy + 1}] $bit u_tile\\\[$copy\\\]:$bit 0.0001"
            }
            puts $spef "*END"
            continue
        }
        for {set copy 0} {$copy < $copies} {incr copy} {
            regsub {^(\w+)} $bit "\\1_$copy" net
            puts $spef "\n*D_NET $net 0\n*CONN\n*P $net O\n*I u_tile\\\[$copy\\\]:$bit O"
            puts $spef "*RES\n1 u_tile\\\[$copy\\\]:$bit $net 0.0001\n*END"
        }
    }
}
close $spef
