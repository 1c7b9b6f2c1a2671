read_db $::env(SCAN_FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(SCAN_FAULT)
set chain $::env(SCAN_FAULT_CHAIN)
set position $::env(SCAN_FAULT_POSITION)

# next scan flop along a chain, through repair buffers and inverters
proc successor {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    error "chain $::chain ends at net [$net getName]"
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set count 0} {$count < $position} {incr count} {
    set flop [[successor $net] getInst]
    set net [[$flop findITerm QN] getNet]
}

switch $fault {
    enable {
        # scan enable of the flop tied low, so it captures D while shifting
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
        set low [odb::dbNet_create $block scan_fault_low]
        [$tie findITerm L] connect $low
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $low
        puts "fault: SE of [$flop getName] (chain $chain, flop $position) tied low"
    }
    cut {
        set cut [successor $net]
        $cut disconnect
        puts "fault: SI of [[$cut getInst] getName] cut from net [$net getName] (chain $chain after flop $position)"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(SCAN_FAULT_OUT)
