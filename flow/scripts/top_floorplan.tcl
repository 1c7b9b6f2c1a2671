source [file join [file dirname [info script]] top_setup.tcl]

define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_verilog $build_dir/synth.v
link_design irc_top
read_sdc constraints/irc_top.sdc
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc snap {value grid {mode round}} {
    global dbu
    set steps [expr {$value / $grid}]
    set steps [dict get [list \
        floor [expr {floor($steps + 1e-6)}] \
        ceil [expr {ceil($steps - 1e-6)}] \
        round [expr {round($steps)}]] $mode]
    expr {round($steps * $grid * $dbu) / double($dbu)}
}

# scan flops
# Every DFFHQN but the reset synchronizers' becomes the SDFH of the same drive
# and Vt, with SE on scan_en. SDFH has more pins, so swapMaster refuses it and
# each flop is rebuilt under its own name. SI stays open until the chains are
# stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_([LR])$} $name -> flop vt]} {
        continue
    }
    set inst_name [$inst getName]
    set plain 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $inst_name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend exempt $inst_name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster "[dict get $scan_swap $flop]_ASAP7_75t_$vt"] $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped, plain: [lsort $exempt]"
if {[llength $exempt] != 2 * [llength $scan_exempt]} {
    error "expected two synchronizer flops for each of $scan_exempt, found [llength $exempt]"
}

# tiles, in the order of the data flow
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "no tile index in [$inst getName]"
        }
        lappend tiles [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
set num_tiles [llength $tiles]
if {$num_tiles % 2 || $num_tiles < 12 || $num_tiles > 16} {
    error "$num_tiles tiles, expected an even count from 12 to 16"
}
set columns [expr {$num_tiles / 2}]
set master [$db findMaster $tile_master]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]

# die from the tile outline
# Width is the margins, the tile columns and the channels. Height follows from
# the aspect ratio, and the spine takes what the two tile rows leave. Rows
# span the tile rows and the spine from the west margin to the east tiles, so
# the north, south and east margins hold no cells.
set column_pitch [snap [expr {$tile_width + $channel}] $tile_grid floor]
set first_x [snap $margin_west $tile_grid ceil]
set last_x [expr {$first_x + ($columns - 1) * $column_pitch}]
set die_width [snap [expr {$last_x + $tile_width + $margin_east}] $site_width ceil]
set die_height [snap [expr {$die_width / $aspect_ratio}] [expr {1.0 / $dbu}]]
set south_y [snap $margin_south $row_height ceil]
set north_y [expr {$south_y + [snap [expr {$die_height - $margin_north - $tile_height - $south_y}] $row_height floor]}]
set spine_height [expr {$north_y - $south_y - $tile_height}]
set core [list $row_inset $south_y \
    [expr {$row_inset + [snap [expr {$last_x + $tile_width - $row_inset}] $site_width ceil]}] \
    [expr {$south_y + [snap [expr {$north_y + $tile_height - $south_y}] $row_height ceil]}]]
if {$spine_height < 2 * $tile_halo + $row_height} {
    error [format "two rows of %.3f um tiles leave no spine in a die %.3f um high" $tile_height $die_height]
}
puts [format "tile %.3f x %.3f um, %d columns at %.3f um, channel %.3f um" \
    $tile_width $tile_height $columns $column_pitch [expr {$column_pitch - $tile_width}]]
