source [file join [file dirname [info script]] buffer_chain.tcl]

# hold on the scan links
# The top's chains link flops of neighbouring clock branches in 40 um bins,
# and at FF some ten thousand links missed hold after the tree, up to 141 ps.
# repair_timing stopped on the worst link (RSZ-0064) after a few hundred
# buffers. Each link that misses the margin gets a chain of delay cells
# right at its SI pin, sized from its slack; a scan input reaches nothing
# else, so the cells cost only shift-mode setup, which has ten times the
# period. The repair that follows mends what is left.
proc fix_scan_hold {block margin cell_name stage_delay max_stages} {
    sta::worst_slack_cmd min
    set master [[ord::get_db] findMaster $cell_name]
    set links 0
    set cells 0
    set worst ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
        if {$slack >= $margin} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set stages [expr {min($max_stages, int(ceil(($margin - $slack) / $stage_delay)))}]
        incr cells [llength [buffer_chain $block $iterm $master $stages "scan_hold_$links" [$inst getLocation]]]
        incr links
    }
    if {$worst eq ""} {
        set worst "none"
    }
    puts "scan links under the hold margin: $links, worst slack $worst ps, delay cells $cells"
}
