set tile_master irc_tile
set results [open $::env(OWN_RESULTS) a]

proc result {ok key figure limit} {
    global results
    set line "[expr {$ok ? "PASS" : "FAIL"}] $key $figure $limit"
    puts $line
    puts $results $line
    flush $results
}

# A figure whose measurement stops on an error is a miss, never a skip.
proc figure {key limit body} {
    if {[catch {uplevel 1 $body} outcome]} {
        puts "error in $key: $outcome"
        result 0 $key error $limit
        return
    }
    lassign $outcome ok value
    result $ok $key $value $limit
}

proc load {path} {
    if {![file readable $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "$path holds no block"
    }
    return $block
}

# standard cells as placed_cells counts them
# Fill, taps and decap have no signal pin, so they drop out here, and so do
# the hardened tiles, which are not in rows.
proc census {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $masters $name]} {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            dict set masters $name [expr {[string match CORE* [$master getType]] && $signals > 0}]
        }
        if {![dict get $masters $name] || ![$inst isPlaced]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {$cells == 0} {
        error "[$block getName] has no placed standard cell"
    }
    return [dict create cells $cells slvt $slvt area $area]
}

proc tiles_of {block} {
    global tile_master
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend tiles $inst
        }
    }
    if {[llength $tiles] == 0} {
        error "[$block getName] has no $tile_master instance"
    }
    return $tiles
}

proc share {count total} {
    format %.2f [expr {100.0 * $count / $total}]
}

# levels
foreach level {tile top} {
    if {[catch {
        set ${level}_block [load $::env(OWN_[string toupper $level]_DB)]
        set ${level}_census [census [set ${level}_block]]
        puts "$level: [dict get [set ${level}_census] cells] cells, [dict get [set ${level}_census] slvt] SLVT"
    } message]} {
        puts "$level: $message"
    }
}

# SLVT share
set slvt_limit 25.0
figure slvt_share_tile <=25% {
    set value [share [dict get $tile_census slvt] [dict get $tile_census cells]]
    list [expr {$value <= $slvt_limit}] $value%
}
figure slvt_share_top <=25% {
    set value [share [dict get $top_census slvt] [dict get $top_census cells]]
    list [expr {$value <= $slvt_limit}] $value%
}
figure slvt_share_all <=25% {
    set copies [llength [tiles_of $top_block]]
    set slvt [expr {$copies * [dict get $tile_census slvt] + [dict get $top_census slvt]}]
    set cells [expr {$copies * [dict get $tile_census cells] + [dict get $top_census cells]}]
    set value [share $slvt $cells]
    list [expr {$value <= $slvt_limit}] $value%
}

# tile utilization
# The specification sizes the tile at 58% and states no bound, so the figure
# is reported against that starting point and passes.
figure tile_utilization note=58% {
    set core [$tile_block getCoreArea]
    set dbu [$tile_block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list 1 [format %.1f%% [expr {100.0 * [dict get $tile_census area] / $core_area}]]
}

# channels between neighbouring tiles
# Each tile is paired with the nearest tile to its east that shares some of
# its height. The widest channel is reported, or the worst overlap if tiles
# touch or overlap.
set channel_limit 10.0
figure channel_width 0..10um {
    set dbu [$top_block getDbUnitsPerMicron]
    set boxes [lmap inst [tiles_of $top_block] { $inst getBBox }]
    set gaps {}
    foreach box $boxes {
        set nearest ""
        foreach other $boxes {
            if {[$other xMin] < [$box xMax] || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
                continue
            }
            if {$nearest eq "" || [$other xMin] < $nearest} {
                set nearest [$other xMin]
            }
        }
        if {$nearest ne ""} {
            lappend gaps [expr {double($nearest - [$box xMax]) / $dbu}]
        }
    }
    if {[llength $gaps] == 0} {
        error "no two tiles side by side"
    }
    set narrowest [tcl::mathfunc::min {*}$gaps]
    set widest [tcl::mathfunc::max {*}$gaps]
    puts [format "channels: %d, %.3f to %.3f um" [llength $gaps] $narrowest $widest]
    if {$narrowest <= 0} {
        list 0 [format %.3fum $narrowest]
    } else {
        list [expr {$widest <= $channel_limit}] [format %.3fum $widest]
    }
}

# die outline
# The specification fixes the ratio at four and gives no tolerance, so 1% is
# allowed.
figure outline_ratio 3.96..4.04 {
    set die [$top_block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($ratio / 4.0 - 1.0) <= 0.01}] [format %.4f $ratio]
}

# placed cells
# The requirements plan about 402,000 cells and the specification states no
# tolerance, so the count must lie within 10% of that.
figure placed_cells 361800..442200 {
    set copies [llength [tiles_of $top_block]]
    set cells [expr {$copies * [dict get $tile_census cells] + [dict get $top_census cells]}]
    puts "placed cells: $copies x [dict get $tile_census cells] + [dict get $top_census cells]"
    list [expr {abs($cells - 402000) <= 40200}] $cells
}

close $results
