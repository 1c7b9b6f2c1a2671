source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] .. top settings_cts.tcl]
source [file join [file dirname [info script]] .. top settings_route.tcl]

set_thread_count $route_threads
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set db [ord::get_db]

# edits of the generated patch
set patch_nets {}
set patch_cells {}
set touched_nets {}
set sweep_candidates {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
    }
}

proc forget {net} {
    global touched_nets
    set index [lsearch -exact $touched_nets $net]
    if {$index >= 0} {
        set touched_nets [lreplace $touched_nets $index $index]
    }
}

proc patch_net {name} {
    global block patch_nets
    if {![dict exists $patch_nets $name]} {
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
            error "cannot create net $name"
        }
        dict set patch_nets $name $net
    }
    return [dict get $patch_nets $name]
}

# the net on the first of these pins that the database still holds
proc patch_signal {pins} {
    global block
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "no pin of {$pins} is in the database"
}

proc patch_cell {name master_name out_pin out_net inputs} {
    global block db patch_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm $out_pin] connect $out_net
    touch $out_net
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend patch_cells $inst
}

proc drivers_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

proc patch_rename {old_name new_name} {
    global block
    set inst [$block findInst $old_name]
    if {$inst eq "NULL"} {
        error "no register $old_name"
    }
    $inst rename $new_name
}

proc patch_register_input {old_name new_name pin net} {
    global block sweep_candidates
    set inst [$block findInst $old_name]
    if {$inst eq "NULL"} {
        error "no register $old_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend sweep_candidates {*}[drivers_of $old_net]
        touch $old_net
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {$old_name ne $new_name} {
        $inst rename $new_name
    }
}

# the new root drives the output's net, so that its readers and the port
# buffers stay
proc patch_output {pins net} {
    global sweep_candidates
    set target [patch_signal $pins]
    foreach inst [drivers_of $target] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $target && [$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        lappend sweep_candidates $inst
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $target
    }
    forget $net
    odb::dbNet_destroy $net
    touch $target
}

# A removed register leaves its scan chain: the link from its output, a
# scan input or the first of the delay cells ahead of one, takes its own
# scan input.
proc leads_to_scan_input {net depth} {
    if {$depth > 20} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [leads_to_scan_input $out [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc patch_remove_register {name} {
    global block sweep_candidates
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {[llength [$output getBTerms]] > 0} {
        error "$name ends a scan chain at a port"
    }
    set relinked 0
    foreach iterm [$output getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $inst || [$iterm isOutputSignal]} {
            continue
        }
        set link [expr {[[$iterm getMTerm] getName] eq "SI"}]
        if {!$link && [regexp {^(BUF|HB)} [[$reader getMaster] getName]]} {
            set link [leads_to_scan_input [[$reader findITerm Y] getNet] 0]
        }
        if {$link} {
            puts "scan link of $name: [$reader getName] [[$iterm getMTerm] getName]"
            $iterm disconnect
            $iterm connect $scan_in
            incr relinked
        }
    }
    if {$relinked != 1} {
        error "$name feeds $relinked scan inputs"
    }
    touch $scan_in
    touch $output
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        lappend sweep_candidates {*}[drivers_of $data]
        touch $data
    }
    puts "register removed: $name, its scan link now from [$scan_in getName]"
    odb::dbInst_destroy $inst
}

# Cells without loads go, and their drivers become candidates in turn;
# registers, clock gates and the tiles stay.
proc patch_sweep {names} {
    global block sweep_candidates
    set queue $names
    foreach inst $sweep_candidates {
        lappend queue [$inst getName]
    }
    set removed 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                foreach driver [drivers_of $net] {
                    lappend queue [$driver getName]
                }
                touch $net
            }
        }
        puts "swept: $name [$master getName]"
        odb::dbInst_destroy $inst
        incr removed
        foreach net $outputs {
            forget $net
            odb::dbNet_destroy $net
        }
    }
    puts "cells swept: $removed"
}

# The edits and the legalization run inside the global router's incremental
# mode, so that the new nets get guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set patch_file $build_dir/patch.tcl
source $patch_file
puts "new cells: [llength $patch_cells], nets touched: [llength $touched_nets]"

# nets that the edits emptied go; every other touched net keeps a driver
foreach net $touched_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        forget $net
        odb::dbNet_destroy $net
    }
}
foreach net $touched_nets {
    if {[llength [drivers_of $net]] + [llength [$net getBTerms]] == 0} {
        error "net [$net getName] has no driver"
    }
}

# placement
# Each new cell starts at the mean of the cells that it connects to. Every
# other cell is locked while the new ones are legalized.
foreach inst $patch_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        error "[$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $patch_cells {
    lassign [$inst getLocation] x y
    puts "placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
check_placement -verbose

# routing
# The touched nets lose their wires and are routed again over the kept
# wiring. The router's passes also work on the violations that the detailed
# route left; the clean-up stage takes what remains.
set rerouted 0
foreach net $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# The router can stop with DRT-1231 on a pin of an untouched net that has
# lost its access point among the kept wires. The make rule then adds the
# pin to this list and runs the stage again, and its net loses its wires too.
set access_file $build_dir/reports/patch_access_pins.txt
if {[file exists $access_file]} {
    set file [open $access_file]
    foreach pin [split [string trim [read $file]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        set split [string last / $pin]
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            puts "pin without access: $pin, which the database does not hold"
            continue
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "pin without access: $pin, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        touch $net
        incr rerouted
    }
    close $file
}
global_route -end_incremental
puts "nets routed again: $rerouted"
foreach net $touched_nets {
    if {[llength [$net getGuides]] == 0} {
        error "net [$net getName] has no global route"
    }
}
set patch_route_iterations 4
detailed_route -output_drc $build_dir/reports/patch_drc.rpt -droute_end_iter $patch_route_iterations -verbose 1

set unrouted 0
foreach net $touched_nets {
    if {[$net getWire] eq "NULL"} {
        puts "net [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted touched nets have no wires after the route"
}

write_db $build_dir/patched.odb
