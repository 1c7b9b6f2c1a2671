# functional constraints of the top with a setup uncertainty of 800 ps on
# core_clk, which leaves no register path of the design its period
source [expr {[info exists ::env(OWN_BASE_SDC)] ? $::env(OWN_BASE_SDC) : "constraints/irc_top.sdc"}]

set_clock_uncertainty -setup 800 [get_clocks core_clk]
