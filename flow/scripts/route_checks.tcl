# nets of fewer than two pins that carry global-route guides
# The global router skips a net of one pin and leaves its guides as they
# were, and the detailed router stops on such a net (DRT-0222). A clock
# buffer left driving nothing after a global route makes one, so the route
# stage stops here first, naming the nets.
proc check_single_pin_guides {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength [$net getGuides]] > 0} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] > 0} {
        error "[llength $nets] nets of fewer than two pins carry guides: [lrange $nets 0 9]"
    }
    puts "nets of fewer than two pins with guides: 0"
}
