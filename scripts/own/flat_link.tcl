set tile_module irc_tile
set top_module irc_top
set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set results [open $::env(OWN_RESULTS) a]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc result {ok key figure limit} {
    global results
    set line "[expr {$ok ? "PASS" : "FAIL"}] $key $figure $limit"
    puts $line
    puts $results $line
    flush $results
}

proc need {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "no $what at '$path'"
    }
    return $path
}

proc elapsed {step} {
    global started
    puts [format "%s: %.0f s" $step [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

set started [clock milliseconds]

# inputs, before the long steps
set tile_netlist [need $::env(OWN_TILE_NETLIST) "tile netlist"]
set top_netlist [need $::env(OWN_TOP_NETLIST) "top netlist"]
set tile_spef [need $::env(OWN_TILE_SPEF) "tile SPEF"]
set top_spef [need $::env(OWN_TOP_SPEF) "top SPEF"]
set sdc [need $::env(OWN_SDC) "SDC for $mode"]

suppress_msg 1212

# libraries of one corner, every Vt
# The clock gate's falling arc carries a condition that disables its default
# arc, so that a gate held open by ENA or SE passes no rising edge and its
# registers go untimed (scan shift). A run-time copy of each SEQ library
# without that condition is read instead.
set kit_corner [string toupper $corner]
set liberty_dir $::env(OWN_LIBERTY_DIR)
file mkdir $liberty_dir
foreach tag {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set library [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_${kit_corner}_nldm_${date}.lib*] 0]
        if {$family eq "SEQ"} {
            set copy $liberty_dir/[file tail $library]
            if {![file exists $copy] || [file mtime $copy] < [file mtime $library]} {
                set file [open $library]
                set text [read $file]
                close $file
                set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                if {$count == 0} {
                    error "no clock gate arc to mend in $library"
                }
                set file [open $copy.new w]
                puts -nonewline $file $text
                close $file
                file rename -force $copy.new $copy
            }
            set library $copy
        }
        read_liberty $library
    }
}
elapsed liberty

# netlists, linked flat with every tile instance
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $top_module
set tiles [get_cells -filter "ref_name == $tile_module" *]
if {[llength $tiles] == 0} {
    error "no $tile_module instance in $top_module"
}
if {[get_property [lindex $tiles 0] is_hierarchical] != 1} {
    error "$tile_module is not linked to its netlist"
}

# A top netlist written without the tile's Liberty names its bus pins bit by
# bit (.\re_data[0]), which the link drops with only a warning. Every tile
# input must therefore reach a net.
foreach tile $tiles {
    set open {}
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin direction] eq "input" && [$pin net] eq "NULL"} {
            lappend open [get_full_name $pin]
        }
    }
    if {[llength $open]} {
        error "[llength $open] inputs of [get_full_name $tile] are unconnected, such as [lrange $open 0 2]"
    }
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
puts "linked [llength $tiles] instances of $tile_module ([join $tile_names]), [sta::network_leaf_instance_count] leaf cells"
elapsed link

# parasitics, the tile's once for each instance
# The top's SPEF goes first. A net that crosses a tile's edge then joins the
# tile's part of it, while a tile's SPEF read first is replaced by the top's
# part alone.
read_spef $top_spef
foreach name $tile_names {
    read_spef -path $name $tile_spef
}
elapsed parasitics

# A SPEF whose names miss the netlist's is read with warnings only, so the
# drivers left without parasitics are counted.
set annotation $::env(OWN_REPORTS)/annotation_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers.\n((?: [^\n]*\n)*)Found (\d+) partially} $text -> unannotated listed partial]} {
    error "no annotation summary in $annotation"
}
set loaded {}
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set drivers [get_pins -quiet $name]
    foreach port [get_ports -quiet $name] {
        lappend drivers [[sta::top_instance] find_pin [get_name $port]]
    }
    if {[llength $drivers] == 0} {
        lappend loaded $name
    }
    foreach driver $drivers {
        if {[wire_loads $driver] > 0} {
            lappend loaded $name
        }
    }
}
puts "drivers without parasitics: $unannotated, of which [llength $loaded] have loads; $partial partly without"
if {[llength $loaded] || $partial > 0} {
    error "parasitics missing on loaded nets, such as [lrange $loaded 0 2]; see $annotation"
}

# constraints of the top, clocks propagated through the tiles
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
elapsed constraints
