source [file join [file dirname [info script]] irc_top.sdc]

# The timing views leave the clock ports undriven, because write_timing_model
# would add the driver's delay to every arc of the model.
set_drive 0 [get_ports {core_clk fabric_clk}]
