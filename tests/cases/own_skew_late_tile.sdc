# functional constraints of the top with the registers of tile 1 clocked
# 400 ps late, by a delay on the last wire of each clock pin
source [expr {[info exists ::env(OWN_BASE_SDC)] ? $::env(OWN_BASE_SDC) : "constraints/irc_top.sdc"}]

foreach pin [all_registers -clock_pins] {
    if {![string match {u_tile\[1\]/*} [get_full_name $pin]]} {
        continue
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set_assigned_delay -net -from [$edge from_pin] -to $pin 400
        }
    }
    $edges finish
}
