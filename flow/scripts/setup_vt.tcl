# setup by faster Vt
# On a routed database no cell can be added without routing again, so a
# setup miss left after the route is repaired by the cells of its path
# taking their SLVT twins, which keep footprint and pins. A cell is swapped
# only while every hold path through it keeps the given hold slack, so
# that a net that also reaches near registers, such as scan_en close to
# its port, keeps its slow cells there. The rounds stop when no endpoint is
# under the setup target or no cell can move.
proc speed_setup_paths {setup_target hold_keep max_rounds} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $setup_target]
        if {[llength $path_ends] == 0} {
            break
        }
        # The paths are read in full first, since a swap invalidates them.
        # A path's data part starts at a port other than a clock's source
        # or at the output of a register or a tile; the launch clock's
        # tree is left alone.
        set pins {}
        foreach path_end $path_ends {
            set data 0
            foreach pin [lreverse [[$path_end path] pins]] {
                set output [expr {[get_property $pin direction] eq "output"}]
                if {$data} {
                    if {$output} {
                        lappend pins [get_full_name $pin]
                    }
                } elseif {[string first / [get_full_name $pin]] < 0} {
                    set data [expr {[get_full_name $pin] ni $clock_sources}]
                } elseif {$output && [regexp {^(SDF|DFF|DHL|DLL|irc_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    set data 1
                }
            }
        }
        set changed 0
        foreach name [lsort -unique $pins] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                continue
            }
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
                continue
            }
            # a pin on no hold path reads no number
            set hold [get_property $pin slack_min]
            if {[string is double -strict $hold] && $hold < $hold_keep} {
                continue
            }
            set twin [get_lib_cells -quiet ${base}_ASAP7_75t_SL]
            if {[llength $twin] == 0} {
                continue
            }
            replace_cell $cell [lindex $twin 0]
            incr changed
        }
        puts "setup round $round: [llength $path_ends] endpoints under [format %.1f $setup_target] ps, $changed cells to SLVT"
        incr swapped $changed
        if {$changed == 0} {
            break
        }
    }
    puts "cells sped up for setup: $swapped"
}
