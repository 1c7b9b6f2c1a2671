# the top with its north-east tile moved 2 um east, which widens the last
# channel of the north row to about 11.8 um
read_db $::env(OWN_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "irc_tile" || [$inst getOrient] ne "R0"} {
        continue
    }
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
        set east $inst
    }
}

# A firm instance keeps its origin, so it is released for the move.
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED
lassign [$east getLocation] x y
$east setLocation [expr {$x + 2 * $dbu}] $y
$east setPlacementStatus $status
puts "moved [$east getName] to [expr {double($x) / $dbu + 2}] um"
write_db $::env(OWN_FAULT_DB)
