# -----------------------------------------------------------------------------
# layout_image.tcl : picture of a layout for the documents
# -----------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 2.0 $::env(IMAGE_OUT)
