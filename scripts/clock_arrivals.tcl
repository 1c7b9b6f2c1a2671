# Mean clock arrival of the top's ungated registers, of each clock gate's
# registers and of each tile's clock pin, at SS (late) and FF (early), on
# the clock tree database with placement parasitics.
# usage: TOP_BUILD=build/top TOP_TILE_VIEWS=build/tile/views DONT_USE_CELLS=... openroad -no_init -exit scripts/clock_arrivals.tcl
source flow/scripts/top_setup.tcl
source flow/top/settings_cts.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/clock_pins.tcl
set_thread_count 2
define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF
read_db $build_dir/cts.odb
read_sdc_checked constraints/irc_top.sdc
read_parasitics_setup
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
proc stats {iterms} {
  set s 0; set f 0; set n 0
  foreach it $iterms {
    set m [[[$it getInst] getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $m]} continue
    set p [get_pins "[[$it getInst] getName]/CLK"]
    set s [expr {$s + [get_property $p arrival_max_rise]}]
    set f [expr {$f + [get_property $p arrival_min_rise]}]
    incr n
  }
  if {$n == 0} { return "n=0" }
  return [format "n=%d ss=%.1f ff=%.1f" $n [expr {$s/$n}] [expr {$f/$n}]]
}
set root [[$block findBTerm core_clk] getNet]
set ungated {}; set gates {}
foreach pin [clock_leaf_pins $root] {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} { lappend gates [$pin getInst] } else { lappend ungated $pin }
}
puts "ungated [stats $ungated]"
foreach g $gates {
  set p [get_pins "[$g getName]/CLK"]
  puts [format "gate %s clk ss=%.1f ff=%.1f regs %s" [$g getName] [get_property $p arrival_max_rise] [get_property $p arrival_min_rise] [stats [clock_leaf_pins [[$g findITerm GCLK] getNet]]]]
}
foreach p [get_pins u_tile*/core_clk] { puts [format "tile %s ss=%.1f ff=%.1f" [get_full_name $p] [get_property $p arrival_max_rise] [get_property $p arrival_min_rise]] }
