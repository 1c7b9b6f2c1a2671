# Layout picture of a database for the run records: supplies and the two
# lowest metals hidden, so that the placement and the upper wires show.
# usage: PICTURE_DB=... PICTURE_OUT=... [PICTURE_WIDTH=pixels]
#        [PICTURE_AREA="x0 y0 x1 y1" in um, with PICTURE_RESOLUTION in um a pixel]
#        openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(PICTURE_DB)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false}]
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
} else {
    set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
    save_image -width $width {*}$options $::env(PICTURE_OUT)
}
