# Layout picture of a routed database for the run records: supplies and the
# two lowest metals hidden, so that the placement and the upper wires show.
# usage: PICTURE_DB=... PICTURE_OUT=... PICTURE_WIDTH=... openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(PICTURE_DB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE_OUT)
