# layout picture from a DEF, in OpenROAD's viewer
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the viewer's layer controls need a window, so the supply straps, which
# would hide the cells, are taken out of this copy instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
