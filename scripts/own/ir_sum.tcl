package require json

set results [open $::env(OWN_RESULTS) a]
set limit 3.0

# worst static drop of each level, as signoff reports it
proc drop_of {path} {
    if {![file readable $path]} {
        error "no report $path"
    }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    if {![dict exists $report figures ir_drop_pct]} {
        error "$path has no ir_drop_pct"
    }
    set value [dict get $report figures ir_drop_pct]
    if {![string is double -strict $value] || $value < 0} {
        error "$path gives ir_drop_pct '$value'"
    }
    return $value
}

# The drops of the tile and the top add, since the tile hangs from the top's
# grid.
if {[catch {
    set tile [drop_of $::env(OWN_TILE_IR_REPORT)]
    set top [drop_of $::env(OWN_TOP_IR_REPORT)]
} message]} {
    puts $message
    set line "FAIL ir_drop_sum error <=3%"
} else {
    puts [format "tile %.3f%%, top %.3f%%" $tile $top]
    set sum [expr {$tile + $top}]
    set line "[expr {$sum <= $limit ? "PASS" : "FAIL"}] ir_drop_sum [format %.3f%% $sum] <=3%"
}
puts $line
puts $results $line
close $results
