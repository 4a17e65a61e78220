set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# slice outlines, west to east
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
set slice_boxes [lsort -real -index 0 $slice_boxes]
set slice_y0 [lindex $slice_boxes 0 1]
set slice_y1 [lindex $slice_boxes 0 3]
set slice_pitch [expr {[lindex $slice_boxes 1 0] - [lindex $slice_boxes 0 0]}]
set first_channel [expr {([lindex $slice_boxes 0 2] + [lindex $slice_boxes 1 0]) / 2}]

# supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    if {[set net [$block findNet $name]] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the slices' own supply pins join the switched rail and the common ground
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect [$block findNet VDD_SW]
        } elseif {$type eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
}

set_voltage_domain -name Core -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name top -voltage_domains Core -pins TopMetal2 -starts_with POWER

# Metal1 rails along the rows of the band and channels
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs at a pitch that divides the slice pitch, so that one pair falls in the middle of each channel
set tm1_width $::env(TOP_TM1_WIDTH)
set tm1_spacing 2.0
set tm1_sets [expr {round($slice_pitch / $::env(TOP_TM1_PITCH))}]
# both are snapped to 0.01 um, which moves the last pair by well under a micron
set tm1_pitch [expr {round($slice_pitch / $tm1_sets * 100) / 100.0}]
set tm1_offset [expr {round(fmod($first_channel - $tm1_width - $tm1_spacing / 2 - $core_x0, $tm1_pitch) * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD VSS} -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset

# TopMetal2 across the die: VDD and VSS over the band, VDD_SW and VSS over the slices
set tm2_width $::env(TOP_TM2_WIDTH)
set tm2_pitch $::env(TOP_TM2_PITCH)
set tm2_spacing [expr {$tm2_pitch / 2 - $tm2_width}]
set band_sets [expr {int(($slice_y0 - $core_y0 - $tm2_spacing) / $tm2_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -nets {VDD VSS} -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_spacing -number_of_straps $band_sets -extend_to_boundary
set slice_offset [expr {$slice_y0 - $core_y0 + $tm2_spacing}]
set slice_sets [expr {int(($slice_y1 - $slice_y0 - $tm2_spacing) / $tm2_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -nets {VDD_SW VSS} -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $slice_offset -number_of_straps $slice_sets -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# slices join from TopMetal2 at their own TopMetal1 straps
define_pdn_grid -macro -name slices -instances {u_slice.*} -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen

# pdngen ends the TopMetal1 straps over the keep-out on a via stack down to the
# first rail, whose TopMetal1 lies 0.91 um from the keep-out's routing
# obstruction, under the layer's 1.64 um spacing. Those stacks are removed and
# the strap ends cut back to 2 um, and the rail is fed from the next strap west.
set tm1 [[$block getTech] findLayer TopMetal1]
set keep_top [expr {round(($keepout + 2.0) * $dbu)}]
set keep_west [expr {round($keep_x * $dbu)}]
set trimmed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set ends {}
        foreach box [$swire getWires] {
            if {[$box xMin] >= $keep_west && [$box yMin] < $keep_top} { lappend ends $box }
        }
        foreach box $ends {
            if {![$box isVia] && [$box getTechLayer] eq $tm1} {
                odb::dbSBox_create $swire $tm1 [$box xMin] $keep_top [$box xMax] [$box yMax] [$box getWireShapeType]
                incr trimmed
            }
            odb::dbSBox_destroy $box
        }
    }
}
puts "grid: $trimmed TopMetal1 strap ends cut back from the keep-out"
