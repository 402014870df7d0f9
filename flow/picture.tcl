# Picture of a layout stage, from its DEF

set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/files.tcl

read_lef $tech_lef
foreach vt {L SL} {
    read_lef $cell_lef($vt)
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_lef $macro_lef($macro)
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and blockages, without the power grid
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
