# Repairs may rebuild logic beside the slices, where only repeaters belong.
# Such cells are moved straight down into the band before each legalization.
proc keep_logic_in_band {} {
    set block [ord::get_db_block]
    set slice_bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}] }
    }
    set row [[lindex [$block getRows] 0] getBBox]
    set band_top [expr {$slice_bottom - 2 * ([$row yMax] - [$row yMin])}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|antennanp|fill|decap)} [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $slice_bottom} continue
        $inst setLocation [$box xMin] $band_top
        incr moved
    }
    puts "band: $moved logic cells moved down from beside the slices"
}
