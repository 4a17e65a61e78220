read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_PICTURE_DEF)
# supply wires hidden, so that cells and pins show
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_PICTURE)
