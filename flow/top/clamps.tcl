# Each slice output reaches the always-on logic only through its clamp, so
# the wire from the slice pin to the clamp must carry no repair buffer: a
# buffer there would sit on VDD and read the dead rail unclamped. The clamps
# are set in rows just under their pins and fixed, and the nets are marked
# so that no repair touches them.
proc place_clamps {} {
    set block [ord::get_db_block]
    set slice_bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}] }
    }

    # band rows from the slices' edge downward
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $slice_bottom} { lappend rows [list [$box yMin] $row] }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]

    # clamps by the x of their slice pin
    set clamps {}
    foreach inst [$block getInsts] {
        if {![string match "u_clamp?.g_bit*.u_and" [$inst getName]]} continue
        set slice_x ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                    set slice_x [lindex [$driver getAvgXY] 1]
                    $net setDoNotTouch 1
                }
            }
        }
        if {$slice_x eq ""} { error "clamp [$inst getName] has no slice output on its inputs" }
        lappend clamps [list $slice_x $inst]
    }

    # fill rows downward from under the slices, never overlapping another clamp
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    array set row_end {}
    set placed 0
    foreach entry [lsort -real -index 0 $clamps] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        for {set level 0} {$level < [llength $rows]} {incr level} {
            set row [lindex $rows $level 1]
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set x [expr {[$box xMin] + round(double($pin_x - [$box xMin]) / $site_width) * $site_width}]
            if {[info exists row_end($level)] && $row_end($level) > $x} { set x $row_end($level) }
            if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $x - $pin_x < $reach} break
        }
        if {$level == [llength $rows]} { error "no room under the slice for clamp [$inst getName]" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set row_end($level) [expr {$x + $width}]
        incr placed
    }
    puts "clamps: $placed set under their slice pins and fixed, their input nets kept from repair"
}
