# taps for the power sources of sign-off
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# centre lines of the TopMetal2 straps of a net, in microns
proc strap_centres {net_name} {
    set centres {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
    }
    lsort -real -unique $centres
}

proc nearest {value candidates} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
    }
    return $best
}

set slice_x0 [lindex $slice_boxes 0 0]
set slice_x1 [lindex $slice_boxes end 2]
set row_w [expr {$slice_x1 - $slice_x0}]
set band_x1 [expr {[[$block getDieArea] xMax] / double($dbu) - $::env(TOP_EDGE_MARGIN)}]
set band_w [expr {$band_x1 - $core_x0}]

# VDD_SW: three columns by two rows over the slice row
set taps(VDD_SW) {}
foreach row {1 3} {
    foreach column {1 3 5} {
        set y [nearest [expr {$slice_y0 + $row * ($slice_y1 - $slice_y0) / 4}] [strap_centres VDD_SW]]
        lappend taps(VDD_SW) [list [expr {$slice_x0 + $column * $row_w / 6}] $y]
    }
}

# VDD: four along the middle of the band
set band_middle [expr {($core_y0 + $slice_y0) / 2}]
set taps(VDD) {}
foreach column {1 3 5 7} {
    lappend taps(VDD) [list [expr {$core_x0 + $column * $band_w / 8}] [nearest $band_middle [strap_centres VDD]]]
}

# VSS: three over the slice row and three along the band
set taps(VSS) {}
foreach column {1 3 5} {
    set y [nearest [expr {($slice_y0 + $slice_y1) / 2}] [strap_centres VSS]]
    lappend taps(VSS) [list [expr {$slice_x0 + $column * $row_w / 6}] $y]
    lappend taps(VSS) [list [expr {$core_x0 + $column * $band_w / 6}] [nearest $band_middle [strap_centres VSS]]]
}

set file [open $::env(TOP_OUT)/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VDD_SW VSS} {
    set points [lmap tap $taps($net) {format {["TopMetal2", %.2f, %.2f]} {*}$tap}]
    puts $file "sources.$net = \[[join $points {, }]\]"
    puts "taps: $net [llength $points] at [join [lmap tap $taps($net) {format {(%.1f, %.1f)} {*}$tap}] { }]"
}
close $file
