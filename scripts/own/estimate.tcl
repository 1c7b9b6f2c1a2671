set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database $::env(OWN_DB)
set netlist $::env(OWN_NETLIST)
set spef $::env(OWN_SPEF)
file mkdir [file dirname $netlist] [file dirname $spef]

suppress_message STA 1212
foreach tag {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_SS_nldm_${date}.lib*]
    }
}

# A hardened tile needs its Liberty view, or its bus pins are written bit by
# bit and no longer match the tile netlist's ports.
if {[info exists ::env(OWN_MACRO_LIBS)]} {
    foreach library $::env(OWN_MACRO_LIBS) {
        read_liberty $library
    }
}
read_db $database

# wires from the placement, as the flow estimates them, with the clock
# nets on the layer that the level's clock-tree stage counts them on
source $platform_dir/setRC.tcl
source $::env(OWN_CTS_SETTINGS)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
