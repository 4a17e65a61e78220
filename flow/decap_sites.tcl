source flow/common/decap.tcl
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_sites 0
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
    set site [[$row getSite] getWidth]
    incr row_sites [$row getSiteCount]
}

# bank bands, where the slice has them
set bands {}
foreach region [$block getRegions] {
    if {![string match bank_band_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_band {x y} {
    foreach band $::bands {
        lassign $band x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# row cells by kind, in sites, and the runs of fill between other cells
set sites {}
set spans {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[decap_cell $name]} {
        set kind decap
    } elseif {[string match sg13g2_fill_* $name]} {
        set kind fill
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    set where [expr {[in_band [$box xMin] [$box yMin]] ? "band" : "other"}]
    dict incr sites $kind,$where [expr {[$master getWidth] / $site}]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $kind]
}

# a run of fill is a keep gap where it lies between logic and other cells,
# else it is a gap too short for a decap cell or a row end
set runs {}
dict for {y list} $spans {
    set list [lsort -integer -index 0 $list]
    set start ""
    set left edge
    set previous ""
    foreach span $list {
        lassign $span x0 x1 kind
        if {$kind eq "fill"} {
            if {$start eq "" || $previous ne $x0} {
                if {$start ne ""} { lappend runs [list $y $start $previous $left none] }
                set start $x0
            }
            set previous $x1
            continue
        }
        if {$start ne ""} {
            lappend runs [list $y $start $previous $left $kind]
            set start ""
        }
        set left $kind
        set previous $x1
    }
    if {$start ne ""} { lappend runs [list $y $start $previous $left edge] }
}
set by_length {}
foreach run $runs {
    lassign $run y x0 x1 left right
    set length [expr {($x1 - $x0) / $site}]
    set where [expr {[in_band $x0 $y] ? "band" : "other"}]
    set bucket [expr {$length >= 8 ? "8+" : $length}]
    dict incr by_length $where,$bucket $length
}

set height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "sites: %d in rows, %.3f um2 each" $row_sites [expr {double($site) * $height / $dbu / $dbu}]]
foreach kind {logic decap fill} {
    foreach where {band other} {
        set count [expr {[dict exists $sites $kind,$where] ? [dict get $sites $kind,$where] : 0}]
        puts [format "sites: %-6s %-6s %8d" $kind $where $count]
    }
}
foreach where {band other} {
    foreach bucket {1 2 3 4 5 6 7 8+} {
        set count [expr {[dict exists $by_length $where,$bucket] ? [dict get $by_length $where,$bucket] : 0}]
        puts [format "fill runs: %-6s %-3s sites long, %8d sites" $where $bucket $count]
    }
}