puts [format "die %.3f x %.3f um, spine %.3f um, margins north %.3f south %.3f west %.3f east %.3f" \
    $die_width $die_height $spine_height [expr {$die_height - $north_y - $tile_height}] $south_y \
    $first_x [expr {$die_width - $last_x - $tile_width}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# tile placement
# Tile t sits in column t/2, in the north row for even t. North tiles are R0
# and south tiles MX, so that every tile's pins face the spine.
foreach entry $tiles {
    lassign $entry index inst
    set column [expr {$index / 2}]
    set x [expr {$first_x + $column * $column_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# The endcaps are tap cells, so tapcell gives every row a tap at each end,
# the short rows of the channels included. A row that it leaves bare gets
# taps here, one every tap distance from its centre outwards.
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [$box xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $covered [$box yMin]]} {
        foreach x [dict get $covered [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        continue
    }
    set site_dbu [to_dbu $site_width]
    set centre [expr {[$box xMin] + (([$box dx] - $tap_width) / 2 / $site_dbu) * $site_dbu}]
    set step [expr {int($tap_distance / $site_width) * $site_dbu}]
    for {set x [expr {$centre - ($centre - [$box xMin]) / $step * $step}]} {$x + $tap_width <= [$box xMax]} {incr x $step} {
        set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps added by script: $added"

# pins
proc ports_matching {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Spreads the ports evenly from one coordinate to another along an edge,
# taking the layers in turn, each pin on a track of its layer.
proc place_ports {names edge layers from to} {
    global block tech die_height pin_length
    set slot [expr {double($to - $from) / [llength $names]}]
    set i 0
    foreach name $names {
        set layer [$tech findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
        set grid [$block findTrackGrid $layer]
        set width [um [$layer getWidth]]
        set along [expr {$from + ($i + 0.5) * $slot}]
        if {$edge in {north south}} {
            lassign [$grid getGridPatternX 0] origin count step
        } else {
            lassign [$grid getGridPatternY 0] origin count step
        }
        if {$slot * [llength $layers] < [um $step]} {
            error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
        }
        set along [expr {[um $origin] + round(($along - [um $origin]) / [um $step]) * [um $step]}]
        switch $edge {
            north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
            west { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

set centre_west [expr {$first_x + ($columns / 2 - 1) * $column_pitch}]
set centre_east [expr {$first_x + ($columns / 2) * $column_pitch + $tile_width}]
place_ports [ports_matching $re_ports] north $stream_layer $centre_west $centre_east
place_ports [ports_matching $llr_ports] south $stream_layer $centre_west $centre_east
place_ports [ports_matching $west_ports] west $west_layers [expr {$south_y + $tile_height}] $north_y

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

# power grid
# The spine's rails reach M5 straps, and an M8 and M9 mesh covers the die.
# Via stacks join the M8 straps to the spine's M5 straps and to the tiles'
# M5 supply pins, so M6 and M7 carry only the stacks' landing pads. The
# stacks are cut to a few rows to keep those pads off most M6 tracks.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $mesh_layers lower_mesh upper_mesh
define_pdn_grid -name spine -voltage_domains CORE -pins $upper_mesh
foreach layer $rail_layers {
    add_pdn_stripe -grid spine -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
add_pdn_stripe -grid spine -layer $spine_strap_layer -width $spine_strap_width \
    -spacing $spine_strap_spacing -pitch $spine_strap_pitch -offset $spine_strap_offset
foreach layer $mesh_layers width $mesh_width spacing $mesh_spacing pitch $mesh_pitch offset $mesh_offset {
    add_pdn_stripe -grid spine -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid spine -layers $rail_layers
add_pdn_connect -grid spine -layers [list [lindex $rail_layers end] $spine_strap_layer]
add_pdn_connect -grid spine -layers [list $spine_strap_layer $lower_mesh] \
    -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid spine -layers $mesh_layers -cut_pitch $mesh_cut_pitch

define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo [lrepeat 4 $tile_grid_halo]
add_pdn_connect -grid tiles -layers [list $spine_strap_layer $lower_mesh] \
    -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# placement blockages
# The channels are soft blockages, so global placement keeps the spine's
# logic out and leaves them to repeaters and repair buffers. The west margin
# is left open for the AHB-Lite slave and the clock and reset entry.
set channels 0
for {set column 0} {$column < $columns - 1} {incr column} {
    set x [expr {$first_x + $column * $column_pitch + $tile_width}]
    foreach y [list $south_y $north_y] {
        create_blockage -region [list $x $y [expr {$x + $column_pitch - $tile_width}] [expr {$y + $tile_height}]] -soft
        incr channels
    }
}
puts "channel blockages: $channels"

# utilization at the floorplan
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "rows %.1f um2, cells %.1f um2 (%.1f%%), taps %.1f um2" \
    $row_area $cell_area [expr {100 * $cell_area / $row_area}] $tap_area]

write_db $build_dir/floorplan.odb
