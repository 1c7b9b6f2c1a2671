# A chain of cells of one master between a pin and the net that drove it,
# each named PREFIX_STAGE on a net PREFIX_STAGE_net, all placed at the given
# location and left to the legalizer; the nets take the signal type, where
# one is given. Returns the cells.
proc buffer_chain {block iterm master stages prefix location {sig_type ""}} {
    set previous [$iterm getNet]
    $iterm disconnect
    lassign $location x y
    set cells {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${prefix}_$stage"
        set cell [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        if {$sig_type ne ""} {
            $net setSigType $sig_type
        }
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set previous $net
    }
    $iterm connect $previous
    return $cells
}
