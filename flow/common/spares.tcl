# spare gates for metal-only changes, in groups of one row each

# cell, master, then the inputs on the low and on the high tie. Each tie
# drives eight inputs, the kit's fanout limit. The flop is a plain one, so that
# no scan step takes it, and its clock and reset are held low. The diodes stay
# unconnected: a metal-only change ties one to a net that breaks the antenna
# rule, because antenna repair would add cells to the base layers.
set ::spare_cells {
    inv_0 sg13g2_inv_1 {A} {}
    inv_1 sg13g2_inv_1 {} {A}
    nand sg13g2_nand2_1 {} {A B}
    nor sg13g2_nor2_1 {} {A B}
    aoi sg13g2_a21oi_1 {} {A1 A2 B1}
    mux sg13g2_mux2_1 {A0 A1 S} {}
    buf sg13g2_buf_2 {A} {}
    flop sg13g2_dfrbp_1 {D CLK RESET_B} {}
    diode_0 sg13g2_antennanp {} {}
    diode_1 sg13g2_antennanp {} {}
    diode_2 sg13g2_antennanp {} {}
    diode_3 sg13g2_antennanp {} {}
}

# one group as a row of cells centred on x y, in database units
proc spare_group {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name spare_$index
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set cells [list tielo sg13g2_tielo {} {} tiehi sg13g2_tiehi {} {} {*}$::spare_cells]

    set width 0
    foreach {cell master_name low_pins high_pins} $cells {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set x [expr {$x - $width / 2}]

    foreach {cell master_name low_pins high_pins} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$cell]
        foreach pin $low_pins {
            [$inst findITerm $pin] connect $low
        }
        foreach pin $high_pins {
            [$inst findITerm $pin] connect $high
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
    }
    [[$block findInst ${name}_tielo] findITerm L_LO] connect $low
    [[$block findInst ${name}_tiehi] findITerm L_HI] connect $high
}

# groups on a grid of columns and rows over a box, corners included
proc spare_groups {box columns rows} {
    lassign $box x0 y0 x1 y1
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$rows > 1 ? $y0 + $row * ($y1 - $y0) / ($rows - 1) : ($y0 + $y1) / 2}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$columns > 1 ? $x0 + $column * ($x1 - $x0) / ($columns - 1) : ($x0 + $x1) / 2}]
            spare_group $index $x $y
            incr index
        }
    }

    # set once the cells are wired, or the repairs may resize or drop the
    # unloaded spares and split their tie nets
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets {spare_*_lo spare_*_hi}]
    puts "spares: $index groups of [expr {[llength $::spare_cells] / 4 + 2}] cells"
}
