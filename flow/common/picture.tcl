# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a stage
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# TopMetal2 would cover the whole die, so it stays hidden
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_OUTPUT)
